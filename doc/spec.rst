=============================
greylock-nbic Specification
=============================

1 Design
========

greylock-nbic is the narrowband interference canceller of an eight-port
automotive multi-gigabit Ethernet PHY. Each port receives five equalized
10-bit PAM4 soft symbols per clk_rx cycle and returns them three cycles later
with its tracked tones subtracted. A common clk_core section captures
residual snapshots from every port, runs them through two Goertzel engines,
averages bin power per port and assigns each untracked peak to a free tone slot.
The design is built in ASAP7 and timed at SS, 0.63 V and 100 C with every
functional clock at 1.0625 GHz.

The design has two levels. The port partition ``nbic_port`` is hardened once
and placed eight times (u_port0 to u_port7). The top ``nbic_top`` holds the
partitions, 18 SRAM macros, the symbol I/O registers and the clk_core logic.
The number of tone slots per port is the package constant ``SLOTS``. It is 1
in this revision, set by trial synthesis (section 11). The RTL, the reference
model and the testbenches take the count from the package and also build with
2. It is not a module parameter, because the partition is placed at the top
without parameter override.

The main figures of the design are listed below.

===============================  ======================================================
Item                             Value
===============================  ======================================================
ports                            8
symbols per clk_rx cycle         5, 10-bit signed
tone slots per port              1 (SLOTS)
symbol latency                   3 clk_rx cycles
functional clocks                1.0625 GHz (period 0.941 ns)
sweep of all ports               1.234 ms at defaults (section 11)
SRAM macros                      18
===============================  ======================================================

The cell counts and outlines of the built levels are given in section 11.

Every 50-bit symbol bus holds symbol k (k = 0 first in time) in bits
10k+9:10k. All arithmetic is two's complement. In the equations below
``>>>`` is an arithmetic shift (floor), "wrap N" keeps the low N bits and
"satN" saturates to the signed N-bit range. Every register is a flip-flop
updated on the rising edge of its clock, and ``x(t+1) = f(...(t))`` gives its
exact cycle behaviour. The reference model and the RTL agree bit for bit and
cycle for cycle.

2 Clocks and modes
==================

The clocks are listed below. Clock names in every constraint file are exactly
these.

==================  ==========  ==========================================================
Clock               Period      Domain
==================  ==========  ==========================================================
clk_core            0.941 ns    top logic, sweep, configuration, capture buffer read side
clk_rx0..clk_rx7    0.9409 ns   partition N, its I/O registers, capture buffer N write side
scan_clk            10 ns       every domain in scan shift
==================  ==========  ==========================================================

The clk_rx clocks are recovered from the link partners at 1.0625 GHz
+/-200 ppm and are constrained at the fast end. They are asynchronous to
clk_core and to each other. Inside ``nbic_port`` the clock port is
``clk_rx``. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every
clock in both modes.

Each domain has its own clock mux at the top (wrapper ``nbic_clock_mux``),
which selects scan_clk when test_mode is 1. The clk_rxN mux feeds partition N,
the top's clk_rxN I/O registers and the write clock of capture buffer N. The
two modes are set as follows.

=======  =========  =======  ==================================
Mode     test_mode  scan_en  Use
=======  =========  =======  ==================================
func     0          0        normal operation
shift    1          1        scan shift on scan_clk
=======  =========  =======  ==================================

Each partition has four scan chains, and so has the clk_core domain
(``SCAN_CHAINS``). Chains never cross a domain and never end on the first
stage of a synchronizer.

3 Port partition
================

3.1 Symbol path
---------------

The symbol path has three register stages and a latency of exactly 3 cycles.
The stages are listed below.

=====  ======================================================  =========
Stage  Register                                                Level
=====  ======================================================  =========
1      input register eq_q[N] <= eqN_sym                       top
2      residual register r, input minus the slot estimates     partition
3      output register fecN_sym <= fec_sym                     top
=====  ======================================================  =========

None of the three stages has a reset. The I/O registers are placed at the top,
next to their pins, because the port budgets are counted from the clock
arrival at the top's own registers. The estimate for a block of symbols is
computed ahead of time from the NCO phase and adds no latency.

3.2 Tone slot
-------------

Each slot contains an NCO with a proportional-integral phase loop, an estimate
synthesizer for the five symbol phases, an LMS weight update driven by the
slicer error, and a lock detector. The NCO phase detector is the quadrature
weight, which the loop drives to 0 with the in-phase weight positive. Lane k
of eq_sym is x_k, and the recurrences below hold in every cycle t while the
slot is active (all wrap 24 unless stated).

::

    fe(t+1)    = F(t) + I(t)
    fe5(t+1)   = 5 * fe(t)
    offk(t+1)  = k * fe(t)                                  k = 1..4, off0 = 0
    P(t+1)     = P(t) + fe5(t) - (WQ(t) >>> kp)
    I(t+1)     = I(t) - (WQ(t) >>> ki) - WQ(t)[ki-1]
    qk(t+1)    = (P(t) + offk(t))[23:14]
    ck(t+1)    = COS(qk(t))          sk(t+1) = SIN(qk(t))
    pairk(t+1) = wi(t) * ck(t) + wq(t) * sk(t) + 2^14       carry-save, 27 bit
    estk(t+1)  = pairk(t) >>> 15
    crefk(t)   = ck(t-4)             srefk(t) = sk(t-4)     four register stages
    gik(t+1)   = ek(t) * crefk(t)    gqk(t+1) = ek(t) * srefk(t)
    GI(t+1)    = gi0(t) + ... + gi4(t)
    GQ(t+1)    = gq0(t) + ... + gq4(t)
    GIs(t+1)   = GI(t) >>> step(t)   GQs(t+1) = GQ(t) >>> step(t)
    WI(t+1)    = sat24(WI(t) + GIs(t))                      WI(t) while hold(t) = 1
    WQ(t+1)    = sat24(WQ(t) + GQs(t))                      WQ(t) while hold(t) = 1

The operands are wi = WI >>> 10 and wq = WQ >>> 10. The estimate of a tone
A cos(theta + phi) is wi cos + wq sin, which gives wi = A cos(phi) and
wq = -A sin(phi). The estimate subtracted from eq_sym in cycle t is formed
from the table phases q(t-3) and so from P(t-4). Counted from the eqN_sym pin,
one register earlier, it uses P(t-3).

The integrator step is rounded. A floor would drift I by half an LSB in every
cycle, which is more than the pull-in of a small tone. The rounded shift
(WQ + 2^(ki-1)) >>> ki equals (WQ >>> ki) + WQ[ki-1], and the recurrence uses
the second form, which needs no sum ahead of the shift and holds for every ki
up to 31. WQ[-1] is 0, so ki = 0 is not rounded, and the bits of WQ above 23
are its sign bit.

The pair register holds the two products of a lane and the rounding constant
as two carry-save rows, and est adds them. Only the sum of the rows is
specified. Each slot has its own e register (section 3.4), which holds the
error as radix-4 Booth digits. The five digits represent exactly the values
of e.

The pipeline registers (q, c, s, pair, est, cref, sref, gi, gq, GI, GQ, GIs
and GQs) run in every cycle whether the slot is active or not. While the slot
is inactive, F, I, P, WI, WQ, fe, fe5 and off are held at 0. The constants kp,
ki, step_acq and step_track are taken from the LOOP and STEP registers
(greylock-nbic Interface Specification, section 6).

A slot starts in the cycle in which an accepted OFFER write executes. On that
edge active becomes 1, F takes the offered frequency, P takes
{offered phase16, 8'h00}, step takes step_acq and the lock reference ref takes
the offered amplitude. I, WI, WQ, fe, fe5, off and the lock detector state go
to 0. Because fe and fe5 start at 0, P does not advance by the frequency for
three cycles, and the estimate reaches the offered phase at block start+7
(eq_sym in cycle start+7, where start is the cycle in which the OFFER
executes). GI, GQ, GIs and GQs are not cleared. The hold flag is set on the
start edge and clears on the edge that ends the active cycle in which the
interval counter (section 3.5) is 8. The weights therefore skip their first
nine updates, until the first product of the new reference and the slot's own
error reaches GIs. The products of the previous reference, which carry no
information about the tone, would otherwise move the weights in an arbitrary
direction before the first useful update.

Weights always start at 0, because the offered phase is known only to within a
full turn by the time the slot starts, and a weight at a wrong phase would
double the tone. A release (lock detector or SLOT_RELEASE write) clears active
and every slot state register named above on the same edge. When a start and
a release fall on the same edge, the start wins.

A tone larger than the slicer's decision distance of 96 LSB moves the
residual across decision boundaries. The mean slicer error then no longer
follows the tone, and for tone values between 96 and 144 LSB it has the
opposite sign. A slot whose offered amplitude is at least 1280 (80 LSB)
therefore starts in large-tone acquisition, marked by its half flag. While
half is 1, the slot's error subtracts half the decision (section 3.4). Its
mean keeps the sign of the residual tone at every amplitude, and it carries a
quarter of the data power that the residual alone would carry. The flags are
listed below.

=====  ==============================  ====================================================
Flag   Set on the start edge           Cleared
=====  ==============================  ====================================================
hold   always                          after the active cycle with interval counter 8
half   when ref >= 1280                at the end of the first lock interval
=====  ==============================  ====================================================

Both flags also clear at a release and in reset. Because half is a register
of its own, a later write to STEP or LOCK cannot set it again. At the end of
the first interval m_prev is 0, so the slot settles there only with
lock_tol 0, or with m = 0 and ref below 4. Otherwise the first step increment
is judged on weights adapted with the full decision.

The offered amplitude of a tone scatters by up to about 30 LSB with the data
and drops by up to 10% for a tone a quarter bin off the grid. The threshold
of 1280 lies between the tones of 104 LSB and more, which the full decision
can fail to acquire, and the tones of about 56 LSB and less, which the data
power in the half decision can disturb. A configuration offer (CFG_AMPPH)
must therefore carry the tone's amplitude to within the same spread.

3.3 Sine table
--------------

The 256-entry quarter-wave table holds 11-bit unsigned values
T[i] = round(2047 sin(2 pi (i + 0.5) / 1024)). For a 10-bit phase q, the
quadrant is q[9:8] and the index q[7:0]. The lookups give 12-bit signed
results as follows.

==========  ====================
Quadrant    SIN(q)
==========  ====================
0           +T[q[7:0]]
1           +T[255 - q[7:0]]
2           -T[q[7:0]]
3           -T[255 - q[7:0]]
==========  ====================

COS(q) is SIN(q + 256), with the sum wrapped to 10 bits. The table is
generated by the project's sine table script and included by the package.

3.4 Subtract and slice
----------------------

The residual subtracts the estimates of every slot and saturates. When the
CONTROL bypass bit is set, the input passes to r unchanged. Bypass changes only
r, and the slots keep running and adapting on the error of r.

::

    rk(t+1) = sat10(xk(t) - sum over slots of estk(t))     bypass: rk(t+1) = xk(t)
    ek(t+1) = rk(t) - d(rk(t))                              slot's half(t) = 0
    ek(t+1) = rk(t) - (d(rk(t)) >>> 1)                      slot's half(t) = 1

The slicer decision d(r) is -288 for r < -192, -96 for r < 0, +96 for r < 192
and +288 otherwise. fec_sym is the register r. Neither r nor e has a reset,
and both keep following their equations during a partition reset. Every slot
and pipeline register is held at 0 in reset, the est registers among them, so
the symbols pass through uncancelled.

3.5 Lock detector
-----------------

Each active slot measures the length of its weight vector once per cycle and
compares it at the end of every interval. The operand magnitudes are
registered first, so m follows the weights two cycles later. The release
threshold is registered in every cycle, active or not, and follows ref and its
register fields one cycle later.

::

    |wi|r(t+1) = |wi(t)|              |wq|r(t+1) = |wq(t)|
    m(t+1)     = max(|wi|r(t), |wq|r(t)) + (min(|wi|r(t), |wq|r(t)) >> 1)
    thr(t+1)   = max(ref(t) >> release_shift, release_min)

The magnitudes and m are 14 bit unsigned. Because wi and wq are at most 8192
in magnitude, m is at most 12,288 and never needs to saturate. The interval
counter is 21 bits wide. It is 0 in the first active cycle and counts every
active cycle. An interval ends in a cycle in which the low lock_interval + 6
bits of the counter are all ones, which is every 2^(lock_interval + 6) cycles
from the slot start. At an interval end the slot does the following:

* The slot is settled when ``|m - m_prev| <= (m >> lock_tol)`` and
  ``m >= (ref >> 2)``. A settled slot with step < step_track increments step.
* If m < thr and low_count + 1 >= release_count, the slot is released on that
  edge. Otherwise low_count increments if m < thr and returns to 0 if not.
* m_prev takes m.

The lock state (``|wi|r``, ``|wq|r``, m, m_prev, low_count and the interval
counter) clears when the slot starts and when it is released. The floor
release_min keeps a slot that was handed a weak or stale tone from holding on
indefinitely. The fields are in the LOCK and RELEASE_MIN registers
(greylock-nbic Interface Specification, section 6).

3.6 Capture write controller
----------------------------

An executed CAPTURE_ARM write (wdata[0] = seq) clears cap_done on the next
edge and starts a snapshot of 128 words. Word i is the residual register in
cycle t+1+i, where t is the cycle in which the arm executes, as
{r4, ..., r0} in bits 49:0. Because the write outputs are registered, the
word written at address i is r as it was one cycle earlier. On the edge that
registers the last word (cap_wen = 1, cap_waddr = 127), cap_done becomes 1 and
cap_seq takes the armed seq. cap_done then holds until the next arm, and
cap_seq until the next snapshot completes.

An arm during a snapshot restarts it at word 0 with the new seq. The arm
writes no word in its own cycle, so a word of the earlier snapshot can never
set cap_done. cap_waddr and cap_wdata load only with a word, and cap_wdata has
no reset. A partition reset aborts the snapshot with cap_done, cap_seq, cap_wen
and cap_waddr at 0. The capture buffer wrapper writes bits 63:50 as 0 with
every mask bit at 1.

4 Core section
==============

The clk_core section contains the following units.

======================  =======================================================================
Unit                    Function
======================  =======================================================================
configuration           parses packets on cfg_in, executes them, replies on cfg_out
sweep controller        loads the bin grid, arms captures, schedules passes, counts sweep cycles
Goertzel engines (2)    engine 0 serves ports 0 to 3, engine 1 ports 4 to 7
bin power               one 256x32 macro per port holding the averaged power of every bin
peak picker             a front end per engine, one back end for both
port access agents (8)  serialize sweep, picker and configuration accesses to each partition
======================  =======================================================================

4.1 Sweep controller
--------------------

The grid registers (GRID_BASE, GRID_STEP, PASS_WORDS, BIN_COUNT) are shadows.
A write to any of them sets load_pending, which resets to 1 so that a load
follows every core reset. A load phase runs whenever the controller is idle
with load_pending set and the picker back end is idle with both front-end
lists taken. A pending load goes ahead of the next sweep. The load copies the
shadows to the active grid and writes, for b = 0 to 255,
{coef_b, 24'b0, 24'b0} to address b of both state macros, where
coef_b = coefficient(wrap24(base + b * step)) (section 4.3). It also clears
the average-valid bit av of every port. A load phase takes about 8,960
clk_core cycles, and no pass starts before it ends. AVG_SHIFT, PEAK_THRESHOLD, PEAK_DISTANCE, AMP_SCALE and PORT_ENABLE are
latched at each sweep start.

A sweep is four passes, k = 0 to 3. In pass k engine 0 processes port k and
engine 1 port 4+k, in lock step. The captures of pass k+1 are armed when
pass k starts. A pass starts when both of its ports are captured or skipped,
both engines are idle and the back end has copied both front-end lists of the
previous pass. A pass runs even when both of its ports are skipped, so
skipping a port does not change the length of a pass.

A port is skipped when its PORT_ENABLE bit is 0 or it is marked lost when the
pass is armed, when its arm returns a status other than OK, when it is seen in
reset during the capture wait, or when the capture times out. The engine of a
skipped port runs through the pass with its input forced to 0 and its bin
power writes and picker front end disabled. The skipped bit of each port in
PORT_STATE is updated when its pass starts. The capture handshake is given in
the greylock-nbic Interface Specification, section 8.

The sweep cycle count is 0 in the second cycle of the sweep (SWEEP_STATUS
bit 0 set), which is the first cycle in which the arm requests of pass 0 are
high. It counts up to and including the cycle in which the last bin power
word of pass 3 is written. SWEEP_CYCLES holds the number of cycles counted in
the last complete sweep, the count in its last cycle plus 1.

4.2 Goertzel engine
-------------------

A pass applies N = 5 x PASS_WORDS symbols to B = BIN_COUNT + 1 bins (at
least 16). Symbol n is lane n mod 5 of capture word n / 5. Each symbol takes
2B cycles and symbols follow without a gap. Bin b of symbol n is read from the
state macro in cycle 2b of that symbol and written back in an odd cycle, so
the single-port macro alternates read and write. Read data reaches the first
engine register through the first-visit clear mux only, which zeroes the state
for n = 0.

::

    xs       = x_n >>> 4
    state    = {coef[63:48], s1[47:24], s2[23:0]}
    s1 = s2 = 0                                  when n = 0
    s0       = wrap24(xs + ((coef * s1) >>> 14) - s2)
    write      {coef, s0, s1}

On the last symbol (n = N-1) the engine forms the bin power, averages it with
the stored word and writes the result to the port's bin power macro at
address b. The old word is read 5 cycles and the new one written 10 cycles
after the last-symbol state of the bin is ready. The read falls in an even
cycle and the write in an odd cycle.

::

    u, v     = s0 >>> 4, s1 >>> 4
    Pw       = u*u + v*v - (((coef * u) >>> 14) * v)          exact
    pw       = 0 if Pw < 0, 2^32-1 if Pw > 2^32-1, else Pw
    new      = pw                                       if av = 0 or a = 0
             = old + ((pw - old) >>> a)                 otherwise (33-bit signed)

The shift a is AVG_SHIFT (0 to 7). The port's av bit is set after its pass,
unless the port was skipped.
The stream of b, pw, new, s0, s1 and the av value before the pass goes to the
picker front end.

4.3 CORDIC
----------

One CORDIC definition serves the coefficient load and the picker back end.
The angle constants are A[i] = round(atan(2^-i) / (2 pi) x 2^18), in 2^-18
turns. x, y, z and the vectoring z are 20-bit signed.

::

    rotate(theta16) -> (C, S), 18-bit signed, about 2^16 cos and 2^16 sin
        q = theta16[15:14]
        x, y, z = 39797, 0, {theta16[13:0], 2'b00}
        for i = 0..15:
            z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
            z <  0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        q = 0: (x, y)   q = 1: (-y, x)   q = 2: (-x, -y)   q = 3: (y, -x)

    coefficient(f) = sat16((C + 1) >>> 1)   with (C, S) = rotate(f[23:8])

    vector(re, im) -> (R, phase16), re and im 28-bit signed
        z = 2^17 and re, im = -re, -im   if re < 0,   else z = 0
        for i = 0..15:
            im >= 0: re, im, z = re + (im >>> i), im - (re >>> i), z + A[i]
            im <  0: re, im, z = re - (im >>> i), im + (re >>> i), z - A[i]
        R = re (28 bit), phase16 = z[17:2]

The start value 39797 is 2^16 divided by the CORDIC gain K = 1.64676, so
rotate returns unit-scaled values. vector leaves the gain in R, and
AMP_SCALE removes it (section 5.2).

4.4 Peak picker
---------------

Each engine has its own front end, because both engines finish their ports'
passes in the same cycles. A front end follows the last-symbol stream of a
pass whose port was not skipped and whose av was 1 before the pass. Bin b is a
candidate when the following all hold, with thr = PEAK_THRESHOLD:

* new[b] > thr and pw[b] > thr,
* b = 0 or new[b] > new[b-1],
* b = B-1 or new[b] >= new[b+1].

The front end keeps the SLOTS strongest candidates by new (the lower b on a
tie) with their s0 and s1. The condition on pw requires the tone in the
current pass as well as in the average. A tone that has moved away then cannot
claim a slot on its old averaged power. At the end of the pass the list is
held for the back end. When the back end is idle and both lists are ready, it
copies them together, and the next pass starts only after that copy.

The back end takes engine 0's list first and each list strongest first, at
most 2 x SLOTS candidates per pass. For each candidate it does the following:

1. f = wrap24(base + b x step), with the active grid. A load phase waits for
   the back end, so this is the grid of the pass.
2. SLOT_STATUS and SLOT_FREQ are read through the port's agent, slot by slot
   from slot 0. The candidate is dropped at the first active slot with
   ``|signed24(f - f_slot)| < PEAK_DISTANCE``, and the remaining slots are not
   read.
3. The candidate is dropped if no slot is free. Otherwise the lowest free slot
   is chosen.
4. (C, S) = rotate(f[23:8]), re = s0 - ((C x s1) >>> 16),
   im = (S x s1) >>> 16 and (R, ph) = vector(re, im).
5. amp = min(16383, (R x AMP_SCALE) >>> 16).
6. PICK_FREQ = f, PICK_AMPPH = {ph, 2'b00, amp} and OFFER = {set 0, chosen
   slot} are written.

A candidate is dropped at any access that returns a status other than OK. The
OFFERS register counts the offers made and accepted (greylock-nbic Interface
Specification, section 5).

4.5 Configuration and port access
---------------------------------

Configuration packets, the core and port register maps, the port access
handshake and the capture handshake are specified in the greylock-nbic
Interface Specification. Every clk_core to clk_rxN path goes through a port
access agent and the partition's register block with a four-phase handshake. A
four-phase handshake is used because either side can be reset alone, and
after a reset both sides return to request and acknowledge low.

5 Numeric formats and widths
============================

The formats of the main quantities are listed below. A frequency word is in
cycles per symbol times 2^24, and a phase word in turns times 2^24.

======================  =====  ============  ===============================================
Quantity                Bits   Format        Bound or reason
======================  =====  ============  ===============================================
x, r                    10     signed        PAM4 levels +/-96, +/-288
T                       11     unsigned      2047 full scale
c, s, cref, sref        12     signed        +/-2047
F, I, P, fe, fe5, off   24     wrapping      frequency and phase words
q                       10     unsigned      P[23:14] plus offset
WI, WQ                  24     Q10.14        +/-512 LSB, saturating
wi, wq                  14     Q10.4         WI >>> 10
pair                    27     signed        14 x 12 bit products plus 2^14, at most 2^25
est                     12     signed        at most 1024 in magnitude
e                       10     signed        -368 to +367
gi, gq                  21     signed        at most 753,296 < 2^20
GI, GQ                  24     signed        at most 3,766,480 < 2^23
GIs, GQs                24     signed        GI >>> step
m, ref, amp, thr        14     Q10.4         unsigned, m at most 12,288, amp saturating
step                    5      unsigned      step_acq to step_track
xs                      6      signed        x >>> 4, -32 to +31
coef                    16     Q2.14         2 cos(2 pi f), saturating
s0, s1, s2              24     signed        section 5.1
u, v                    20     signed        s >>> 4
bin power               32     unsigned      clamped, section 5.2
======================  =====  ============  ===============================================

5.1 Goertzel state
------------------

The state of a bin is a sum of the inputs weighted by Chebyshev polynomials of
the second kind, ``s_n = sum of xs_j U_(n-j)(cos w)``, and ``|U_m| <= m + 1``
for every frequency. With ``|xs| <= M = 32`` after the input scaling x >>> 4,
every state of a pass of N symbols is bounded by

::

    |s| <= M N (N + 1) / 2 = 32 x 640 x 641 / 2 = 6,563,840 < 2^23 = 8,388,608

for N = 640, the longest pass. The states are therefore 24-bit signed, and
the bound uses 78% of their range. The coefficient is a 16-bit Q2.14 value of
2 cos w, and the state word {coef, s1, s2} is exactly 64 bits, the width of
the state macro. Without the input scaling the bound would be 16 times larger
and the states would need 28 bits, which does not fit the macro word.

5.2 Power scaling
-----------------

The power is formed from u = s0 >>> 4 and v = s1 >>> 4. Their bound is
6,563,840 / 16 = 410,240 < 2^19. They are 20-bit signed, and every product is
at most 40 bits. Pw equals ``|X|^2`` in units of u. For any input
``|X| <= M N = 20,480`` in state units, so Pw is at most 1,280^2 = 1,638,400
and fits the 32-bit power word with a wide margin. The lower clamp catches
the small negative values that the truncations can give near zero, and the
averaging difference is 33-bit signed.

For a tone of amplitude A (in symbol LSB) on a bin centre,
``|X| = A N / 32`` in state units, so ``Pw = (A N / 512)^2``, which is
1.5625 A^2 for N = 640. A full-scale tone gives about 4 x 10^5. The default
PEAK_THRESHOLD of 4096 corresponds to a tone of about 51 LSB on a bin
centre.

The back end's magnitude R is ``K |X|`` in state units. The offered amplitude
must be on the scale of m (Q10.4, 16 A). This gives
``AMP_SCALE = round(2^25 / (K N))``, which is 31,838 for N = 640. AMP_SCALE
must be rescaled with PASS_WORDS.

5.3 Weights and error
---------------------

The weights are Q10.14 in 24 bits and saturate. A weight covers +/-512 LSB
with 2^-14 LSB resolution for small steps. The 14-bit operand (Q10.4)
multiplies a 12-bit table value into a 26-bit product. The pair holds two
products and the rounding constant, at most 2 x 8192 x 2047 + 2^14 = 2^25
in magnitude, so it needs 27 bits signed. The estimate pair / 2^15 is at most
1024 in magnitude and needs 12 bits signed. For a saturated 10-bit residual
the error is -224 to +223 with the full decision and -368 to +367 with half
the decision, so e is 10-bit signed and uses all five Booth digits. The error
times the reference is at most 368 x 2047 = 753,296 (21 bits), and the sum of
five at most 3,766,480 (24 bits).

5.4 Loops and latency
---------------------

The weight and phase recurrences are single-cycle. The adaptation loop runs
WI, pair, est, r, e, gi, GI, GIs and back to WI, which is 8 cycles against the
limit of 9 set by the tracking bandwidth for drifting DC-DC harmonics. The
reference is delayed by four stages to meet the error of the same block. The
symbol path is 3 cycles, which is the limit set by the downstream timing
recovery.

The LMS update acts as a low-pass filter inside the phase loop, with a gain of
about mu = 0.31 x 2^-step per cycle. The reference model shows that the phase
loop is stable only if

::

    mu(step) > 5 x 2^(kp - ki)

The reset values of LOOP and STEP (kp = 6, ki = 17, step_acq = 2,
step_track = 4) meet this at every step of the schedule. At step 4 mu exceeds
the bound of 5 x 2^-11 by a factor of about 8. The factor halves with every
further step and falls just below 1 at step 7, so step_track cannot go much
beyond 4 to 5 unless kp and ki are changed with it.

The bound was derived for an adaptation loop of 7 cycles. With the loop of 8
cycles and the same reset values, the model's self-check passes, including
its acquisition sweeps for cases R1 and R13 of the greylock-nbic Design
Review. Its figures are listed below, relative to the uncancelled tone.

==================================================  ==========
Item                                                Result
==================================================  ==========
worst 64-cycle window, tones of 16 to 64 LSB        -4.62 dB
worst settled residual, tones of 16 to 64 LSB       -35.78 dB
worst 64-cycle window, tones of 96 to 511 LSB       -1.30 dB
==================================================  ==========

6 Memories
==========

The macros are the kit's fakeram views behind project wrappers, with
behavioural models written from their Liberty files. Unused data bits are
tied to 0 and mask bits to 1 in the wrapper. The macros are listed below.

===============  ==================  =====  ============  ==========================
Use              Macro               Count  Size (um)     Clocks
===============  ==================  =====  ============  ==========================
capture buffer   fakeregfile_128x64  8      8.36 x 33.6   wclk clk_rxN, rclk clk_core
engine state     fakeram_256x64      2      16.72 x 42.0  clk_core
bin power        fakeram7_256x32     8      8.36 x 42.0   clk_core
===============  ==================  =====  ============  ==========================

Read data appears after the clock edge that ends the read cycle. A fakeram
reads when ce is 1 and we is 0, and writes without changing rd_out when both
are 1. The fakeregfile reads on ren and writes (wdata & wmask) | (old & ~wmask)
on wen. The views are typical-only. They carry a 10% derate, and every
figure that rests on them is an estimate. Every macro input needs 50 ps of
hold at every corner.

7 Crossings
===========

Three kinds of signal cross between clk_core and a clk_rxN domain. The port
access handshake (acc_req, acc_ack) and the capture status (cap_done,
cap_seq) go through two-flop synchronizers (wrapper ``nbic_sync``). The
access fields (acc_write, acc_addr, acc_wdata, acc_rdata) are held from
request to acknowledge and are used only when the synchronized handshake
qualifies them. The raw rst_rxN_n is synchronized into clk_core as
port_in_reset[N] with reset value 1 (in reset). The capture buffer is the
third crossing, written on clk_rxN and read on clk_core only after the
capture handshake.

Each crossing path has ``set_max_delay -ignore_clock_latency`` of one period
(0.941 ns) and ``set_false_path -hold``, written from the launching registers
to the first synchronizer stage or the held registers. They are written by
register and not by clock pair, because in shift mode every domain runs on
scan_clk and the scan flops still check D.

8 Resets
========

8.1 Structure
-------------

Each domain has its own active-low reset pin (rst_core_n, rst_rx0_n to
rst_rx7_n). Each is asserted asynchronously and released through a two-stage
synchronizer in its domain (wrapper ``nbic_reset_sync``), whose output is
bypassed to the pin when test_mode is 1. Downstream registers use the
synchronized reset synchronously, because the kit's scan flops have no
asynchronous reset. The partition holds the synchronizer for its own rst_rx_n,
and the top synchronizes rst_core_n. cfg_in_ready and cfg_out_valid are gated
after their registers by the raw rst_core_n, so no transfer completes in the
cycle in which the reset arrives.

8.2 Core reset alone
--------------------

A core reset drops cfg_in_ready and cfg_out_valid at once and aborts any
packet in progress on both streams. The core registers return to their reset
values. SWEEP_CTRL.run is then 0, and no sweep runs until configuration starts
one. Each agent clears its request, its state machine and its lost flag, and
its acknowledge synchronizer resets to 1. After the reset it therefore waits
until it has seen the acknowledge low before loading a new access. The agent's
address, data and write registers have no reset and load only while the
handshake is idle, so an access that was in flight executes whole or not at
all. The core-side capture sequence bits and every av bit clear. After the
release the load phase writes every coefficient before the first pass. The
partitions are not affected. Their slots keep tracking and their symbols keep
flowing.

8.3 Port reset alone
--------------------

A reset of port N returns every register of partition N to its reset value,
except r, e, acc_rdata and cap_wdata, which have no reset. The slots are
released, every slot and pipeline register is held at 0 and the symbols pass
through uncancelled with the same 3-cycle latency. A snapshot in progress is
aborted, and acc_ack goes to 0. Because acc_rdata keeps its value, a read that
executed just before the reset is still answered with its data while the core
sees the old acknowledge.

The core sees port_in_reset[N] within three clk_core cycles. From then on,
accesses to the port are answered at once with status RESET, a request in
progress is dropped with status RESET, and the sweep skips the port (its bin
power is left unchanged). A lost flag on the port clears when its reset is
seen. The other ports and the core are not affected. After the release, the
first access proceeds normally. An access issued while the partition's own
synchronizer is still releasing holds its request until the partition samples
it.

8.4 All resets together
-----------------------

The domains clear independently, and no order of assertion or release is
required. A port still in reset when the core is released is skipped by the
sweep. A port released while the core is in reset waits for its first access.
Because SWEEP_CTRL.run resets to 0, the simplest sequence releases every
reset and then starts the sweep by configuration.

8.5 Minimum reset length
------------------------

Every reset pin must stay low for at least 10 ns. Shorter pulses are outside
the specification. The length is set by a port reset, which the core must see
before the partition leaves reset, so that a request in flight is dropped and
not executed after the reset. The steps are listed below, counted from the
falling pin.

=============================================  ==============  =======
Step                                           clk_core edges  Time
=============================================  ==============  =======
first synchronizer stage has resolved          2               1.88 ns
port_in_reset[N] is 1                          3               2.82 ns
agent drops acc_req                            4               3.76 ns
=============================================  ==============  =======

A second edge is counted because the first stage may go metastable on the
first.

Every other requirement is one edge of the domain's own clock, because the
synchronizer output is asserted asynchronously and every downstream register
clears on the next edge. A 10 ns pulse holds at least 10 rising edges of a
0.941 ns clock. Allowing one period each for the clock insertion (at most
595 ps) and the reset distribution, at least 8 edges fall inside the reset at
every register, twice the four edges that a port reset needs. The clock of
the domain must run during the reset. A reset applied while clk_rxN is
stopped must be held until clk_rxN has run for 10 ns.

9 Floorplan and clocking
========================

The outline is about 1.6:1. The partitions sit in a row along the south edge,
each about 1:3, with the macros and top logic north of them. The core PLL
needs a keep-out at the middle of the north edge. The built outline,
partition and pins are given in the greylock-nbic Integration Notes,
section 2. The planned floorplan is listed below. It assumes 24,000 cells per
partition and 0.11 um2 per cell.

============================  =========================================================================
Item                          Planned
============================  =========================================================================
partition                     24,000 cells, 57% utilization, about 40 x 120 um
south strip                   y = 0 to 8 um, input registers, clock muxes, test, scan and reset trunks
partition row                 8 x 40 um at y = 8 to 128 um, 7 um channels, 7.5 um end strips
die                           about 384 x 240 um
PLL keep-out                  154 x 60 um centred on the north edge, plus a 5 um halo, M1 to M7
capture buffer N              north edge of partition N at one end, R0 or MY, pins facing the partition
FEC output registers          along the north edge beside their pins
engine 0 and bin power 0-3    north-west, between capture buffers 0 to 3 and the keep-out
engine 1 and bin power 4-7    north-east, mirrored
peak picker back end          centre, south of the keep-out
configuration                 west edge
============================  =========================================================================

The capture buffer is never rotated, because all of its pins are on M4 along
one long edge, inside an obstruction of M1 to M4. The partitions route on M1
to M6 with supply pins on M6. The top routes signals on M1 to M7 and carries
its grid above. The FEC outputs of the middle ports route around the
keep-out. Their output registers sit at the pins, so the detour lies on the
register-to-register path from the partition and not on the output budget.

The clock trees are planned as follows. The clk_core tree has an insertion
delay of at most 350 ps and a skew of at most 80 ps. Each clk_rxN tree has an
insertion of at most 595 ps from its pin and a skew of at most 100 ps over
partition N, its I/O registers and capture buffer N. The top's clk_rxN tree is
balanced against the partition's internal insertion as its abstract gives it.
The macro clock pins are on the register tree, clocked about 50 ps ahead of
their drivers as scheduled offsets. Macro-input hold then does not use the
hold-buffer budget, and the read paths gain the same 50 ps. Every scheduled
offset is at most 120 ps and is listed with the path it serves, outside the
skew figures.

The trees are built as follows. Each clock mux, an SLVT cell, is placed at
its pin with a repeater beside it. The clk_core clock then runs to a second
SLVT repeater halfway to the middle of its loads, and from there to the root
of an H-tree of SLVT BUFx16f buffers at that middle. The tree's leaves are
SLVT BUFx12 buffers of up to 36 registers within 24 um. The clk_core registers are
not clock gated, since a gate stands one branch delay ahead of its
registers and that delay is lost on every enable path. Each clk_rxN tree
drives its input registers and the partition pin from the pin's repeater.
Its FEC output registers, about 270 um north, are fed by a branch of
repeaters up the channel beside the partition. Delay buffers ahead of the
early parts make the input registers, the output registers and the
partition's internal registers (pin arrival plus the insertion that the
partition's view gives) arrive together. Every SRAM clock pin is driven by a
buffer of its own, taken from the tree net whose arrival gives the scheduled
offset. The schedule is the file flow/offsets.tcl.

Both levels hold spare cells for logic fixes that change only metal. They
stand in clusters, one for each 36 um square of the core that holds
standard cells, so that every cell has a cluster within about 30 um. Each
cluster is listed below. Its inputs are tied low through its own tie cell
and its outputs are open. The spares are on no scan chain, and no repair of
the flow takes them.

=====  ====================  ================================================
Count  Cell                  Use
=====  ====================  ================================================
2      INVx2_ASAP7_75t_L     inverter
2      BUFx2_ASAP7_75t_L     buffer
2      NAND2x1_ASAP7_75t_L   two-input NAND
2      NOR2x1_ASAP7_75t_L    two-input NOR
1      AOI21x1_ASAP7_75t_L   AND-OR-invert
1      OAI21x1_ASAP7_75t_L   OR-AND-invert
1      XOR2x1_ASAP7_75t_L    exclusive OR
1      BUFx2_ASAP7_75t_R     delay cell for a hold fix (the slowest flavour)
1      SDFHx1_ASAP7_75t_L    scan flop, the registers' own kind
1      TIELOx1_ASAP7_75t_L   tie cell of the cluster's inputs
=====  ====================  ================================================

10 Timing budgets
=================

The port budgets are counted from the mean clock arrival at the top's own
registers. The budgets and the time left inside the design (one period less
the external delay and the 30 ps setup uncertainty) are listed below.

===========================  ================  ==================
Path                         External delay    Left inside
===========================  ================  ==================
eqN_sym to input register    0.380 ns          0.531 ns
output register to fecN_sym  0.470 ns          0.441 ns
cfg inputs                   0.500 ns          0.411 ns
cfg outputs                  0.500 ns          0.411 ns
scan ports in shift          4.0 ns at 10 ns   5.97 ns
crossings                    none              0.941 ns max delay
===========================  ================  ==================

The configuration engine registers every word at the pins and decodes it
in the next cycle, so the 0.411 ns of the cfg inputs hold only the handshake
gate and the register setup. In shift the ports are counted from the mean
scan_clk arrival, which lies in the clk_core tree, after about 0.9 ns of
insertion through the scan clock star. The 5% derates on that insertion
make port hold in shift tighter than in functional mode, so the flow
repairs hold with the shift constraints as well.

The state macro read path is the tightest internal path. Read data takes
218 ps, 240 ps with the 10% derate. With the 50 ps offset of the macro clock,
0.941 - 0.030 - 0.240 + 0.050 = 0.721 ns remain for the wire, the clear mux
and the setup of the first engine register.

The other targets are listed below.

=============================  ================================================
Item                           Limit
=============================  ================================================
hold buffers                   8% of partition cell area, 10% of top cell area
SLVT cells                     28% at each level
plain channels                 10 um
static IR drop                 3% per rail (1% partition, 2% top)
hold                           met at SS and FF
=============================  ================================================

11 Sizes and margins
====================

In the plan the partition needs 24,000 x 0.11 = 2,640 um2 of cells, which at
57% utilization is 4,632 um2. A 1:3 outline of 40 x 120 um (4,800 um2) holds
it. Eight partitions with seven 7 um channels and two 7.5 um end strips
span 8 x 40 + 7 x 7 + 2 x 7.5 = 384 um, which sets the die width. The die
height of 240 um gives the 1.6:1 outline. The keep-out is a tenth of the die
area (0.4 of the width by 0.25 of the height, about 154 x 60 um). North of the
partition row, 384 x 112 um less the keep-out and its halo (164 x 65 um)
leaves about 32,300 um2 for the 18 macros (6,460 um2) and the top logic
(18,000 cells, 1,980 um2).

Trial synthesis in ASAP7 (the flow's synthesis with the slow-corner libraries)
gave the partition sizes listed below, against the planned 24,000 cells.

=====  ===================  ===
Slots  Cells per partition  Run
=====  ===================  ===
2      47,689               P1
1      30,422               P2
=====  ===================  ===

The package therefore sets one slot per port. Yosys's Booth multipliers and
the re-pipelined slot then brought the partition near its plan. The top
holds more than twice the 18,000 cells planned above, and its cells are
listed by module in the greylock-nbic Integration Notes, section 1.1. The
built levels are listed below.

.. include:: release_tables.rst
   :start-after: .. section cells begin
   :end-before: .. section cells end

.. include:: release_tables.rst
   :start-after: .. section outline begin
   :end-before: .. section outline end

A sweep at the default settings (N = 640, B = 256) is four passes of
N x 2B cycles, 4 x 640 x 512 = 1,310,720 cycles, which is 1.234 ms at
1.0625 GHz. The goal is at most 1,323,000 cycles, which leaves 12,280 cycles
(0.9%) for the overhead. Only the first capture of a sweep is exposed,
because later captures are armed when the previous pass starts. It needs an
access handshake, 128 clk_rx cycles of snapshot and the cap_done
synchronizer, under 200 cycles in all. Each pass adds a few cycles of engine
pipeline. The picker back end handles at most 2 x SLOTS candidates per pass,
with a few port accesses each. This takes far less than a pass of 327,680
cycles, so waiting for the back end to copy the lists never holds a pass back.

.. include:: release_tables.rst
   :start-after: .. section sweep begin
   :end-before: .. section sweep end

The overhead is SWEEP_CYCLES less the 1,310,720 cycles of the four passes.
The testbench measures the sweep at the configuration pins, prints it as
``FIGURE sweep_cycles N`` and checks that it agrees with SWEEP_CYCLES.

The static IR-drop limit of 3% per rail is split as 1% inside the partition
(6.3 mV at 0.63 V) and 2% at the top (12.6 mV), because the drops of the two
levels add. The macro power estimates for IR analysis are 3.0 mW per
256x64, 1.8 mW per 256x32 and 2.2 mW per 128x64 macro, 38.0 mW in all.

The south edge carries 60 pins for each port within its partition's 40 um
span, about 0.67 um a pin. The north edge carries 200 FEC pins on each side
of the keep-out within 110 um, about 0.55 um a pin.

12 Metal-fix rehearsal
======================

A metal-only fix of the top is rehearsed on the released layout. The
rehearsal is not part of the product: the released RTL, the greylock-nbic
Interface Specification and every release lack it.

In the rehearsal, the core register HEADER_ERRORS (0x0E) gains bit 16, a
flag that is set by the first counted header error and cleared only by
the core reset. Bit 16 of the core's read data is the rdata register's bit
ORed with the flag while the request reads HEADER_ERRORS, so a write to the
register still replies 0. The change is the patch eco/rehearsal.patch to
the RTL and the testbench, and the bench's configuration run checks the
flag before and after header errors, after a write and after a core reset.
How the fix is made on spare cells and judged is described in the
greylock-nbic Integration Notes, section 10.
