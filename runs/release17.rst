============================================================
Runs P15, T20, E2, T21x, T21 and E3: release 1.7 with spares
============================================================

Run T20 was to be release 1.7, the first build with spare cells at both
levels, released if it was no worse than T18. It is a make signoff in a
clean clone with an empty build folder. It started
at revision 10554b9, and the clone was brought forward to revision 554da48
while it ran, each time before any stage had read a changed file: the
rehearsal scripts (at 01:41, during the partition's placement, and at
04:37, during the top's sign-off run), runs/signoff.csv (at 02:53, during
the top's route) and signoff/pending's rehearsal row (at 04:47). The flow
of both levels is that of 10554b9. The rehearsal was redone by hand at
revision 7fb45d3 (section 4), whose later commits change only
runs/signoff.csv and signoff/pending. P15 is the partition of that run and E2
its metal-fix rehearsal. E2g and E2x are scratch runs of the rehearsal's
new scripts on T19x (record "Runs P14x, T19x and E1x: spare cells and the
metal-fix rehearsal").

1 The partition
===============

P15's final database is P14x's byte for byte, and its sign-off run ends
in "SIGNOFF PASS nbic_port: 27 passed". The lock check had nothing to
compare with in the clone, so it was not applicable, which is the one
check fewer than in P14x.

2 The top
=========

The partition's spares change its views a little (area 3,621.0 against
3,609.0 um2, timing arcs about 1 ps faster, some pin capacitances), so the
top's timing-driven placement no longer repeats T18's: 37,822 of its
61,993 cells sit elsewhere in T20's place.odb. Within T20 the spares move
nothing. From T20's groute.odb to its final database no cell moves, 103
change threshold in place at the eco stage, and 1,120 spares are added:

::

    spares: 80 clusters, 1120 cells, 120.1 um2, farthest cell 31.6 um from a cluster

T20's sign-off run ends in "SIGNOFF OPEN nbic_top (not signed off): 28
passed; open: mutants", as T18's did. Its figures against T18's are listed
below. The sign-off figures are from build/signoff/nbic_top/report.json,
the targets from make targets.

=============================  ============  ============
Figure                         T18           T20
=============================  ============  ============
checks passed                  28            28
setup, func, SS                +17.4 ps      +16.3 ps
hold, func, SS                 +24.8 ps      +24.0 ps
hold, func, TT                 +15.3 ps      +14.7 ps
hold, func, FF                 +3.9 ps       +4.3 ps
hold, shift, SS                +23.4 ps      +6.9 ps
hold, shift, TT                +15.3 ps      +9.9 ps
hold, shift, FF                +3.9 ps       +4.3 ps
clock pin slew, TT             48.9 ps       48.9 ps
IR drop                        1.3727%       1.3729%
power                          272.82 mW     272.83 mW
cell area                      6,903.9 um2   7,000.5 um2
placed cells                   50,395        51,114
wire length                    552,170 um    554,302 um
DRC violations                 0             0
hold buffer area (targets)     6.7%          6.2%
clk_core insertion, SS         340.2 ps      337.0 ps
clk_core skew, SS              61.0 ps       62.3 ps
offsets within schedule        26 of 26      24 of 26
=============================  ============  ============

The partition's figures moved as follows: setup +7.7 ps against +9.1 ps,
hold at FF +4.1 ps against +3.2 ps, clock pin slew 29.5 ps against 27.4
ps and IR drop 0.273% against 0.270%, with 112 spares, 12.0 um2.

Every sign-off check that T18 passed, T20 passes, and shift hold at SS
and TT, which moved furthest (by 16.5 ps and 5.4 ps), stays met. The
shift mode's worst hold is still at FF, where T20 is 0.4 ps better.
runs/signoff.csv held T19x's figures for the top, renewed with --record
since the spares raised the cell area by 2.0%, and T20's record check
passes against them.

But make targets fails on two of the 26 scheduled offsets, which T18 met:

::

    offset u_capbuf1.u_macro/rclk              8.0 ps      -2.1 ps    -60 to -10 ps  FAIL
    offset u_capbuf4.u_macro/wclk            -79.7 ps     -48.7 ps    -75 to -25 ps  FAIL
    check_targets: nbic_top, 2 failures

The read clock of capture buffer 1 is driven by clock_offset_16. On T20's
placement the tree stage's last pass read that buffer 23.7 ps off its
offset on the same tree net where the pass before had read it 1.7 ps off,
and it put two delay buffers in front of it:

::

    offsets: clock_offset_16  u_capbuf1.u_macro/rclk     on clknet_3_3_0_clock_trunk_clk_core_1_out        -1.7 ps off
    offsets: clock_offset_16  u_capbuf1.u_macro/rclk     on clknet_3_3_0_clock_trunk_clk_core_1_out        23.7 ps off
    offsets: clock_offset_16 on u_capbuf1.u_macro/rclk 30.2 ps early, 2 delay buffers

The route stage's correction leaves a buffer behind delay buffers where it
is, so the pin ends 43 ps later than its offset of -35 ps. In T18 the last
pass read -3.8 ps and added none. The write clock of capture buffer 4
hangs by clock_offset_22 on the clk_rx4 branch, as in T18, and lands 18.2
ps earlier than T18's (-61.5 ps), 4.7 ps outside its window. Neither is
fixed here. The miss stands in signoff/pending as offsets, and release 1.6
stays the release.

3 The rehearsal's slack
=======================

E1x had missed setup by 6.1 ps at SS because its cone read
request_address[7]'s own QN, whose only loads lay within 3 um, through a
spare NAND2 42 um away in cluster 32. The gates had been placed nearest
the middle of all the cone's registers. Two changes followed, and E2g ran
them on T19x up to the global route:

- Each register is read through the copy of its value with the most
  setup slack at SS: its QN net or the output of a buffer that the QN
  drives (a placement or hold buffer). The script lists the candidates
  in rehearsal_taps.txt.
- The spare flop is placed nearest the registers that set it and the gate
  that reads it, and then each gate, in order from the inputs, takes the
  free spare nearest the cells that drive it and the fixed cell that it
  feeds.

On T19x, request_address[7] is then read through its hold buffer's copy,
with 693.2 ps of slack against its QN's 36.7 ps, and the least slack of
any copy read is request_address[3]'s QN, 72.2 ps, which has no better
copy. E2x routed the result on T19x in 2,869 s:

::

    rehearsal: SS max slack 321.1 ps at u_cfg_engine.reply_word[16]$_SDFFE_PN0P_/D
    rehearsal: FF min slack 26.0 ps at spare_33_SDFHx1_L_0/D
    rehearsal: design SS max slack 15.3 ps at g_engine[1].u_goertzel.difference[30]$_DFFE_PP_/D
    rehearsal: design FF min slack 4.2 ps at g_engine[0].u_picker_front.pending[72]$_DFFE_PP_/SI

The design's worst setup and hold are T19x's own. The route stage stopped
once after the route, at the new design-wide report, whose path search
returned one path per group; the script now takes the worst of them, and
the two design lines above came from the same commands on E2x's routed
database. E2x's whole sign-off run (output in a scratch folder that links T19x's
levels) passed 28 checks, equivalence against the patched RTL, DRC, LVS,
IR drop, gatesim and frozen among them, and failed only on rows:

::

    FAIL  slack        42 of 43 items passed, 384 s
            fail pending/*: nothing fails under the pending row nbic_top_eco:slack: remove the row
    FAIL  record       10 of 11 items passed, 0 s
            fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_sweep_cycles, excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL nbic_top_eco (not signed off): 28 passed; failed: slack, record; open: mutants; not applicable: antenna, rebuilt, faults

Functional setup is +15.3 ps at SS and hold +4.2 ps at FF, T19x's own
figures. The frozen check finds 0 cells added, removed, resized or moved
and 433 nets rerouted. The pending row nbic_top_eco:slack was removed. The
nbic_top_eco rows of runs/signoff.csv were then written from E2x's build
with --record for size, placement, routing, power and slack, which leaves
out the five figures of the bench, constrained and exceptions checks that
the record check lists above. check_targets on E2x passes,
clk_core insertion 341.4 ps and skew 61.3 ps with 5,828 sinks.

4 E2: the rehearsal on T20
==========================

The rehearsal step of T20's make signoff took 16 spares on T20 (clusters
24, 32, 33 and 35) and read 8 of the 11 registers through buffer copies.
The least slack read is request_address[3]'s QN, with 26.5 ps and no
better copy:

::

    rehearsal: address_n[3] reads _03614_, 26.5 ps setup slack at SS
    rehearsal: 16 spares taken, 33 nets rerouted

Its detailed route was killed by the kernel's out-of-memory handler at
22.6 GB, in its first iteration, because E2x's sign-off run and a --record
run on T19x's build ran beside it on the same machine. make signoff went
on with the own checks, and a second invocation of the same own checks,
started by hand on T20's build to have their results early, ran at the
same time. make signoff ended with status 2:

=============================  =====================================================
make signoff step              Result
=============================  =====================================================
nbic_port sign-off             SIGNOFF PASS, 27 passed
nbic_top sign-off              SIGNOFF OPEN, 28 passed, open: mutants
rehearsal-signoff              failed: detailed route killed (out of memory)
targets                        failed: 2 of 26 offsets (section 2)
rehearsal-bench-bad            failed: "another run is using build/signoff/rehearsal_bench_bad"
every other own check          passed, flat timing with setup +7.7 ps and hold +3.4 ps
=============================  =====================================================

The own checks were then run again, one at a time, on T20's build: every
one passes but targets, which fails on the same two offsets. flat-timing
and handoff found their outputs made and up to date.

The rehearsal was then run again on T20's build with make
rehearsal-signoff, nothing else of size running, with 12 router threads.
It took the same 16 spares and routed in 1,727 s. The fix's own paths
meet setup and hold, but the design misses setup at SS by 0.5 ps:

::

    rehearsal: 359 scan enable nets rerouted
    rehearsal: detailed route 1727 s
    rehearsal: SS max slack 316.4 ps at u_cfg_engine.reply_word[16]$_SDFFE_PN0P_/D
    rehearsal: FF min slack 23.7 ps at spare_33_SDFHx1_L_0/D
    rehearsal: design SS max slack -0.5 ps at u_core_regs.set_threshold[12]$_SDFFE_PN1P_/D
    rehearsal: design FF min slack 4.2 ps at g_engine[0].u_picker_front.pending[76]$_DFFE_PP_/SI

The path starts at request_address[3], whose QN rises in 134.2 ps with
the fix's inverter 23 um away in cluster 32. The QN's one buffer,
place4399, lies on the same critical path, so no copy had more slack than
the QN's 26.5 ps, which were not enough for the fix's wire (on T19x the
same register had 72.2 ps). The
miss stands in signoff/pending as nbic_top_eco:slack. Reading an inverted
copy, with the cone's input taken the other way, or placing a spare
buffer for the register are the next steps; neither has run.

E2's whole sign-off run (make rehearsal-signoff, build/signoff/nbic_top_eco)
reads the same miss:

::

    FAIL  slack        41 of 42 items passed, 200 s
            fail setup/func/SS: -0.000509 ns (at least 0), u_cfg_engine.request_address[3]$_DFFE_PP_/QN to u_core_regs.set_threshold[12]$_SDFFE_PN1P_/D; 1 of 15006 endpoints miss, by 0.000509 ns in all

The pending row reached the run's checkout after the run had read the
list, so slack reads failed rather than open. By 07:18, 39 minutes in,
every other check that had ended passed: equivalence against the patched
RTL, frozen (12 of 12 items), LVS, IR drop, gatesim, rtl, clocks, power,
routing and 15 more (24 in all), with mutants open on its tool row (25 of 30, the
release's survivors). The DRC check was still running then and the run
was stopped with the session, so E2 has no verdict line, and make
rehearsal-targets did not run on it.

5 The offsets mended: T21x
==========================

Both misses of section 2 were traced on T20's databases with scratch
sessions of the tree stage, on T20's place.odb, and of check_targets'
arrival and mean code.

- u_capbuf1.u_macro/rclk. The tree stage's correction kept its round-2
  connections, on which clock_offset_16 read -1.7 ps off. The delay
  insertion that follows then read it 30.2 ps early. The insertion
  walked the offsets in order, reading each one after the buffers before
  it had gone in, and its first delay buffer, for u_power2's clock on
  clknet_2_1_0, joined a net that had no estimate for it until the next
  estimate_parasitics. The two capture buffer read clocks below that
  net, on clknet_3_3_0, read 12.7 and 28.5 ps earlier than the kept
  connections gave them (clock_offset_15: -9.2 against -21.9 ps;
  clock_offset_16: -1.7 against -30.2 ps), and took one and two delay
  buffers that they did not need. delay_early_offsets (flow/clock_tree.tcl)
  now reads every offset first and only then inserts, and reports every
  offset again after a new estimate.
- u_capbuf4.u_macro/wclk. At T20's global route clock_offset_22 read
  -11.0 ps off. On the extracted wires the eco stage's branch balance
  found the clk_rx4 branch 18.6 ps later than the partition (300.0
  against 281.4 ps) and moved its two delay buffers to SLVT, which made
  the branch, and the offset buffer that hangs on its last net, about
  8 ps earlier. The pin ended 29.7 ps off. The eco stage now trims, after
  its branch and skew balance, every offset more than 12 ps off
  (offset_trim_limit in flow/settings/nbic_top.tcl) by threshold-voltage
  steps of its offset buffer and of the delay buffers ahead of it
  (trim_offsets in flow/clock_tree.tcl), as long as each step brings it
  nearer; no wire changes. A scratch session of trim_offsets on T20's
  final database and SPEF moved clock_offset_22 from -29.7 to -13.2 ps
  off (BUFx12 SLVT to RVT in two steps), clock_offset_6 from -21.1 to
  -11.4 ps and clock_offset_16 from +43.0 to +34.3 ps (its two delay
  buffers to SLVT); clock_offset_8 and 9, +14.5 and +14.9 ps off, have
  SLVT buffers already and stay.

T21x is the top of revision 9ae270f built from T20's place.odb (the same
partition, P15) in a scratch folder, through cts, route, eco and finish
with 8 threads, as make signoff builds it. Its tree stage inserts delay
buffers on three offsets only (clock_offset_7, 20 and 21), none on the
read clocks, and u_capbuf1's read clock reads -36.7 ps at the end of
the stage. The route stage moved clock_offset_6 and 11 on the global
routes, and at the eco stage every offset was within 12 ps but
clock_offset_8 and 9 (+14.8 and +15.2 ps off, SLVT already), so the trim
took no step; the clk_rx4 branch read 280.0 ps there and kept its
flavours. check_targets on T21x passes every item:

::

    clk_core insertion (5827 sinks)          335.1 ps     241.2 ps           350 ps  PASS
    clk_core skew                             58.4 ps      47.9 ps            80 ps  PASS
    offset u_capbuf1.u_macro/rclk            -29.0 ps     -20.8 ps    -60 to -10 ps  PASS
    offset u_capbuf4.u_macro/wclk            -59.7 ps     -33.8 ps    -75 to -25 ps  PASS
    check_targets: nbic_top passed

Its finish stage reads setup +15.4 ps at SS and hold +3.2 ps at FF, with
the same 80 spare clusters (1,120 cells, 120.1 um2, farthest cell 31.6 um
from a cluster). Route 4,527 s, eco 346 s, finish 177 s.

6 T21: release 1.7
==================

T21 is a make signoff in a clean clone of revision 9ae270f with an empty
build folder (THREADS_nbic_top 8, CHECK_JOBS 6), started at 08:45 and ended
at 14:23 with exit status 0, nothing else of size running beside its
detailed routes once T21x's route had ended. P16, its partition, is P15
byte for byte (same final.odb checksum), and the top's place.odb is T20's
byte for byte. Its cts.odb differs from T21x's in 3 bytes with the same
reports, and its route differs from T21x's (another route.odb checksum),
so T21's figures, not T21x's, are the release's.

::

    SIGNOFF PASS nbic_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbic_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN nbic_top_eco (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults
    check_targets: nbic_port passed
    check_targets: nbic_top passed
    FLAT TIMING PASS
    MAKE_SIGNOFF_RC=0

Every own check passed with its -bad rule: scan shift, reset-x, targets
(all 26 offsets within their windows), flat timing (func SS setup +7.7 ps,
func FF hold +3.7 ps, shift FF hold +0.6 ps), probes, mutant proofs,
hand-off (Liberty check within 0.50 ps) and rehearsal-bench-bad.

=============================  ============  ============  ============
Figure                         T18           T20           T21
=============================  ============  ============  ============
checks passed                  28            28            28
setup, func, SS                +17.4 ps      +16.3 ps      +18.1 ps
hold, func, SS                 +24.8 ps      +24.0 ps      +27.2 ps
hold, func, TT                 +15.3 ps      +14.7 ps      +16.8 ps
hold, func, FF                 +3.9 ps       +4.3 ps       +3.7 ps
hold, shift, SS                +23.4 ps      +6.9 ps       +14.1 ps
hold, shift, TT                +15.3 ps      +9.9 ps       +16.8 ps
hold, shift, FF                +3.9 ps       +4.3 ps       +0.7 ps
clock pin slew, TT             48.9 ps       48.9 ps       51.0 ps
IR drop                        1.3727%       1.3729%       1.3727%
power                          272.82 mW     272.83 mW     272.83 mW
cell area                      6,903.9 um2   7,000.5 um2   6,993.3 um2
wire length                    552,170 um    554,302 um    552,350 um
DRC violations                 0             0             0
hold buffer area (targets)     6.7%          6.2%          6.2%
SLVT share (targets)           5.3%          5.3%          5.8%
clk_core insertion, SS         340.2 ps      337.0 ps      335.7 ps
clk_core skew, SS              61.0 ps       62.3 ps       56.2 ps
offsets within schedule        26 of 26      24 of 26      26 of 26
=============================  ============  ============  ============

The sign-off figures are from build/signoff/nbic_top/report.json, the
targets from make targets. Every sign-off check and target that T18
passes, T21 passes, so the spares are released as release 1.7. Three
figures moved the other way within their limits: shift hold at FF (+0.7
ps against +3.9 ps, at cfg_in_data[0] to u_cfg_engine.word_data[0], an
input path held by its port budget), functional hold at FF (+3.7 against
+3.9 ps) and the worst clock pin slew at TT (51.0 against 48.9 ps, limit
60 ps). The partition's figures are P15's: setup +7.7 ps, hold +4.1 ps,
IR drop 0.273%, 112 spares in 8 clusters, 12.0 um2, farthest cell 25.4 um
from a cluster. The top has 1,120 spares in 80 clusters, 120.1 um2,
farthest cell 31.6 um from a cluster. Stage times of the top: place 942 s,
cts 593 s, route 4,246 s, eco 311 s, finish 158 s.

7 E3: the rehearsal on release 1.7
==================================

E3 is the rehearsal step of T21's make signoff. It reads request_address[3]
through its buffer's copy (net4367, 89.3 ps at SS on T21; the QN had the
same slack), takes the same 16 spares as E2 and routes in 2,520 s:

::

    rehearsal: 16 spares taken, 33 nets rerouted
    rehearsal: 359 scan enable nets rerouted
    rehearsal: detailed route 2520 s
    rehearsal: SS max slack 338.5 ps at u_cfg_engine.reply_word[16]$_SDFFE_PN0P_/D
    rehearsal: FF min slack 22.3 ps at spare_33_SDFHx1_L_0/D
    rehearsal: SS min slack 56.8 ps at spare_33_SDFHx1_L_0/D
    rehearsal: FF max slack 617.5 ps at u_cfg_engine.reply_word[16]$_SDFFE_PN0P_/D
    rehearsal: design SS max slack 17.7 ps at g_engine[0].u_goertzel.coupling_partial[31]$_DFFE_PP_/D
    rehearsal: design FF min slack 4.0 ps at g_engine[0].u_picker_front.pending[77]$_DFFE_PP_/SI

Before the fix the fix's paths had 709.5 ps of setup at SS and 30.7 ps of
hold at FF on T21. Its sign-off run ends in SIGNOFF OPEN with 29 checks
passed, open only on the mutants' tool row that the release has:
equivalence against the patched RTL, frozen (12 of 12 items), slack
(setup +17.7 ps at SS, hold +0.3 ps, shift at FF), DRC, LVS, IR drop
(1.37%), clocks (worst clock pin 50.9 ps at TT), gate-level simulation and
record among them. make rehearsal-targets passes (clk_core insertion
335.8 ps and skew 56.3 ps at SS, 5,828 sinks). The rehearsal is signed off
by the rule of its plan: OPEN only on rows that the release has. A
scratch run of the same rehearsal on T21x (its route was stopped when
T21's own began) read request_address[3]'s copy with 15.4 ps, T21x's
worst path, which shows that a route of the same placement can move that
register's slack by 74 ps.

8 The release bars
==================

`signoff run signoff/nbic_top.toml --release` was started on T21's build
from its checkout after make signoff had ended, with an output folder of
its own, so that the sign-off run's folder stays as written, at 14:24.
By 15:11 every check that had ended passed (lvs, coverage, exceptions,
clocks, constrained, sdc, power, macros, ir, gatesim, routing and rtl among
them), while mutants and drc, the two longest (3,587 s and 4,344 s in T21's
sign-off run), were still running. The session stopped before the run
ended, so there is no verdict line from it. Under the release bars nothing
may be open, so the mutants item, open on its tool row, is expected to
fail there as it did on T18's build; that was not seen.

runs/signoff.csv was renewed from T21's build with --record (the size,
placement, routing, power, slack, bench, constrained, exceptions and
levels checks, each configuration in an output folder of its own): the
nbic_top rows from T21 and the nbic_top_eco rows from E3. The nbic_port
rows stay those of P14x, which P15 and P16 repeat byte for byte. The
release tables (doc/release_tables.rst) were regenerated from T21's build
with make release-tables BUILD=<T21's build> RUN=T21 REV=9ae270f.

9 Not run
=========

The rehearsal with spares switched off in the settings (design review
C13) has not run; with the spares released it is not needed for a
database. The DRT-1231 stops of the rehearsal's route on a routed top with
spares were not traced, and the route still reroutes every scan enable
net. The eco stage's offset trim took no step in T21x or T21; its one
showing is the scratch session on T20's database of section 5.
