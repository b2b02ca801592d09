=================================================
Runs T7 to T13e: closure of the top's misses
=================================================

T6f ended its whole sign-off run in SIGNOFF OPEN with misses in shift and
functional timing, static IR drop, equivalence, the RTL check, clock slew,
the clk_core insertion and the offset schedule (runs/top_clock.rst). Each
class was read in its reports, a fix was tried at the stage that it
changes, in a build folder of its own on T6f's databases (T7), and all
fixes went together into one clean-checkout make signoff (T8, revision
faed244). T8 was stopped by a machine restart during its sign-off run, so
the same flow, with the supply fix of section 8, was run again from a clean
checkout (T9, revision f9e184a). T9 is the closure run whose figures the
README gives. The partition was rebuilt in T8 and T9 and came out
identical to P9, report for report, and signed off again.

1 Static IR drop
================

T6f's sign-off read 4.70% on VDD and 4.42% on VSS against 2%, with 1.5%
even at the best cell. Sign-off gives M7 to M9 0.4 ohm a square, so a
1.6 um M9 strap has 0.25 ohm per um, and with one strap of each rail every
21.6 um on M8 and M9 the mesh between the bumps took most of the drop. The
grid was redrawn on T6f's routed database (pdngen -ripup, the new grid, the
bump plan rewritten for it) and sign-off's ir check run alone on it:

==========================================================  ========  ========
Grid                                                        VDD       VSS
==========================================================  ========  ========
T6f: M7 10.8 um, M8 and M9 21.6 um, M5 5.4 um               4.70%     4.42%
M7, M8 and M9 at 5.4 um                                     2.11%     under 2%
as above, memory grid with its own M5 straps at 1.8 um      1.80%     1.80%
as above, core M5 at 2.7 um (taken)                         1.37%     1.31%
==========================================================  ========  ========

With the mesh dense, the worst drop sat at the capture buffers. These
memories are 8.4 um wide, so each takes its supply from one or two core
M5 straps at 5.4 um, and the drop there was 2.1%. At 2.7 um every memory
has two or three. The feed points are the same 60 bumps on the 43.2 um
checkerboard, each with three points on the nearest strap of its rail
under its 16 um pad.

2 Shift-mode hold
=================

All 438 shift-mode hold misses of T6f were port paths: inputs into the rx
domains (eq*_sym, scan_rx*_in, rst_rx*_n) held to the mean scan_clk
arrival over all registers. scan_clk reached the nine clock muxes through
placement buffers 0.22 to 0.57 ns apart, so the rx registers saw the shift
clock up to 330 ps after the mean::

    scan_rx7_in[1] (input)  eq_sym[376]$_DFF_P_/SI  -243.5

The scan clock is now a star (flow/clock_tree.tcl, scan_clock_star): the
gate beside the scan_clk pin, a trunk of repeaters to the middle of the
muxes, a chain of repeaters to each mux, and delay buffers at each mux that
bring every domain's registers to one mean arrival at the slow corner,
read from a probe clock on the pin after the trees are built. At T7's
clock tree stage the domains came 669 to 898 ps after the pin, and 7 to 13
delay buffers went ahead of each clk_rx mux.

3 Functional hold
=================

T6f's -20.0 ps at SS were on the eq0 input registers, whose part of the
clk_rx0 tree came later than the branch after routing, while the parts had
been balanced on the placement estimate. The eco stage now reads each
part's arrival on the extracted database and moves its delay buffers to
SLVT or RVT, one at a time, until it meets the part without delay buffers.
On T6f's routed database the parts came within 1 to 6 ps of each other,
and the flow's hold went from -20.8 to -5.3 ps. Hold is also repaired
with 15 ps in hand at the tree (10 in T6f).

4 Functional setup
==================

T6f missed by 3.0 ps from cfg_in_data[30] to u_cfg_engine.valid_q. The
pins' header decode stands at the west edge and drives a 150 um wire
(110 ps) to the engine, which placement keeps beside the core registers
that it reads. T7 held the engine's registers beside the pins: the path
from the engine's request address to the core register read mux then
missed by 132 ps at placement (T6f: 3.1), so that was dropped. The eco
stage now swaps cells to SLVT on every path within 15 ps (5 in T6f), since
sign-off read the top's worst path 5 ps worse than the stage.

5 Equivalence and the RTL check
===============================

The stitcher put the top's rx I/O registers ahead of each partition chain,
so the 32 partition scan inputs differed from the synthesized netlist.
They now follow the partition (u_portN/scan_out to scan_rxN_out). The
first stitch of T7 left the partition's scan output net with the port's
name, which the netlist writer joins to the port again, and the scan shift
simulation of T7's placed netlist found all 32 rx chains unknown. The
stitcher renames that net, and the simulation then passed on all 36
chains.

The RTL check pairs registers by name, and 1,876 of the top's 6,575 flops
carried the name of a top-level wire that they drive (the CORDIC's z[17:2]
as cordic_phase). A keep attribute on the flops' output wires changed
nothing, since the front end drives each register through a cell named
$driver$NAME and a private wire. Synthesis now keeps the wires named by
those cells until the flops are named, which left 452 flops named after
top-level wires, 400 of them driving the fec output ports.

6 Mutants
=========

The survivors (engine 0's state enable stuck at 1, the state RAM's read
enable stuck at 1, capture bit 33 inverted) change only the memories'
pins or bits that the engines discard. Sign-off sets such survivors aside
by an analysis that does not finish on the top. The bench cannot reach
inside the design, so make probes binds checks on the memories' pins to
the same bench: the state RAMs' order of reads and write-backs and every
bit of every captured word. Each of the three mutants fails the probe
build and passes the plain bench (scratch runs of the test config).

7 Not changed in T8
===================

The leaf of 13 g_port[1].u_agent clock pins at 93.4 ps (typical) spans
46 um against the builder's 24 um cluster diameter. No change was made to
the tree builder's options in this pass. clk_core trunk nets between
repeaters now take double width and spacing.

8 Run T8
========

T8 reached the sign-off run of the top, which found the scan clock star's
supply pins unconnected::

    grid: 218 supply pins (109 cells) on no net

global_connect passes over cells marked dont_touch, and the star was marked
before the supplies were connected. The star now connects its supplies
first (flow/clock_tree.tcl, balance_scan_star). The machine stopped during
the rest of the top's sign-off, before the project's own checks.

9 Run T9
========

T9 is a clean checkout of revision f9e184a with an empty build folder,
run by make signoff with 7 threads for the partition and 8 for the top. The
partition ends in SIGNOFF PASS (27 checks). The top ends in SIGNOFF FAIL.
Four of its failed checks (equivalence, the RTL check, the macro views and
the IR drop) now pass and fail only on their pending rows, which T9 no
longer needs, the record check failed on figures recorded from T6f, and
the DRC markers of section 10 are a new miss. Slack, clocks and mutants
are open. The own checks pass except check_targets (clk_core insertion and
the offset schedule) and flat timing. The figures of T6f and T9 are
compared below.

==================================  =============================  =============================
Item                                T6f                            T9
==================================  =============================  =============================
Static IR drop, VDD                 4.70%                          1.37%
Equivalence, RTL check              32 inputs, 20 registers        pass, pass
Setup, func SS                      -3.0 ps (1 endpoint)           -38.6 ps (17 endpoints)
Hold, func SS                       -20.0 ps                       +9.9 ps
Hold, func FF                       met                            -10.6 ps (2 endpoints)
Hold, shift SS                      -271 ps (438 endpoints)        -61.6 ps (111 endpoints)
Output hold, shift FF               in the 438                     -82.8 ps (378 of 470)
Clock slew, TT                      93.4 ps (13 pins)              67.6 ps (1 pin)
clk_core insertion, skew (SS)       370.2 ps, 65.7 ps              387.7 ps, 69.6 ps
SRAM pins outside the schedule      14 of 26                       14 of 26, one at -132.0 ps
DRC                                 0                              4 (M4.W.3)
Top mutants                         25 of 30                       25 of 30
==================================  =============================  =============================

The setup miss grew with the new netlist (flop names and stitch order) and
its placement. The configuration inputs have 500 ps of their 941 ps
period, and the path from cfg_in_data to the engine holds the header
decode at the pins, a 150 um wire and ten gates::

    cfg_in_data[25] (in)        873.7
    place5484/Y (BUFx6f)       1076.4    the wire to the engine
    u_cfg_engine.valid_q/D     1251.6
    slack                       -28.1    (eco stage; sign-off -38.6)

A useful-skew trial on T9's tree stage read the 69 failing capture
registers' clock arrivals against the clk_core mean: all lie within -11.9
to +12.7 ps of it, so a later leaf cannot take a miss of up to 80 ps at
that stage, and the engine at the pins (T7) broke its read path to the core
registers by 132 ps. What remains is an input register stage at the pins,
which adds a cycle to the configuration stream and is an RTL change.

The functional hold miss at FF came from the eco stage, whose setup swap
of u_cfg_engine.request_data[26] to SLVT shortened its scan path to
request_data[30] (eco log: hold -5.0 ps before the swaps, -10.6 ps
after). The eco stage now takes back a swap that leaves the hold slack
through its cell below zero (revision 952229a). On T9's routed database
(T9e) it takes back that one swap and keeps the other 96::

    eco: setup round 0, 78 paths, 74 cells to SLVT, 1 taken back for hold, setup -28.1 ps, hold -5.0 ps

Sign-off's slack check on T9e then reads func hold met at TT and -5.0 ps
at FF on one endpoint, the state macro's write enable, whose clock pin came
17 ps after the mean instead of 20 ps ahead. Setup and the shift misses
are as in T9.

10 DRC markers
==============

The deck samples 252 of the die's 1,260 windows and found four markers of
M4.W.3 (an M4 width of an even multiple of its minimum)::

    fail rule/M4.W.3: 4 ... at (216.04, 194.41), (216.39, 194.41), (128.12, 212.99) and 1 more

Each lies on clock_trunk_clk_core_0_out, the only net there with a
non-default rule. T8 gave the trunk nets double width and spacing, and a
double-width M4 segment breaks the rule. The rule should keep single width
and double only the spacing. This was not rebuilt in this pass.

11 Shift-mode hold
==================

The star brought the shift misses from -271 ps to -61.6 ps at SS, but
they remain at every corner. The shift clock reaches the registers after
0.92 ns at SS (0.56 ns of it in the star up to the clock mux), and
sign-off's 5% early and late derates on that path, against the reference
register of the port budgets, give about 90 ps of spread without
reconvergence credit::

    rst_rx2_n (in)  to  g_port[2].u_reset_seen.meta/D     hold  -61.6 ps (SS)
    g_port[4].u_rx_io.eq_sym[24]/QN  to  scan_rx4_out[0]  hold  -82.8 ps (FF)

The star's delay buffers (BUFx2 LVT, 6 to 12 a domain in T9) are 18 ps
each at SS and 9.4 ps at FF, while the SLVT trees run 1.6 times faster at
FF, so the rx domains that carry them come early at FF, where the output
hold misses are. The flow's SDC has no scan_clk, so no stage repairs hold
in shift mode.

T10 (a clean checkout of revision a9f181c) made the star's nets clock nets
with the trunk rule, so that they route on M4 and above as their estimate
assumes, and added a balance of the star at both corners to the eco stage.
Its global route read -43.7 ps of setup (T9: -21.3), and detailed routing
held at 15 violations from its 20th to its 36th iteration, so the run was
stopped. The star balance in the eco stage stopped with a script error when
tried on T9's routed database, and both changes were taken out again
(revision 4dda3a9). A star of SLVT buffers that scale like the trees, and
hold repair at the shift constraints in the flow, are the next attempts.

12 Not checked
==============

T9e was judged by a second whole sign-off run of the top in a scratch
build. Its verdicts equal T9's except func hold, met at TT and -5.0 ps at
FF. The scratch build held no sign-off run of the partition, so its levels
check failed and its power (136.3 mW) leaves out the partitions. Its own
checks (flat timing, targets) were not run.
The concurrent-request tests added to the top bench after T9 (revision
488a1b8) passed sign-off's bench check and the bench of T9e's sign-off run,
and were not part of T9's mutant and coverage runs.

13 Run T11
==========

T11 is a make signoff from a clean checkout with an empty build folder. It
was started at revision bc597da and the checkout was brought to a5e50f0
and then 5ed048e while the partition was building and before the top's
first stage, so the top was built from 5ed048e throughout. The partition's
stages are the same in all three, and it came out identical to P9 and T9.
The partition ends in SIGNOFF PASS (27 checks). The top ends in SIGNOFF
FAIL with 24 checks passed: DRC and clocks pass and fail only on the rows
for them that revision 5ed048e still carried, the record check failed on
T9's figures, and slack and mutants are open. T11 carries one fix for each
class that T9 missed.

Configuration setup (C4). The configuration engine registers each word at
the pins and decodes it in the next cycle, so the pins reach registers
through the handshake gate only. cfg_in_ready and cfg_out_valid fall for
one cycle after every word that moves. The top bench's single-request
check had relied on the old access timing and now waits for a running
sweep first.

Shift hold (C5). The route stage first runs a session of its own with the
shift constraints, which repairs hold before the functional repair at
global route. That session times on the placement estimate, which read
T9's worst shift path about 40 ps better than sign-off did. A plain 45 ps
margin on a scratch copy of T9's tree put 13,724 buffers on internal paths
as well and still ended at -30 ps, so the margin is a 2.5% wider derate on
clock paths, which port paths take in full and register pairs lose on
their common clock path. In T11 it took 1,523 endpoints with 3,079
buffers::

    shift_hold: before, setup 338.9 ps, hold -89.0 ps
    shift_hold: after, setup 338.9 ps, hold 15.0 ps

DRC. The clk_core trunk rule keeps double spacing at single width, since
the kit forbids M4 to M7 wires at an even multiple of the minimum width
and a wider wire breaks the via width rules.

Clock slew. A register that the tree builder joins to a net that also
drives tree buffers gets a leaf buffer of its own, halfway along its wire
(two registers in T11, u_power0.chip_enable among them).

Offsets. Once the tree is complete, each offset buffer moves to the tree
net within reach that makes up its error, over three rounds, and the round
with the smallest sum of errors is kept (739 to 361 ps over the 26 pins in
T11). The figures of T9 and T11 are compared below.

==================================  =============================  =============================
Item                                T9                             T11
==================================  =============================  =============================
Setup, func SS                      -38.6 ps (17 endpoints)        +5.8 ps
Hold, func SS / TT / FF             +9.9 / -2.0 / -10.6 ps         +28.4 / +16.8 / +3.5 ps
Hold, shift SS                      -61.6 ps (111 endpoints)       -20.0 ps (11 endpoints)
Hold, shift TT                      -61.2 ps                       -6.9 ps (3 endpoints)
Hold, shift FF                      -82.8 ps (output, 378 of 470)  -15.5 ps (1 endpoint)
Clock slew, TT                      67.6 ps (1 pin)                51.9 ps
DRC                                 4 (M4.W.3)                     0
Cell area                           6,703.7 um2                    6,886.4 um2
Static IR drop, VDD                 1.37%                          1.37%
Top mutants                         25 of 30                       25 of 30
==================================  =============================  =============================

The shift misses left are port paths into the rst_rx_n and scan_in pins of
partitions 0, 1 and 6 and one equalizer input at SS (11 endpoints), three of
them at TT, and one core scan input at FF. The
session before routing took them to +15 ps in its own timing, and the
flow's timing of the routed database still reads rst_rx0_n at -8.4 ps. The
rest of the gap to sign-off's -20.0 ps is the reference of the port
budgets, the register nearest the mean scan_clk arrival, which is not the
same register in the two sessions::

    flow:      reference g_engine[0].u_goertzel.offset[10]/CLK       853.0 ps
    sign-off:  reference g_engine[0].u_picker_front.entry[47]/CLK    841.5 ps
    rst_rx0_n to u_port0/rst_rx_n    arrival 950.6 ps, required 970.6 ps, slack -20.0 ps

make signoff, once the top's sign-off had ended, went on to rebuild the
partition's route stage for the first own check, because its stage hash
had been written before the checkout moved to 5ed048e, which changed a file
that the route stage lists (flow/shift_hold.tcl, which the partition does
not use). It was stopped, and the own checks were run by hand in the same
order with that hash file held as it was (make -o).

14 Run T11e
===========

T11e runs the eco stage of revision 66adf1e on T11's routed database, then
the finish stage and a whole sign-off run of the top, in a scratch build
with T11's partition and its sign-off report. The eco stage adds a session
with the shift constraints that moves each cell on a failing port path one
threshold flavour slower, on the extracted delays. Its own timing saw one
failing path, and the one LVT cell on it went to RVT::

    eco_shift: before, hold -8.4 ps
    eco_shift: round 0, 1 paths, 1 cells one flavour slower, hold 0.8 ps

Sign-off reads that path at -9.1 ps (T11: -20.0 ps), and the other ten SS
endpoints and the FF endpoint as in T11, because the session's reference
register for the port budgets is not sign-off's and it saw them as met.
The top ends in SIGNOFF FAIL with 26 checks passed. DRC and clocks pass.
Slack fails on shift hold (-10.7 ps at SS, worst scan_rx0_in[1] to
u_port0/scan_in[1], -3.6 ps at TT, -15.5 ps at FF), since revision 66adf1e
had dropped its pending row in expectation of the swaps. The record check
failed on T9's figures, and mutants are open on their tool row. Its own
checks were not all run: flat timing reads as T11 (-23.3 ps at SS, -15.5
ps at FF), and the targets check, the scan shift and reset simulations and
the hand-off were not run on it.

15 Not checked
==============

The delay buffers for early offsets (revision 1608078) were tried only on
T11's tree-stage database, not in a whole run. The shift hold figures of
the flow's own sessions differ from sign-off's by up to 12 ps, as section
13 shows; the next shift repair needs a margin for that or a session that
takes sign-off's reference register.

16 Shift port paths and the reference register
==============================================

The port budgets count from the register nearest the mean scan_clk
arrival, which the constraints name when they are read. The flow's
sessions read them on unloaded wires and named another register than
sign-off, which read every shift port path 11.5 ps worse (section 13). A
session that repairs port paths now runs its parasitics ahead of the
constraints: the placement estimate in the shift session before routing,
the extracted SPEF in the eco stage. On T11's routed database the eco
session then reads the worst port path as sign-off did::

    rst_rx0_n to u_port0/rst_rx_n, SS     flow before -8.4 ps, flow now -20.9 ps, sign-off -20.0 ps

These paths are ruled by the skew between the scan clock's branch into the
clk_core tree, where the reference register sits, and its branch into each
clk_rx tree. The estimates before detailed routing misjudge that skew.
Compared path by path on T11's databases, the global routes read the shift
port paths from 40 ps better to 21 ps worse than the extracted delays
(partition 6's scan inputs above 40 ps on the global routes, -10.3 ps
extracted), so hold buffers placed on the global routes would need a margin
of about 40 ps and would take functional slack from the configuration
inputs, which have 42 ps of setup. Port hold buffers therefore go in on the
routed database, in a new session of the eco stage (flow/eco_hold.tcl),
and only for what the threshold swaps leave under a small margin. They need
a detailed route of the whole top, which had not finished after 26 minutes
in T13 (section 17), so the margin was set to 3 ps after T13.

17 Run T13
==========

T13 is a make signoff from a clean checkout of revision 203ce98 with an
empty build folder. The partition came out identical to T11 (its views are
the same files). Ahead of it, T12 ran the tree stage of the same flow on
T11's placement and was stopped in its route stage to leave memory for
T13. The tree stage moved u_power0's offset buffer to a level-3 tree
buffer 134 um away, which the wider correction reach of 150 um allows
(estimate 75.9 ps to 22.8 ps off), and put 1 and 3 delay buffers ahead of
the write clocks of capture buffers 2 and 3. The route stage's shift
session, now on sign-off's reference, started 13.8 ps worse than T11's::

    shift_hold: before, setup 338.7 ps, hold -102.8 ps
    shift_hold: after, setup 338.7 ps, hold 15.0 ps

The eco stage showed three faults of its own, and T13 was stopped by hand
in it. The setup swaps took only the capturing register of each path,
since a path object's path method returns its last point alone, so after
45 registers moved to SLVT the worst path (engine 1, square_operand[17] to
square_partial[103], 14 RVT gates) stayed at -6.6 ps. A functional hold
miss of -2.0 ps at FF on u_power4's write enable, whose SRAM clock had
moved to a later tap, had no repair in the stage. And the port hold
session put buffers on two paths within its 8 ps margin, whose detailed
route ran over the whole top and was in its second pass, at 40%, after 26
minutes::

    eco: before, setup -10.0 ps, hold -2.0 ps
    eco: setup round 0, 45 paths, 45 cells to SLVT, 0 taken back for hold, setup -6.6 ps, hold -2.0 ps
    eco_shift: before, hold -3.9 ps
    eco_shift: round 0, 32 paths, 31 cells one flavour slower, hold -2.0 ps
    round 0  u_port0/rst_rx_n            5.9 ps  port_hold_0
    round 0  u_port0/scan_in[2]          7.6 ps  port_hold_1

18 Run T13e
===========

T13e runs the eco stage of revision 3f24084 on T13's routed database, then
the finish stage, a whole sign-off run of the top and the top's targets,
flat timing and scan shift checks, in a scratch build with T13's
partition. The eco stage was run six times on that database while its
faults were fixed, and the figures here are those of the last. Against
revision 203ce98 the stage now swaps every cell of each setup path within
the 15 ps margin, swaps the cells of each functional hold path under 3 ps
one flavour slower, taking a swap back where setup through the cell drops
below the margin, and in its shift session also moves the rx I/O registers
that launch a failing output path and swaps until every shift path has
3 ps. The shift output misses were at the last register of the rx chains
and at FEC output registers, whose gates after the register were all RVT
already::

    eco: before, setup -10.0 ps, hold -2.0 ps
    eco: setup round 0, 45 paths, 279 cells to SLVT, 0 taken back for hold, setup 15.0 ps, hold -2.0 ps
    eco: hold round 0, 1 paths, 2 cells one flavour slower, 0 taken back for setup, setup 15.0 ps, hold 5.3 ps
    eco_shift: before, hold -3.9 ps
    eco_shift: round 0, 49 paths, 98 cells one flavour slower, hold 3.1 ps
    eco_hold: 0 buffers, 0 port paths left under zero, hold 3.1 ps

No port path was under the 3 ps margin, so no buffer and no second
detailed route was needed.

The top's whole sign-off run ends in SIGNOFF FAIL with 26 checks passed.
Slack passes in both modes at all three corners, and DRC, LVS, clocks, IR
drop, gate-level simulation and the RTL check pass. Mutants are open on
their tool row. The levels and record checks failed because the
partition's sign-off (SIGNOFF PASS, 27 checks) ran beside the top's in
this scratch build instead of ahead of it: levels found no run of the
partition's GDS, and the top's power figure left out the partitions
(136.6 mW against T11's 272.6 mW). A second run of the levels, power, IR
and slack checks, with --record, followed the partition's and renewed
runs/signoff.csv. In it the levels check passed and the top's power,
with the partitions, came to 272.8 mW and its IR drop to 1.37% (VDD)::

    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared
    figures: power_mw=272.8 period_ns=0.941 setup_slack_ns=0.01504 hold_slack_ns=0.001238

The figures of T11 and T13e are compared below.

==================================  =============================  =============================
Item                                T11                            T13e
==================================  =============================  =============================
Setup, func                         +5.8 ps (SS)                   +15.0 ps (SS)
Hold, func                          +3.5 ps (FF)                   +5.3 ps (FF)
Hold, shift                         -20.0 ps (SS), -15.5 ps (FF)   +7.5 ps (SS), +1.2 ps (FF)
Flat timing, shift hold             -23.3 ps (SS), -15.5 ps (FF)   -3.5 ps (SS), +1.3 ps (FF)
clk_core insertion, skew            369.7 ps, 52.3 ps              369.1 ps, 47.2 ps
Offsets outside tolerance           4 of 26, up to 38.1 ps beyond  4 of 26, up to 9.0 ps beyond
Clock slew                          51.9 ps (TT)                   53.0 ps (TT)
Hold buffers, SLVT share            6.4%, 5.3%                     6.2%, 5.8%
DRC                                 0                              0
Cell area                           6,886.4 um2                    6,885.0 um2
Top mutants                         25 of 30                       25 of 30
==================================  =============================  =============================

The one flat miss is a path into a partition's scan input. The partition's
view gives each hold check with the clk_rx insertion inside the partition
(about 204 ps at SS) underated, while flat timing derates that insertion
like the top's own tree, so every path into the scan inputs reads about 11
ps worse flat than on the view (scan_rx0_in[2] +7.6 ps and -3.5 ps,
scan_rx1_in[2] +15.3 ps and +4.1 ps). A 10% derate on the partitions'
checks, or a pin uncertainty at their clock pins, reproduces that in the
flow's timing but also takes 10 to 18 ps from rst_rx0_n, which flat timing
reads better than the view, so the margin goes into the partition instead: its
flow constraints now repair the scan inputs with 15 ps more hold (revision
964919a). P10 built the partition on revision f1f94c7 with it, and its
whole sign-off run ends in SIGNOFF PASS (27 checks, setup +9.1 ps at SS,
hold +3.2 ps at FF). Its view's hold check on scan_in[2] fell from 99.8 ps
to 75.5 ps at SS, so the top's paths into the scan inputs gain some 24 ps
on the view and in flat timing alike. A top built on P10 is not yet in a
run.

19 Not checked
==============

T13e is not a clean-checkout run: its eco stage ran six times on T13's
routed database while the stage's faults were found, and the partition's
sign-off and the top's ran side by side. The hand-off, the reset
simulation and the probes were not run on T13e; the reset simulation and
the probes read the RTL, which has not changed since T11. The port hold
buffers of eco_hold.tcl have not yet been routed to completion in any run,
since T13e needed none.

20 Run T14
==========

T14 is a make signoff from a clean checkout of revision 227647b with an
empty build folder: every fix since 203ce98, and the first top built on
the partition of P10. The partition came out identical to P10 (its
database and its three views are the same files) and its whole sign-off
run ends in SIGNOFF PASS with 27 checks passed (setup +9.1 ps at SS, hold
+3.2 ps at FF, the record's 15 figures within bounds). The top ran
through its route stage in 5,048 s; the shift session of that stage ended
on the placement estimate as T13's did::

    shift_hold: before, setup 340.5 ps, hold -103.4 ps
    shift_hold: after, setup 340.5 ps, hold 15.0 ps

The eco stage met functional timing by threshold swaps, but the extracted
shift paths read 31 ps under zero where T13's read 3.9 ps. The two worst
are port paths from rst_rx2_n and rst_rx1_n into the reset synchronizers
g_port[2].u_reset_seen and g_port[1].u_reset_seen. Three rounds of swaps
left the worst at -31.1 ps, and the port hold session put in buffers for
the first time::

    eco: before, setup 1.5 ps, hold 5.9 ps
    eco: setup round 0, 16 paths, 227 cells to SLVT, 0 taken back for hold, setup 17.4 ps, hold 5.9 ps
    eco: after, 249 cells swapped, setup 17.4 ps, hold 5.9 ps
    eco_shift: before, hold -33.3 ps
    eco_shift: round 0, 20 paths, 80 cells one flavour slower, hold -31.1 ps
    eco_hold: round 0, 7 port paths under 3 ps, hold -19.8 ps
    eco_hold: round 3, 1 port paths under 3 ps, hold 3.1 ps
    eco_hold: 11 buffers, 0 port paths left under zero, hold 3.1 ps

The placement estimate read these two paths some 48 ps better than the
extracted delays, the widest such gap seen so far (section 16 gives the
40 ps of T11). The session's detailed route of the whole top then stopped
in its third pass on a pin that no change of the session touched::

    [ERROR DRT-1231] Pin g_port\[5\].u_rx_io.eq_sym\[28\]$_DFF_P_/D does not have access point

and make signoff stopped with it. Revisions dcfd0c4, d9d1d97 and 6a6a25e
run the session again after such a stop, up to four attempts, with the
wires of each named pin's net destroyed so that the router routes that net
afresh. The run was resumed in its own checkout, pulled to 6a6a25e. The
top's stages up to route were kept (make -o), since none of their inputs
changed after 227647b; the partition's eco, finish and abstract stages ran
again, since eco.tcl is one of their inputs, and came out identical. The
first resumption misread the escaped names that the router prints
(fixed in 6a6a25e), and a second one was lost when a make of an own check
started the eco stage again beside it and the two detailed routes ran out
of memory. The second attempt of the port hold session was then run by
hand with the committed script and the pin list of the first attempt's
log, which is what eco.tcl gives it.

That attempt's detailed route ended clean after 2,104 s (127 markers after
its first pass, 115 after its third, none after its fourth). The finish
stage, the top's whole sign-off run and the own checks followed by make
signoff's commands, and the partition's sign-off was run again beside
them, since its GDS had been written anew (with a new date in its header)
when its stages reran, and the top's levels check matches the GDS by its
hash. The partition's run again ends in SIGNOFF PASS with 27 checks.

The ECO route took the top's timing apart where its buffers went in. The
top's sign-off run fails on slack in three of its 42 items::

    fail setup/func/SS: -0.054584 ns (at least 0), u_cfg_engine.target[1]$_DFFE_PP_/QN to cfg_out_data[4]$_SDFFE_PN0P_/D; 32 of 15005 endpoints miss, by 0.8985 ns in all
    fail hold/shift/TT: -0.002544 ns (at least 0), rst_rx2_n to g_port[2].u_reset_seen.meta$_SDFF_PN1_/D; 1 of 14667 endpoints miss, by 0.002544 ns in all
    fail hold/shift/FF: -0.032281 ns (at least 0), rst_rx2_n to g_port[2].u_reset_seen.meta$_SDFF_PN1_/D; 7 of 14667 endpoints miss, by 0.05609 ns in all

and its clocks check fails on one item, the port skew of the configuration
output registers, whose clock moved the same way::

    fail port_skew/func/SS/clk_core: 0.048853 ns (at most 0.04705), cfg_out_data[25]$_SDFFE_PN0P_/CLK at 0.3972, mean 0.3484; 4 of 76 port registers over

The eco stage's own session read functional setup at +17.4 ps on the
routed database before the port hold buffers, and sign-off reads -54.6 ps
after their detailed route. The failing setup path launches from
u_cfg_engine, five of whose reply_word registers took a port hold buffer
each, and its launch clock reaches the register at 431.7 ps at SS, through
two tree stages of 73.5 and 76.7 ps (clkbuf_3_0_0 and the 36-sink
clkbuf_leaf_145), against a capture clock of 306 ps. The targets check
gives clk_core an insertion of 410.2 ps and a skew of 94.8 ps (T13e:
369.1 ps and 47.2 ps), and the finish stage's skew report names
u_cfg_engine.target[2] as the latest sink, at 433.7 ps. The detailed route
rips up and routes again the wires around the markers that the new cells
make, clock nets among them. That the clk_core wires around u_cfg_engine
came out longer is read from these arrivals; their wires before and after
the ECO route were not compared. The hold miss at FF is
on the path that the buffers were put in for: the session read it at
+3.1 ps on wires that it had not yet routed, and sign-off at -32.3 ps.

Of the own checks, scan shift (4 and 36 chains) and the reset simulation
pass at both levels, and the macro pin probes, the mutant proofs and the
hand-off (with its Liberty check and offset list) pass, each with its -bad
rule. The targets check fails on
clk_core (insertion 410.2 ps, skew 94.8 ps) and on one offset, u_state0's
clock at +31.3 ps against -20 (the other 25 pins lie inside their
tolerance, u_power4 and u_power5 and capture buffers 5 and 6 among them);
hold buffers are 8.0% of the top's cell area (10% allowed) and SLVT cells
5.3%. Flat timing fails in three runs::

    Run              Setup       Setup        Hold        Hold
                slack (ps)    TNS (ps)  slack (ps)    TNS (ps)
    func_SS          -54.6      -898.5        18.2         0.0
    func_FF          168.3         0.0         3.2         0.0
    shift_SS          92.6         0.0        -6.9       -10.7
    shift_FF         520.1         0.0       -32.5       -56.3

Two of these are sign-off's misses above. The third is the path of T13e's
flat miss, scan_rx0_in[2] into u_port0's first scan flop, now at -6.9 ps
(T13e: -3.5 ps), which sign-off reads as met on the partition's view. The
partition's 15 ps of extra hold at its scan inputs did not close it. The
likely reason, read from the figures and not traced cell by cell: the
view then asks the top for that much less hold, the top's shift session
repairs the port path to the view and no further, and the 11 ps by which
the view underrates the clk_rx insertion stay. The margin would then
belong in the top's repair of the paths into the partitions' scan inputs,
not in the partition.

Two fixes follow from this and are not yet in a run. The port paths from
the rst_rx inputs need their hold margin before routing, in the route
stage's shift session, where buffers cost no second detailed route, as the
partition's scan inputs got theirs (section 18); and an ECO route after
the clock tree must keep the clock wires, or the clock must be measured
again after it.

21 Not checked
==============

The top's sign-off run ends in SIGNOFF FAIL with 24 checks passed, DRC
and LVS among them (cell area 7,009 um2); slack, clocks, levels and record
fail and mutants are open on their tool row, with the same 25 of 30 and
the same note that the survivors were not tried. Levels and record failed
also because the partition's second sign-off run ended two minutes after
the top's had started: levels then found no run of the partition's GDS,
and the top's power (136.7 mW) left out the partitions, as in T13e. A run
of the levels check alone afterwards passes::

    PASS  levels       1 of 1 items passed, 9 s

T14's figures do not go into runs/signoff.csv, which keeps T13e's. The
clk_core wires around u_cfg_engine were not compared before and after the
ECO route, and the gap of 48 ps between the placement estimate and the
extracted delays on the rst_rx port paths has not been traced.

22 Run T15
==========

The hold margin that section 20 asks for on the rst_rx port paths before
routing, and the margin on the partitions' scan inputs that it places in
the top's repair, went into revision 38a8a02, in the route stage's shift
session, before any wire is routed. That session now lowers the minimum input delay of the reset ports
(rst_core_n and rst_rx0_n to rst_rx7_n) by 50 ps and that of the
partitions' scan inputs (scan_rx0_in to scan_rx7_in) by 20 ps, against
the reference register of the shift constraints, so that its hold repair
gives these port paths that much more margin than the rest.

The gap on the rst_rx port paths was traced on T14's databases: the shift
constraints at FF, without the session's extra clock derate, once on the
shift session's database with its placement estimate (every net at M5's
RC) and once on the routed database with the eco stage's extraction::

    Path                                        Estimate    Extracted
    rst_rx2_n to g_port[2].u_reset_seen.meta     +52.0 ps     -34.1 ps
    rst_rx1_n to g_port[1].u_reset_seen.meta     +56.2 ps     -20.5 ps
    rst_rx0_n to u_port0 (partition pin)         +63.5 ps     +16.2 ps
    rst_core_n to u_cfg_engine.reply_word[28]    +62.3 ps      -4.4 ps

On the worst path, 36.6 ps of the 86.1 ps lie in the data path: the
estimate gives the long net behind hold9627 22.8 fF and the extraction
12.2 fF, and wire1589's net 11.6 and 6.3 fF. The other 49.1 ps lie in the
capture clock, which reaches the synchronizer at 716.8 ps on the estimate
and 765.9 ps extracted, while the reference register's arrival (613.5 ps)
does not move. The session's extra clock derate and its 15 ps margin cover
some 48 ps of this, and the remainder, 38 ps plus the eco stage's 3 ps,
is what the 50 ps of revision 38a8a02 is for.

The scan inputs take 20 ps since flat timing read the path into partition
0's first scan flop 11 ps worse than the partition's view (section 18)
and T14 left it at -6.9 ps flat. On T14's clock tree database the
session with these margins puts in 6,176 hold buffers (450.2 um2), 58 more
than T14's 6,118.

T15 is a make signoff from a clean checkout of revision 38a8a02 with an
empty build folder, which took 3 h 43 min. The
partition came out identical to P10 once more (the same database and
views) and its sign-off run ends in SIGNOFF PASS with 27 checks. The top's
stages up to the clock tree came out identical to T14's (the same cts.odb),
and its route stage took 5,075 s::

    shift_hold: 1 ports rst_core_n with 50 ps more hold margin
    shift_hold: 8 ports rst_rx*_n with 50 ps more hold margin
    shift_hold: 32 ports scan_rx*_in* with 20 ps more hold margin
    shift_hold: before, setup 340.5 ps, hold -153.4 ps
    shift_hold: after, setup 340.5 ps, hold 15.0 ps
    shift_hold: 6176 hold buffers in the design, 450.2 um2

The eco stage then needed no port hold buffer, so it made no detailed
route, and took 323 s::

    eco: before, setup -1.4 ps, hold 7.8 ps
    eco: after, 201 cells swapped, setup 15.2 ps, hold 7.8 ps
    eco_shift: before, hold 0.4 ps
    eco_shift: round 0, 4 paths, 8 cells one flavour slower, hold 4.1 ps
    eco_hold: before, hold 4.1 ps
    eco_hold: 0 buffers, 0 port paths left under zero, hold 4.1 ps

The top's whole sign-off run ends in SIGNOFF FAIL with 26 checks passed;
DRC, LVS, IR drop (1.37%), levels, goals and record pass and mutants are
open on their tool row (25 of 30 again, with the same note that the
survivors were not tried). Shift hold now passes at every corner (+26.7 ps
SS, +18.0 ps TT, +3.1 ps FF), as does functional hold (+7.8 ps at FF).
Two checks fail, each on one item::

    fail setup/func/SS: -0.000267 ns (at least 0), cfg_in_data[13] to u_cfg_engine.word_data[13]$_DFFE_PP_/D; 1 of 15005 endpoints miss, by 0.000267 ns in all
    fail slew/func/TT: 64.278 ps (at most 60), g_port[6].u_agent.acc_wdata[4]$_DFFE_PP_/CLK; 11 of 6609 pins over

The setup miss is a port path, and the eco stage had read it at +26.3 ps.
The port budgets name the register nearest the mean clock arrival when the
constraints are read, and the eco stage read them before it extracted the
routed database: on the placement estimate they named a register whose
clock arrives 26.6 ps earlier at SS (843.3 ps against 869.9 ps, read in
two sessions on T15's final database with sign-off's parasitics, the
constraints read before and after them). Every functional input path of
the top was read that much better there, so the stage's 15 ps setup margin
did not cover this one. The shift sessions of the eco stage already read
the extraction first. Revision d2908b6 makes the functional session do the
same (section 23).

The slew miss is one clk_core leaf, clkbuf_leaf_114 (BUFx12 SLVT at
318.8, 154.2 um), which drives 36 sinks: 25 within 10 um of it in
g_engine[1].u_goertzel and the agents of ports 6 and 7, and 11 of
g_port[6].u_agent's acc_wdata registers 19 to 25 um away, so the leaf
spans 35 um against the tree's cluster diameter of 24 um. The leaf is the
same in T14 (the same cts.odb), where the worst clock slew at TT was
50.5 ps. Sign-off's extraction gives its net 19.5 fF of wire in T15
against 11.0 fF in T14, so it is the route of this one net that differs;
the route itself was not looked at. The leaf is not alone in its span: on
T15's tree database 50 of the 170 clk_core leaves have sinks that spread
over more than 28 um (width plus height), up to 62.9 um (clkbuf_leaf_102,
20 sinks), so the builder's cluster diameter does not bound a leaf.

A bound of the project's own was tried at the clock tree stage, on T15's
placement in a scratch build: after the tree, each leaf whose registers
spread over more than 28 um was split at the widest gap between them,
and the part farther from its buffer got a leaf buffer of its own at its
centroid, driven from the same net. It split 57 leaves, and the stage's
report read clk_core at 408.7 ps of insertion and 80.1 ps of skew at SS,
against 383.4 and 56.2 ps without it (setup -0.5 ps against +1.0 ps), since
each new buffer hangs a long wire on its parent net. It was not committed.
A second try in the same scratch build put a BUFx16f in place of the
BUFx12 at each of the 50 wide leaves: the stage read 384.2 ps and 59.4 ps
(setup +0.5 ps), and the placement estimate at TT gave acc_wdata[4]'s
clock pin 29.7 ps of slew against 33.2 ps on T15's tree. That estimate
reads the pin at half of its extracted 64.3 ps, so the some 10% gained
there does not show that the routed pin would meet 60 ps, and this was
not committed either. A split that keeps the parent nets' loads, or a
bound on the routed wire of each leaf, are the next candidates.

Of the own checks, scan shift (4 and 36 chains) and the reset simulation
pass at both levels, and the macro pin probes, the mutant proofs and the
hand-off (with its Liberty check and offset list) pass, each with its -bad
rule. Flat timing fails only on the port path
that sign-off fails::

    Run              Setup       Setup        Hold        Hold
                slack (ps)    TNS (ps)  slack (ps)    TNS (ps)
    func_SS           -0.6        -0.6        18.2         0.0
    func_FF          167.8         0.0         3.2         0.0
    shift_SS          99.3         0.0        18.2         0.0
    shift_FF         487.4         0.0         2.9         0.0

so the scan input margin closed the flat shift miss of T13e and T14
(-3.5 and -6.9 ps at SS, now +18.2 ps). The targets check passes hold
buffers (7.4% of the cell area) and SLVT cells (5.5%), and fails on
clk_core and on three offsets::

    clk_core insertion (5827 sinks)          403.5 ps     296.2 ps           350 ps  FAIL
    clk_core skew                             90.7 ps      80.9 ps            80 ps  FAIL
    offset u_state0.u_macro/clk               17.6 ps      19.8 ps      -45 to 5 ps  FAIL
    offset u_capbuf2.u_macro/rclk             -6.8 ps      -3.4 ps    -60 to -10 ps  FAIL
    offset u_capbuf4.u_macro/rclk             -9.0 ps      -4.1 ps    -60 to -10 ps  FAIL

T15 had no ECO route, yet its clk_core figures are within 7 ps of T14's
(410.2 and 94.8 ps), and the latest sink is again in u_cfg_engine
(target[2], 427.8 ps at SS in the finish stage's skew report). Section 20
put T14's clock figures down to its ECO route; T15 shows that they come
from the tree of T14 and T15 as routed. The clock tree stage read that tree
at 383.4 ps of insertion and 56.2 ps of skew at SS (T13: 376.2 and 45.3
ps), and routing added 20 ps of insertion and 35 ps of skew to it, where
T13e's routing left T13's within 7 ps. The two tree stages that feed
u_cfg_engine were not traced further.

23 Run T15e
===========

T15e is the eco stage of revision d2908b6 on T15's routed top, in a copy
of T15's build folder: the functional session of the eco stage extracts
the routed database before it reads the constraints. The partition's
stages were kept (make -o), since its GDS and sign-off record must stay
those of T15, and so were the top's stages up to route, whose inputs did
not change. The session took 266 s and chose 252 swaps, where T15's chose
201::

    eco: before, setup -1.4 ps, hold 7.8 ps
    eco: setup round 0, 22 paths, 222 cells to SLVT, 0 taken back for hold, setup 15.2 ps, hold 7.8 ps
    eco: after, 252 cells swapped, setup 15.2 ps, hold 7.8 ps
    eco_hold: 0 buffers, 0 port paths left under zero, hold 4.1 ps

The finish stage and the top's whole sign-off run followed (make's own
commands, in T15e's checkout). Sign-off now reads the stage's setup within
0.1 ps, and its run ends in SIGNOFF FAIL with 27 checks passed; slack
passes all 42 items (functional setup +15.2 ps at SS, functional hold +7.8
ps at FF, shift hold +26.7 ps at SS and +3.1 ps at FF), and only the clock
slew of clkbuf_leaf_114 fails, as in T15, since no wire changed::

    fail slew/func/TT: 64.278 ps (at most 60), g_port[6].u_agent.acc_wdata[4]$_DFFE_PP_/CLK; 11 of 6609 pins over

Flat timing passes in all four runs::

    Run              Setup       Setup        Hold        Hold
                slack (ps)    TNS (ps)  slack (ps)    TNS (ps)
    func_SS            9.1         0.0        18.2         0.0
    func_FF          167.2         0.0         3.2         0.0
    shift_SS          99.3         0.0        18.2         0.0
    shift_FF         487.4         0.0         2.8         0.0

and the targets check gives T15's clock figures again (SLVT cells 5.6%,
hold buffers 7.4%). The slew miss is now listed in signoff/pending; the
row was written after the run, which therefore still reads FAIL. The
other own checks were not run on T15e, since only threshold flavours
changed.

24 Not checked
==============

T15e is not a clean-checkout run: its eco stage ran on T15's routed
database at a later revision, and the partition's eco stage was not rerun
with that revision; on the partition the change moves its port budgets'
reference register the same way and may change its swaps, which only a
new run will show. The route of clkbuf_leaf_114's net in T15 and T14 was
not compared, and the two clk_core tree stages above u_cfg_engine were not
traced.
runs/signoff.csv keeps T13e's figures; the record checks of T15 and T15e
passed against them.
