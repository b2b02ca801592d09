==============================================================================
Runs P17, T22, T23, T24, E4 and T25: release 1.8, the single request mend
==============================================================================

The revisions of this record mend one fault of the sweep control, and the
top is laid out anew.
Release 1.7 gave two sweeps where the greylock-nbic Interface
Specification, sections 5 and 9, asks for one: a single request written in
the cycle before a sweep starts survived that start. The mend changes one
flop of nbic_sweep_ctrl, so the top was placed and routed again (T22, with
its partition P17) rather than fixed on the spare cells. T22's eco stage
broke a clock tree net, and T23's sign-off found two misses that the eco
stage then took too. T23 and T24 are make signoff runs in T22's folder,
each of which rebuilt the top's eco stage and everything after it.

1 The fault and its test
========================

nbic_core_regs registers the single request, so it reaches nbic_sweep_ctrl
a cycle after its write executes, while run and the latched registers take
the written value on the edge that ends the write's cycle. In
nbic_sweep_ctrl the set of single_pending by the request had priority over
its clear by the sweep start. A request written in the cycle before a start
therefore arrived in the start cycle and survived it, and gave a second
sweep. SWEEP_CTRL = 3 (run = 1 and single = 1 in one write) always hit this,
since run starts the sweep in the cycle after the write. The clear by the
sweep start now has priority: a request that arrives in the start cycle is
taken by that start, and one written in the start cycle arrives a cycle
later and is kept. No other registered request meets the event that
consumes it in this way (every port-side strobe and load_pending's grid
write are combinational).

The top bench's new test single_start writes SWEEP_CTRL = 3 with the core
idle, writes run = 0 inside the sweep that follows and requires the sweep
count to rise by exactly 1. Sign-off runs it at the end of the config run
(the bench has the twelve runs that sign-off allows). On release 1.7's RTL
(revision 53db387) the config run fails:

::

    fail run/test=config: BENCH FAIL SWEEP_STATUS 00010001 after run = 0 in the sweep that SWEEP_CTRL = 3 started, expected 00010000 (test config, core cycle 77181, 72627.8 ns)

On the mended RTL (revision afd4b5e) the bench check passes 24 of 24 items.

2 The start cycle, probed
=========================

A scratch copy of the top bench (not committed) let a single request wait
behind a load phase, so that the sweep starts in the cycle s in which the
load ends (s = 17959 on both revisions), and wrote SWEEP_CTRL = 2 once more
so that it executed in a chosen cycle near s, measured on the core
register block's execute. The sweeps that followed are listed below.

=================  ============  ============  ========
Write executes in  53db387       afd4b5e       Expected
=================  ============  ============  ========
s-8 to s-2         1 sweep       1 sweep       1
s-1                2 sweeps      1 sweep       1
s to s+4           2 sweeps      2 sweeps      2
=================  ============  ============  ========

A PORT_ENABLE write (port 0 off) executing in s-3 to s-1 reached the sweep
that starts in s, and one in s to s+2 the next sweep, on both revisions.

3 T22: the layout of the mended RTL
===================================

T22 is a make of both levels' layout from a clean clone of revision
afd4b5e with an empty build folder, with the top's stages at 12 threads
(THREADS_nbic_top 12, 8 before). P17, its partition, gives the figures of
P16 (section 5). The top synthesizes to 41,156 cells (T21: 41,108), so its
placement is new. From 02:10 to 02:40, during the top's tree and route
stages, a make -n of the signoff rule ran sign-off checks of the main
checkout beside it (a rule whose recipe calls make runs under -n too), so
those stage times are longer than the machine gives alone. Its stages read:

=========  ===========  ===========  ==========  ==========  =======
Stage      Setup, SS    Hold, FF     Cells       Time (s)    Note
=========  ===========  ===========  ==========  ==========  =======
place      -2.5 ps      n/a          43,189      829
cts        -0.5 ps      +13.1 ps     46,940      442
route      -11.9 ps     +7.7 ps      51,389      3,701       0 overflow, 0 DRC
eco        +17.2 ps     +5.1 ps      n/a         1,644       before its route
finish     -10.8 ps     -34.2 ps     n/a         129
=========  ===========  ===========  ==========  ==========  =======

The route stage placed 1,106 spares in 79 clusters (118.6 um2, farthest
cell 29.2 um from a cluster). The eco stage's swaps closed setup and hold
on the extracted wires, but its finished layout failed both. Its three leaf
splits (clkbuf_leaf_14, 65 and 67, whose worst register clock pins read
58.2, 60.5 and 58.1 ps of slew at SS, over the 58 ps setting) hang a new
leaf buffer on the tree net above each leaf and reroute that net whole.
clknet_4_15_0 came back with 28.5 fF of wire against 21.4 fF, and its wire
to clkbuf_leaf_73 took 55.6 ps at FF with 166.7 ps of slew at the pin:

::

    11   49.8   12.0   15.0  188.1 ^ clkbuf_4_15_0_clock_trunk_clk_core_1_out/Y (BUFx16f_ASAP7_75t_SL)
               166.7   55.6  243.7 ^ clkbuf_leaf_73_clock_trunk_clk_core_1_out/A (BUFx12_ASAP7_75t_SL)
    37   29.0   26.8   30.2  273.9 ^ clkbuf_leaf_73_clock_trunk_clk_core_1_out/Y (BUFx12_ASAP7_75t_SL)
                             -34.2   slack (VIOLATED)

The registers of clkbuf_leaf_73 are clocked 92 ps after their neighbours
on clkbuf_leaf_72 (g_engine[1].u_goertzel.square_sum[65] to
coupling_partial[5], hold -34.2 ps at FF). Sign-off limits clock slew to
60 ps at TT, and those leaves were within it: a register's clock slew at
SS reads about a tenth above TT's (run T15's clkbuf_leaf_114: 70.7 ps at
SS, 64.3 ps at TT). The eco stage now splits a leaf only above 66 ps at
SS, where it would miss 60 ps at TT, and leaves the rest to sign-off's
clocks check. The route stage still splits at global route above 62 ps of
the estimate. The settings comment on clock_leaf_slew_ps still says that
the eco stage splits above 58 ps. It is left for the next layout run,
since an edit of the settings reruns every stage of the top.

4 T23: the eco stage without those splits
=========================================

T23 is make signoff at revision 8a31d07 in T22's folder. Its stages through
the route were T22's, up to date by their inputs. The partition's eco stage
input (flow/eco.tcl) changed too, and it was rerun in a scratch folder with
the new script: its eco.odb was T22's byte for byte (the partition splits
no leaf), so the folder's eco.hash was dated before it, and the partition
kept its database and views. The top's eco stage then split no leaf, and
its finish stage read setup +17.2 ps at SS and hold +5.1 ps at FF.

The top's sign-off run was stopped after 18 of its checks had ended, with
two failures:

::

    FAIL  electrical   7 of 13 items passed, 304 s
            fail slew/func/FF: 19 pins over; worst _51936_/A2 0.3451 ns (at most 0.32), _51944_/A2 0.3448 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 320 s
            fail output_hold/shift/FF: -0.003103 ns (at least 0), fec3_sym[1]$_DFF_P_/QN to fec3_sym[1]; 15 of 470 endpoints miss, by 0.02536 ns in all

Clocks (34 of 34), equivalence, LVS, bench, gate-level simulation and the
rest that had ended passed. The slew misses are the loads of net2345,
which place2377 (BUFx6f at SLVT) drives to 59 AOI21 inputs; the route
stage's repair at global route saw no violator there, and the eco stage's
report listed them on the extracted wires, but its swaps go no faster than
SLVT. The hold misses are shift-mode paths from the clk_rx3 output
registers to their fec3_sym pins. The eco stage's branch balance clocks
those registers 30 ps earlier (307.1 to 277.5 ps at SS, the partition's
reference), 60 ps before the scan clock's mean arrival that the output
budget is taken from, and every cell of the paths was already RVT:

::

    538.1 ^ fec3_sym[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    573.0 v fec3_sym[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    582.0 ^ _40855_/Y (INVx1_ASAP7_75t_R)
    603.0 ^ output6026/Y (BUFx4_ASAP7_75t_R)
    606.7   data required time (scan clock's mean arrival plus 8 ps uncertainty)
     -3.1   slack (VIOLATED)

The functional setup of the same outputs has 283 ps at SS. The eco stage's
hold session now also buffers a shift path to an output port under its
3 ps margin, at the input of the buffer that drives the port, and it sizes
up a buffer that drives a slew violator of the eco stage's report by one
step (BUFx6f to BUFx12f), legalized and rerouted with the hold buffers.

5 T24: the layout of revision 38120b1
=====================================

T24 is make signoff at revision 38120b1 in the same folder, started at
04:20. As in T23, the partition's eco stage was rerun in a scratch folder
with the new scripts and gave T22's eco.odb byte for byte, so its eco.hash
was dated before it, and only the top's eco stage and the stages after it
ran (eco 1,768 s, finish 138 s). The hold session resized two buffers and
put in 20 hold buffers:

::

    eco_hold: place2377 BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL for _51936_/A2
    eco_hold: place4720 BUFx2_ASAP7_75t_SL to BUFx4_ASAP7_75t_SL for _52339_/A2
    eco_hold: round 0, 18 port paths under 3 ps, hold -11.4 ps
    eco_hold: round 1, 1 port paths under 3 ps, hold -0.2 ps
    eco_hold: round 2, 1 port paths under 3 ps, hold 3.2 ps
    eco_hold: 20 buffers, 0 port paths left under zero, hold 3.2 ps

Seventeen of them stand in front of the fec3_sym output buffers, and three
in a chain on g_port[6].u_agent.rdata[15]'s scan input, as in T22 and
T23. P17, the partition, ends in "SIGNOFF PASS nbic_port: 27 passed" with
P16's figures (setup +7.7 ps at SS, hold +4.1 ps at FF, IR drop 0.273%,
cell area 3,620.7 um2). The top's figures against T21's are listed below.
The timing is sign-off's, from its timing reports, and the targets are
make targets'.

=============================  ============  ============
Figure                         T21           T24
=============================  ============  ============
setup, func, SS                +18.1 ps      +17.2 ps
hold, func, SS                 +27.2 ps      +26.3 ps
hold, func, TT                 +16.8 ps      +13.5 ps
hold, func, FF                 +3.7 ps       +5.1 ps
hold, shift, SS                +14.1 ps      +11.4 ps
hold, shift, TT                +16.8 ps      +13.5 ps
hold, shift, FF                +0.7 ps       +1.3 ps
clk_core insertion, SS         335.7 ps      329.6 ps
clk_core skew, SS              56.2 ps       50.2 ps
offsets within schedule        26 of 26      26 of 26
SLVT share (targets)           5.8%          5.3%
hold buffer area (targets)     6.2%          6.4%
flat timing, func SS setup     +7.7 ps       +7.7 ps
flat timing, shift FF hold     +0.6 ps       +1.5 ps
=============================  ============  ============

The worst shift hold at FF is fec3_sym[11]'s output path, +1.3 ps.

The route stage placed 1,106 spares in 79 clusters (118.6 um2, farthest
cell 29.2 um from a cluster), pictured in magenta in runs/nbic_top_final.png
over T24's finished top. The own checks were run by hand on T24's folder
as soon as its finish stage had ended, beside its sign-off runs, so that
their verdicts were known before the make signoff reached them: scan
shift, reset-x, targets (all 26 offsets within their windows), flat timing
(func SS setup +7.7 ps, shift FF hold +1.5 ps), probes, mutant proofs,
hand-off (Liberty check within 0.50 ps) and rehearsal-bench-bad each pass
with its -bad rule. The top's sign-off run ended at 05:50:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail nbic_port: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       13 of 16 items passed, 0 s
            fail excepted_endpoints: 2487, recorded as 2488 (within 0.02)
            fail power_mw: 136.73, recorded as 272.83 (within 5.46)
            fail wire_length_um: 5.8772e+05, recorded as 5.5235e+05 (within 1.1e+04)
    SIGNOFF FAIL nbic_top (not signed off): 26 passed; failed: levels, record; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Every other check passed: slack (42 of 42), electrical (13 of 13), clocks
(34 of 34), DRC, LVS, equivalence, IR drop, gate-level simulation, bench
and routing among them. Mutants is open on its tool row (25 of 30, the
survivors of T21). The levels failure and the power figure come from the
make rule, not the layout. Revision 4def3b5 had made the partition's
sign-off run beside the top's, to save time, and the top's levels and
power checks read the partition's finished run, whose folder the
partition's own run had emptied when it started. 136.73 mW is the top
without its eight partitions (8 x 17.03 mW, P17's power, makes 272.97 mW).
make signoff signs off the partition before the top again (revision
f0745f7). A run of the top's levels, bench, power and record checks alone
on T24's folder, after the partition's run had ended, with an output
folder of its own, confirms it:

::

    PASS  bench        24 of 24 items passed, 72 s
    PASS  power        11 of 11 items passed, 429 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       3 of 3 items passed, 0 s

The power is then 272.95 mW (T21: 272.83 mW). The other two record items are the new layout's: its wire is
6.4% longer than T21's and one endpoint fewer is excepted, so
runs/signoff.csv needs renewing with --record from T24's build before the
record check can pass, as for every new layout.

The make signoff was stopped at 05:58, during the rehearsal's route and
the own checks that it ran beside it, since neither could end before the
session's stop.

6 The record renewed, and the mutants check again
=================================================

runs/signoff.csv was renewed from T24's build before the next make
signoff, since the record check compares a sign-off run's figures with
that file. A run of the top's checks that give the recorded
figures (size, placement, routing, power, slack, bench, constrained,
exceptions and levels) with --record, on T24's folder at revision aef4634
and with an output folder of its own, passed every one of them in 10
minutes and wrote the top's 14 figures (revision 0747fac):

::

    figures: bench_sweep_cycles=1.3109e+06 synth_cells=41156 die_area_um2=1.252e+05 core_area_um2=1.2364e+05 cell_area_um2=6972.3 wire_length_um=5.8772e+05 power_mw=272.95 period_ns=0.941 setup_slack_ns=0.017165 hold_slack_ns=0.001273 timed_endpoints=30951 exceptions=14 excepted_endpoints=2487 max_delays_ns=0.941

The rehearsal's figures were recorded the same way once E4 had ended
(section 7). The partition's rows stay, since P17 gave P16's figures.

Beside the first of those runs, the mutants check of the top ran alone on
the same folder (signoff 1.6d, 607 s), to try its tool row again. It gave
T21's result: 25 of 30 caught, the same five survivors, and the same note,
"survivors were not tried for differences that no output uses: the design
is too large". The row stays open, and it names this run.

7 E4: the rehearsal on T24
==========================

The rehearsal that T24's make signoff had started was stopped in its
route stage; its partial eco.odb was deleted, so that make ran the
rehearsal from T24's final database again, at revision aef4634 in the same
folder, alone on the machine (12 threads). It took 1,474 s (its detailed
route 1,321 s; E3: 2,520 s in all) and the finish stage 115 s. Yosys
mapped the fix onto 15 spare gates, and the script took them and one spare
flop from four clusters (spare_24, 32, 33 and 35) beside the configuration
registers:

::

    rehearsal: 16 spares taken, 33 nets rerouted
    rehearsal: 292 scan enable nets rerouted
    rehearsal: detailed route 1321 s
    rehearsal: SS max slack 265.9 ps at u_cfg_engine.reply_word[16]$_SDFFE_PN0P_/D
    rehearsal: FF min slack 19.3 ps at spare_32_SDFHx1_L_0/D
    rehearsal: design SS max slack 17.2 ps at g_engine[0].u_goertzel.coupling_partial[10]$_DFFE_PP_/D
    rehearsal: design FF min slack 5.2 ps at u_sweep_ctrl.cycle_count[23]$_SDFFE_PP0P_/SI

The fix's own paths meet setup with 265.9 ps at SS and hold with 19.3 ps
at FF (E3: 338.5 and 22.3 ps). The address bit read with the least slack,
address_n[4], had 51.4 ps of setup slack at SS in the released layout. A
run of the rehearsal's recorded checks with --record on E4 (revision
117bc1f) passed all nine and wrote its figures (revision 8a9cc0e):
setup +17.2 ps at SS, hold +1.2 ps, wire length 588,243 um, power
272.95 mW. Its whole sign-off runs in T25 (section 8).

8 T25: make signoff of revision 8a9cc0e, release 1.8
=====================================================

T25 is make signoff at revision 8a9cc0e (runs/signoff.csv renewed, section
6) in T24's folder, with E4's rehearsal in it, from 15:20:43 to 16:45:45
(1 h 25 min), alone on the machine, with exit status 0. No layout stage
ran: make found every stage up to date, the partition's eco stage by the
hash list dated by hand after its scratch rerun (sections 4 and 5) and
every other stage by the content of its inputs, so the run is the sign-off
of T24's layout and E4's. The four flat timing
reports were up to date too, from the own checks run by hand on T24's
folder (section 5), with the same netlists and parasitics; the flat
timing check read them again. The lock check was N/A, since the build
folder's checkout has no specification lock beside it. The verdicts:

::

    SIGNOFF PASS nbic_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbic_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN nbic_top_eco (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults
    MAKE_SIGNOFF_RC=0 16:45:45

The top's sign-off took 37 minutes (DRC 2,204 s, mutants 1,852 s) and
gave T24's figures to the last digit: setup +17.2 ps at SS; functional
hold +26.3, +13.5 and +5.1 ps, and shift hold +11.4, +13.5 and +1.3 ps,
at SS, TT and FF; worst clock pin slew 54.2 ps at TT (T21: 51.0 ps); IR
drop 1.37%; power 272.95 mW; record 16 of 16 items. The rehearsal's
sign-off passed frozen (12 of 12), equivalence against the patched RTL,
slack (setup +17.2 ps at SS, shift hold +1.2 ps at FF), DRC, LVS and
gate-level simulation, and make rehearsal-targets passed (clk_core 330.2
ps and 50.5 ps of skew at SS, 5,828 sinks, all 26 offsets).

The own checks all passed with their -bad rules: scan shift (4 and 36
chains), reset-x at both levels, targets at both levels (clk_core 329.6
ps and 50.2 ps at SS; clk_rx 285.4 to 310.3 ps and 29.0 to 38.2 ps; all
26 offsets within their windows; SLVT 10.7% and 5.3%; hold buffers 0.5%
and 6.4%; channels 7.0 um), flat timing (func setup +7.7 ps at SS, func
hold +4.0 ps and shift hold +1.5 ps at FF), probes, mutant proofs,
hand-off (Liberty check within 0.50 ps) and rehearsal-bench-bad. The
release tables were generated from T25's build (make release-tables, and
release-tables-bad rejected both its bad inputs).

The release bars on T25's build (signoff run signoff/nbic_top.toml
--release, with an output folder of its own, from 16:56 to 17:39) passed
every check but mutants, which the bars do not let stay open:

::

    SIGNOFF FAIL nbic_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

9 Open
======

- Mutants: the top's and the rehearsal's sign-off runs stay open on their
  tool rows (25 of 30, the survivors of T21).
- Release 1.8 has no make signoff from an empty build folder: T22 built
  the stages through the route from one, and T24 the eco and finish
  stages in the same folder.
- The settings comment on clock_leaf_slew_ps still says that the eco stage
  splits a leaf above 58 ps. It changes with the next layout run, since an
  edit of the settings reruns every stage of the top.
