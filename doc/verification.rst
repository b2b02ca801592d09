============================
greylock-nbic Verification
============================

1 Testbenches
=============

The design is verified by two self-checking testbenches built with Verilator
(``--binary --timing``). Both compare the design with the reference model,
which follows the greylock-nbic Specification bit for bit and cycle for
cycle. A run selects one test with +test=NAME, passes when its last line is
BENCH PASS, and stops at the first BENCH FAIL. Every run has a watchdog. The
benches drive and observe only the pins of the level they test, so they also
run on the synthesized and final netlists. The two benches are listed below.

==============  ===========  ====  ============================================
Bench           Level        Runs  Sources
==============  ===========  ====  ============================================
nbic_top_tb     nbic_top     12    tb/nbic_top_tb.sv and its tb/nbic_top_tb_*.svh
nbic_port_tb    nbic_port    12    tb/nbic_port_tb.sv
==============  ===========  ====  ============================================

Sign-off allows at most twelve runs per bench, so a new case joins an
existing test unless it needs a run of its own.

2 Top testbench
===============

2.1 Structure
-------------

The top bench drives clk_core at 0.941 ns and the eight clk_rx clocks from
one to eight asynchronous sources at 0.9409 ns and up to 200 ppm apart. The
workload runs every clock in phase with clk_core to save simulation time.
Each port is fed a repeated pattern, random PAM4 symbols or a tone. While no
estimate is applied, fecN_sym must equal the word driven three cycles
earlier, and the bench checks it in every cycle. Where slots are active, the
bench runs a copy of the partition model per port and compares fecN_sym
with it in every cycle. A timed write (OFFER, SLOT_RELEASE) forks one model
copy for each clk_rx cycle in which it may execute, and the copies that
disagree with the pin are dropped.

One process drives every configuration packet and checks every reply header.
A bin power model computes each port's pass from its capture window and
compares every averaged bin power read through BIN_SELECT and BIN_POWER.
The picker model predicts the offers of each pass, which are checked through
OFFERS, SLOT_STATUS, SLOT_FREQ, SLOT_AMP and the PICK staging registers.
cfg_in_ready and cfg_out_valid are checked to be 0 in every cycle in which
rst_core_n is low.

2.2 Tests
---------

The tests of the top bench are listed below. The times are wall-clock
seconds of one run at seed 1, three runs sharing the machine.

=============  =========================================================================  ========
Test           Checks                                                                     Time (s)
=============  =========================================================================  ========
workload       one sweep at the defaults, tones on ports 0, 2, 4 and 7, sweep cycle        29.8
               count (FIGURE sweep_cycles), 65,540 words without header sync
config         every core and port register, READONLY and BADTARGET, header sync           3.3
               errors, back pressure, PORT_ENABLE, repeated and single sweeps, then
               single_start (time alone, machine loaded)
reset_core     core reset in mid-traffic, in each cycle of a core and a port write          1.8
               with and without back pressure, with a data word pending
reset_port     each port reset in mid-sweep with traffic, access during the reset and      1.4
               after it
reset_min      10 ns resets from a random start, alone and together, port reset in        2.4
               each cycle of a port write and read, no offer before an averaged pass
reset_cycles   first access after each reset, core and port reset together in each        3.9
               cycle of a port write, resets across the capture handshake
capture        port resets swept over the first captures, back-to-back re-arms, stale      3.7
               cap_done after a core reset
grid           grid and AVG_SHIFT writes in mid-sweep, bin count change                     2.5
clock_loss     clk_rx3 stopped idle, during sweeps and in each cycle of a read             1.6
picker         moving tones, stale average, distance rule, full slots, port reset          2.7
               while its offers are due
access_reset   core reset in each cycle of a port write, at 10 ns and 13 ns, then the      5.5
               concurrent requests of section 2.4 (time alone, machine loaded)
track          bit-exact residual of all ports against the models, offers and releases     0.4
=============  =========================================================================  ========

The twelve runs take 53 s together, of which the workload takes 30 s,
before the concurrent requests were added to access_reset. With them, a
bench check on a loaded machine read 61 s for all runs. This
is above the 40 s that sign-off asks of all runs together, and the workload
cannot be shortened without losing the sweep cycle figure.

2.3 Reset cases
---------------

The reset cases of the requirements and the test that runs each are listed
below. Every reset pulse in reset_min, reset_cycles, access_reset and capture
is exactly 10 ns, the minimum of the greylock-nbic Specification, section 8.5.

+--------------------------------------------+----------------+----------------------------------------------------+
| Case                                       | Test           | How                                                |
+============================================+================+====================================================+
| core reset alone in mid-traffic            | reset_core     | during repeated sweeps with background reads, then |
|                                            |                | every core register, slots and port registers kept |
+--------------------------------------------+----------------+----------------------------------------------------+
| each port reset alone in mid-traffic       | reset_port     | each of the eight ports during a sweep with reads  |
|                                            |                | of every port, the others unchanged                |
+--------------------------------------------+----------------+----------------------------------------------------+
| access in the first cycle after a core     | reset_cycles   | a header held on cfg_in through the reset is taken |
| reset                                      |                | in the first cycle of cfg_in_ready and answered    |
+--------------------------------------------+----------------+----------------------------------------------------+
| access in the first cycle after each port  | reset_cycles   | each port released in each of 12 cycles around a   |
| reset                                      |                | write, both RESET and OK outcomes seen per port    |
+--------------------------------------------+----------------+----------------------------------------------------+
| core reset at minimum length alone, from a | reset_min      | after random traffic and settings, core registers  |
| random start                               |                | at reset values, every port unchanged              |
+--------------------------------------------+----------------+----------------------------------------------------+
| each port reset at minimum length alone,   | reset_min      | each of the eight ports, first read after it       |
| from a random start                        |                |                                                    |
+--------------------------------------------+----------------+----------------------------------------------------+
| all resets together at minimum length,     | reset_min      | all nine at once and staggered over 6 ns           |
| from a random start                        |                |                                                    |
+--------------------------------------------+----------------+----------------------------------------------------+
| core reset in each cycle of a cfg_in and   | reset_core     | 26 cycles of a port write and 8 of a core write,   |
| cfg_out transfer                           |                | with and without back pressure                     |
+--------------------------------------------+----------------+----------------------------------------------------+
| core reset at minimum length in each cycle | access_reset   | each cycle of a port write, no torn access         |
| of a port access                           |                |                                                    |
+--------------------------------------------+----------------+----------------------------------------------------+
| port reset at minimum length in each cycle | reset_min      | 30 cycles of a port write and 30 of a port read    |
| of a port access                           |                |                                                    |
+--------------------------------------------+----------------+----------------------------------------------------+
| core and port reset together at minimum    | reset_cycles   | 30 cycles of a port write, falling together and    |
| length in each cycle of a port access      |                | half a cycle apart, port registers at reset values |
+--------------------------------------------+----------------+----------------------------------------------------+
| port reset at minimum length across the    | reset_cycles,  | each of the first 12 cycles of a sweep on port 0   |
| capture handshake                          | capture        | (its arm), then every sixth cycle of the first 168 |
|                                            |                | on ports 0 and 4                                   |
+--------------------------------------------+----------------+----------------------------------------------------+
| core reset at minimum length across the    | reset_cycles,  | in the arm of pass 0, near the end of its          |
| capture handshake                          | capture        | snapshots and at one random point between          |
+--------------------------------------------+----------------+----------------------------------------------------+

Every case passes. Two are covered at points rather than in each cycle. A
core reset costs two coefficient loads of about 9,000 cycles each before the
next sweep can check the captures, so the core reset meets the capture
handshake at three points only. The port reset covers the arm of port 0 in
each cycle but the rest of the snapshot and the cap_done synchronizer only
every sixth cycle.

2.4 Concurrent requests
-----------------------

The cases of the greylock-nbic Interface Specification, section 9, and the
tests that exercise them are listed below.

=========================================  ============================================  ===============
Case                                       Test                                          Same cycle
=========================================  ============================================  ===============
picker and configuration on one slot       access_reset (staging during offers)          not aimed
picker OFFER and configuration write       access_reset (OFFER scan over picker)         not aimed
slot release and OFFER in one cycle        nbic_port_tb offer                            yes
grid write in mid-sweep                    grid                                          not aimed
grid write in the cycle of a load          access_reset (late GRID_BASE writes)          not aimed
latched register write at a sweep start    grid (AVG_SHIFT in mid-sweep)                 not aimed
single request at a sweep start            config (single while a sweep runs),           yes
                                           single_start
BIN_POWER read and engine write            access_reset (reads through a sweep)          yes
capture arm and running pass               access_reset (arms through a sweep)           yes
capture arm and port reset                 reset_cycles, capture                         yes
access to a port in reset                  reset_port, reset_min, reset_cycles           yes
port whose clock stops                     clock_loss                                    yes
=========================================  ============================================  ===============

A case marked "not aimed" is reached by the tests, but no test places the
two requests in the same clk_core cycle, because the bench cannot see the
cycle in which a sweep starts, a load takes the shadows or the picker's
request reaches the agent.

The test single_start writes SWEEP_CTRL = 3 with the core idle, so run starts
a sweep in the cycle after the write and the single request, which reaches
the sweep controller a cycle after its write, arrives in that start cycle.
It then writes run = 0 inside the sweep and requires the sweep count to rise
by exactly 1. It runs at the end of the config run, after a core reset of
its own, and alone with +test=single_start.

The collision cases (task test_collisions) give port 0 a tone on bin 8 and
run short sweeps of 2 words and 16 bins. They run in the access_reset run,
after its access tests, because the bench already has the twelve runs that
sign-off allows. Configuration writes CAPTURE_ARM to every port in turn
throughout one sweep. Every attempt must return READONLY, and the sweep must
still capture each port once, with bin powers that match one capture window
and CAPTURE_STATUS showing the sequence bit of that sweep. In the next sweep
BIN_POWER of port 0 bin 8 is read back to back, so some reads arrive while
the engine uses its bin power macros and are held (four per sweep). Each read
must return the word before the pass or the word after it, in that order.

For the picker cases, configuration writes CFG_FREQ and both PICK registers
and reads PICK_FREQ and SLOT_STATUS while the picker offers the tone to slot
0. The PICK writes must return READONLY, CFG_FREQ and CFG_AMPPH must keep
their values, and the slot, OFFERS and the PICK registers must match the
picker model. A configuration OFFER from the CFG set is then sent at delays
40 cycles apart, from the cycle in which the slot was first seen active back
to a delay before the picker's SLOT_STATUS read. All three orders are seen
and checked through the OFFER reply, OFFERS, the OFFER read-back and
SLOT_FREQ: configuration first with the candidate dropped, the picker's
OFFER refused, and the picker first. A SLOT_RELEASE after each trial must
free the slot.

For the load case, GRID_BASE is written in mid-sweep and again near the end
of the sweep, one cycle later in each trial, until one late write is taken
in the same load (8,970 cycles of loading) and the next needs a second load
(17,940 cycles). The sweep that follows must use the late base in both
outcomes. The end of a sweep moves by a cycle with the capture crossing, so
the bench cannot confirm that the write of the second outcome fell in the
cycle of the take rather than just after it.

3 Partition testbench
=====================

The partition bench drives nbic_port alone with its own access agent and
compares fec_sym, the capture outputs and every register read with the
model. Its tests are listed below.

=============  ==========================================================================
Test           Checks
=============  ==========================================================================
track          bit-exact residual with SLOTS active slots, random symbols and tones
acquire        tone a quarter bin off the grid at a wrong phase, residual never above the
               uncancelled tone
lock           step-down stages, release below threshold, release_min floor
capture        snapshot contents, cap_done and cap_seq timing, re-arm
access         register map, handshake with a reset in each cycle
offer          offer accepted only if free, self-release in the same cycle, both sets
reset          reset in mid-traffic, at minimum length, first access after the release,
               symbols uncancelled in reset
saturate       full-scale inputs and weights, residual saturation
=============  ==========================================================================

4 Macro pin checks
==================

4.1 Checks
----------

Some faults change only what happens at a macro's pins and never reach a
pin of the top: an extra read of a state macro that no engine register
takes, or a capture bit below the engine's input scaling (the engine uses
bits 9:4 of each symbol). The top bench cannot see them, so a second build
of it adds the probes of tb/nbic_top_tb_probes.svh, which are bound to the
bench and watch the pins of u_state0, u_state1 and u_capbuf0 to u_capbuf7.
The sign-off bench never includes them, because its rules forbid references
into the design and its mutant runs read a flattened top. The checks are
listed below.

==================  ======================================================================
Macro               Check
==================  ======================================================================
u_state0, u_state1  a pass reads bin 0 first and every later bin exactly 2 cycles after
                    the previous one, in order, for a whole number of symbols (a multiple
                    of 5)
                    no read outside a pass and none in the cycle after a read
                    each bin is written back in an odd cycle, in read order, with the
                    coefficient it was read with, before it is read again
                    a write outside a pass is a load write {coef, 0, 0} at the next
                    address
                    rd_out gives the stored word after every read and holds otherwise
u_capbuf0 to 7      every write has all mask bits set, bits 63:50 at 0 and bits 49:0
                    equal to the residual shown on fecN_sym in that cycle
                    word i is written in the cycle after word i-1, or starts a snapshot
                    every read gives all 64 bits of the captured word, and rdata_out holds
                    between reads
==================  ======================================================================

The residual on fecN_sym is itself checked by the bench against the symbols
it drove or against the partition models, so the captured words are checked
against the bench's own reference.

4.2 Results
-----------

The probe build passes all twelve tests on the RTL. Each surviving mutant
of the top's sign-off mutation check was applied to a copy of the RTL and
run with the config test. The results are listed below.

======  =========================================  ================  ===============================================
Mutant  Change                                     Top bench alone   With the probes
======  =========================================  ================  ===============================================
1       engine 0 state_enable stuck at 1           pass              fail: read 1 cycle after the previous read
21      u_state0 macro reads with ce_in at 0       pass              fail: rd_out changed without a read
23      u_capbuf5 rdata_out[33] inverted           pass              fail: read of word 0 differs in bit 33
======  =========================================  ================  ===============================================

The probe build is not part of the sign-off bench, so the mutation check
still counts these three as survivors.

5 Mutant proofs
===============

Two more survivors of the top's mutation check change no output at all.
The check's own proof for such mutants is not run on a design of this
size, so make mutant-proofs gives one. It reads the eight port agents and
the picker back end, with their state brought out by probe ports on copies
of the RTL, leaves every input free after one reset cycle and proves the
properties below by k-induction (SymbiYosys with Yices, depth 6).

======  =================================================  ==========================================================
Mutant  Change                                             Property that makes it harmless
======  =================================================  ==========================================================
7       port 7 agent: acc_req held low in LOAD             acc_req is high only in REQUEST, so its hold in LOAD is 0
29      picker: access_step && !answered stuck at 1 in     an agent's done comes only while the picker waits on that
        answer_taken                                       port's access, so the removed term is 1 whenever it counts
======  =================================================  ==========================================================

Three supporting properties (an agent serving the picker is in LOAD or
REQUEST only while the picker waits on it, and never sends a done from
those states) make the two inductive. A bounded run of 40 cycles with one
more assertion, that no picker access on port 3 completes, must fail, so
the proof is known to reach picker accesses (it fails at cycle 30).
make mutant-proofs-bad runs the proof on an agent that keeps acc_req high
after its answer, which must fail.
