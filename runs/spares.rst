================================================================
Runs P14x, T19x and E1x: spare cells and the metal-fix rehearsal
================================================================

Release 1.6 (run T18) holds no spare cell, so a logic fix after tape-out
would need new base layers. These scratch runs add spare clusters to both
levels in the route stage and rehearse one metal-only fix on the routed
top. They were made on a copy of T18's build folder with the flow of
revision 7cc6359 and, for E1x, the rehearsal scripts of revisions 567e14a
and 2cf5531, and they are not a clean make signoff:
release 1.7 needs one. P14x reran the partition's route, eco and finish
stages. T19x reran the top's route stage, then its eco and finish stages,
on T18's partition views. E1x is the rehearsal on T19x's final database.

1 Spare plan
============

A logic fix of this design would be a few gates and a register in the
clk_core logic or a slot. Each cluster therefore holds two inverters, two
buffers, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, an RVT BUFx2 as
the delay cell of a hold fix and an SDFHx1, the registers' own scan flop,
with one tie-low cell for all their inputs. The route stage places one
cluster at the centroid of the standard cells of each 36 um tile that holds
any, since a tile's centre can fall in a macro, the keep-out or a channel.
Every other cell is locked while detailed placement puts the spares in free
sites, so nothing of T18's placement moves. The flow logs:

::

    spares: 8 clusters, 112 cells, 12.0 um2, farthest cell 25.4 um from a cluster
    spares: 79 clusters, 1106 cells, 118.6 um2, farthest cell 31.3 um from a cluster

The farthest cell of the top (wire1580, a buffer in a channel between two
partitions) is 31.3 um from the middle of its nearest cluster, which is
within the plan's "about 30 um". The spares of a crowded tile spread up to
13.5 um from their middle (2.3 um in the partition).

=============================  ============  ============
Figure                         P14x          T19x
=============================  ============  ============
clusters                       8             79
spare cells                    112           1,106
spare area                     12.0 um2      118.6 um2
utilization without spares     57.8%         n/a
utilization with spares        58.0%         n/a
farthest cell to a cluster     25.4 um       31.3 um
=============================  ============  ============

The top has no utilization target, since its core holds the partitions and
macros. Sign-off's figure, which counts the spares, is 54.7% (T18
54.6%).

2 Nothing before the spares moves
=================================

The spares come after the route stage has written groute.odb. That
database is bit for bit T18's in both runs (cmp), and against it no cell of
the final database has moved or been removed. The only changes to cells of
T18's global route database are the eco stage's threshold swaps on the
routed wires, made in place as in T18 itself. The counts below compare
each final database with T18's groute.odb, and T18's own final database
with the same.

=========  =================  ======  ================  =====================  ============
Run        groute.odb vs T18  Moved   Swapped in place  T18 swapped in place   Spares added
=========  =================  ======  ================  =====================  ============
P14x       identical          0       35                42                     112
T19x       identical          0       298               308                    1,106
=========  =================  ======  ================  =====================  ============

3 P14x: the partition with spares
=================================

P14x's sign-off run (build/signoff/nbic_port.sp) ends in "SIGNOFF PASS
nbic_port: 28 passed". Equivalence passes with the open-output spares, and
so do the bench on the final netlist, DRC and LVS. Its figures against
T18's partition are listed below.

=============================  ============  ============
Figure                         T18           P14x
=============================  ============  ============
setup, func, SS                +9.1 ps       +7.7 ps
hold, func, FF                 +3.2 ps       +4.1 ps
clock pin slew                 27.4 ps       29.5 ps
IR drop                        0.270%        0.273%
placed cells                   28,514        28,626
DRC violations                 0             0
=============================  ============  ============

The route stage took 804 s against T18's 784 s.

4 T19x: the top with spares
===========================

The first route stage of T19x broke off after its detailed route, with
"Error: route.tcl, 110 invalid command name "rt}]"", and wrote no routed
database. The stage script had been edited while the stage ran. OpenSTA's
source command reads a script a command at a time, so the session went on
at the same byte offset of the new file, in the middle of a line. The route
was redone from T19x's groute.odb with the stage's own commands from the
spare cells onward, from a separate checkout, in 2,590 s of detailed
routing. Every later scratch run used that checkout.

=============================  ============  ============
Figure                         T18           T19x
=============================  ============  ============
setup, SS (finish stage)       +17.9 ps      +15.3 ps
hold, SS (finish stage)        +24.8 ps      +24.3 ps
hold, FF (finish stage)        +3.9 ps       +4.2 ps
clk_core insertion, SS         340.2 ps      341.3 ps
clk_core skew, SS              61.0 ps       61.3 ps
offsets within schedule        26 of 26      26 of 26
sign-off verdict               OPEN          OPEN
checks passed                  28            29
setup, func, SS (sign-off)     +17.4 ps      +15.3 ps
hold, func, FF (sign-off)      +3.9 ps       +4.2 ps
hold, shift, FF (sign-off)     +3.9 ps       +4.2 ps
clock pin slew, TT             48.9 ps       47.3 ps
IR drop                        1.37%         1.37%
placed cells                   50,395        51,501
DRC violations                 0             0
=============================  ============  ============

T19x's sign-off run (build/signoff/nbic_top.sp) ends in "SIGNOFF OPEN
nbic_top (not signed off): 29 passed; open: mutants", the same open row as
T18. Its lock check passed, while in T18's run it had nothing to compare
with and was not applicable. Equivalence,
the bench on the final netlist, DRC and LVS pass with the spares.
Functional setup is 2.1 ps below T18's and still met, and hold at FF is
0.3 ps better. check_floorplan passes and reports "6607 scan flops, all
stitched, and 79 spare flops off the chains". check_targets passes every
item.

5 The offset correction's guard
===============================

In scratch build c5 (record "Runs T18x and T18: the fourth clk_core
distribution", section 5), the incremental global route of one trial move
of the route stage's offset correction stopped the stage with GRT-0116.
reconnect_global now puts the pin back on its net and routes it again, and
route_offsets skips the move. Run c5g repeated c5's case with the committed
procedure:

::

    offsets: move of clock_offset_7/A to clknet_1_0_1_clock_trunk_clk_core_1_out not routed (GRT-0116), left on clknet_2_1_0_clock_trunk_clk_core_1_out
    offsets: clock_offset_7   on clknet_3_2_0_clock_trunk_clk_core_1_out        13.6 ps off, was   13.6 ps on clknet_3_2_0_clock_trunk_clk_core_1_out

The correction went on to its last offset buffer, and the later
incremental route and detailed placement passed. T19x, like T18, refused
no move.

6 E1x: the metal-fix rehearsal
==============================

E1x ran eco/rehearsal.tcl on T19x's final database. The patched RTL's
synthesis (the flow's own script on build/nbic_top_eco/src) gives 41,252
cells and names the new register u_core_regs.header_error_flag, with
rdata[16] under its released name. Yosys mapped the flag's logic onto 15
spare gates (five inverters, four NAND2, four NOR2 and two AOI21), and the
script took them and one spare flop from the clusters nearest the
registers, 24, 32 and 33, 16 spares in all. The script finds the cut as the
one load of rdata[16]'s QN net on the way to reply_word[16]:

::

    rehearsal: cone of 15 gates
    rehearsal: cut _50785_/A1 from _03185_
    rehearsal: before, SS max slack 702.8 ps at u_cfg_engine.reply_word[16]$_SDFFE_PN0P_/D
    rehearsal: before, FF min slack 23.5 ps at u_core_regs.set_distance[22]$_SDFFE_PN0P_/SI
    rehearsal: 16 spares taken, 32 nets rerouted

6.1 The detailed route
----------------------

The incremental global route of the 32 nets passed, but the first detailed
route stopped in its first iteration, at 10%, on a pin that the fix does
not touch:

::

    [ERROR DRT-1231] Pin g_engine\[0\].u_goertzel.stream_hold_1\[24\]$_DFFE_PP_/SE does not have access point

The attempts and tests that followed are listed below. Each test ran the
detailed router on a database in a session of its own, with the route
stage's layers.

=============================================  ===================================================
Attempt or test                                Result
=============================================  ===================================================
rehearsal, first script                        DRT-1231 on that SE pin, at 10% of iteration 0
rehearsal with the fill removed first          the same
rehearsal with -no_pin_access                  DRT-0215 and DRT-0218 on 65 nets, then a crash
T19x's final database, unchanged               DRT-1231 on the same pin
T19x's final DEF with its guides, unchanged    DRT-1231 on the same pin
T19x's route database, unchanged               DRT-1231 on the same pin
T19x's route database, spares not dont_touch   DRT-1231 on the same pin
T19x's route database, spares PLACED           DRT-1231 on the same pin
T19x's route database, tie nets' wires cut     DRT-1231 on the same pin
T18's route database (no spares), unchanged    no DRT-1231 by 20% of iteration 0; stopped there
T18's groute.odb with spares, unrouted         no DRT-1231 by 30% of iteration 0; stopped there
T19x's route database, the SE net's wires cut  passed that pin, then DRT-1231 at the SE pin of
                                               g_engine[1].u_goertzel.power_pair[85] at 50%
=============================================  ===================================================

The router raises DRT-1231 when none of a pin's access points lies inside
the worker that holds its net, and here it does so only for nets with
wires (its incremental mode). The SE pin of SDFHx1 has a long M2 shape,
which crosses the boundaries of the router's 7-gcell workers. Why it
happens on the routed top with spares and not on T18's was not traced.
The rehearsal therefore routes every scan enable net again with the fix
(359 nets), and it repeats the route with any further net that stops the
router, at most four times. With that, the route passed on its first
attempt:

::

    rehearsal: 359 scan enable nets rerouted
    [INFO DRT-0199]   Number of violations = 4280.
    [INFO DRT-0199]   Number of violations = 815.
    [INFO DRT-0199]   Number of violations = 472.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    rehearsal: detailed route 2067 s

6.2 Timing and sign-off
-----------------------

The paths through the fix's nets meet setup and hold on the extracted
wires:

::

    rehearsal: SS max slack 326.5 ps at u_cfg_engine.reply_word[16]$_SDFFE_PN0P_/D
    rehearsal: FF min slack 22.9 ps at spare_32_SDFHx1_L_0/D
    rehearsal: SS min slack 63.0 ps at spare_32_SDFHx1_L_0/D
    rehearsal: FF max slack 616.6 ps at u_cfg_engine.reply_word[16]$_SDFFE_PN0P_/D

But the fix loads a register output on a critical path. It takes
request_address[7] from the register's own QN, which drives four loads at
112 ps of slew, and the extra spare input and its wire to cluster 24 slow
the path from that register to port agent 7's state register. The finish
stage reads:

=============================  ============  ============
Figure                         T19x          E1x
=============================  ============  ============
setup, SS (finish stage)       +15.3 ps      -6.1 ps
hold, SS (finish stage)        +24.3 ps      +24.1 ps
hold, FF (finish stage)        +4.2 ps       +4.2 ps
clk_core insertion, SS         341.3 ps      342.0 ps
clk_core skew, SS              61.3 ps       61.9 ps
clk_core sinks                 5,827         5,828
=============================  ============  ============

The rehearsal's own sign-off run (signoff/nbic_top_eco.toml, output
build/signoff/nbic_top_eco) reads the same miss:

::

    FAIL  slack        41 of 42 items passed, 132 s
            fail setup/func/SS: -0.006087 ns (at least 0), u_cfg_engine.request_address[7]$_DFFE_PP_/QN to g_port[7].u_agent.state[0]$_SDFFE_PN0P_/D; 1 of 15006 endpoints miss, by 0.006087 ns in all

Equivalence passes against the patched RTL's synthesis (6 of 6 items),
so the layout implements the patch, and so does the patched bench on the
final netlist. make rehearsal-targets passes, clk_core insertion 342.0 ps
and skew 61.9 ps at SS with the spare flop as the 5,828th sink.
The first frozen table listed M1 to M7 as the layers to keep, the reverse
of what the key means (the layers that must stay unchanged), so the whole
run's frozen check failed on those 13 layers, with 4 to 428 changes on
each (M2 the most, V6 the fewest). With the table corrected to V7, M8, V8,
M9 and V9, the frozen check alone (build/signoff/nbic_top_eco.frozen)
passes:

::

    PASS  frozen       12 of 12 items passed, 111 s
            note: clock_tree: frozen.except allows 1 changes

Its figures are 0 cells added, removed, resized and moved, and 431 nets
rerouted: the 32 of the fix, the 359 scan enable nets, and 40 that the
router moved beside them. Base layers, ports, pin shapes, pin order and
outline are unchanged, and the clock tree's only change is the spare flop
as a sink. 

The whole sign-off run of the rehearsal ended as follows. DRC, LVS, IR
drop, the bench on the final netlist, equivalence, levels and 20 more
checks passed. Mutants fails as the release's does (25 of 30, the same
survivors), frozen failed with the first table, slack fails on the setup
miss above, and record fails because runs/signoff.csv holds no row for
nbic_top_eco yet, which only a release build should write.

::

    SIGNOFF FAIL nbic_top_eco (not signed off): 27 passed; failed: mutants, frozen, slack, record; not applicable: antenna, rebuilt, faults

The slack and mutants rows now stand in signoff/pending under
nbic_top_eco. The rehearsal is not signed off.

The fix for the miss is in the spares themselves: each register input of
the cone can be taken through a spare buffer beside its register, which
adds one small load to the register's net. That has not been run.

7 Not run
=========

The rehearsal is the open item: its sign-off fails on the setup miss of
section 6.2, so make signoff at this revision ends with it failed. Release 1.7 needs
a make signoff from a clean checkout with an empty build folder, which has
not run. The scratch runs rebuilt only the stages from
the route stage on, and T19x was built on T18's partition views rather
than P14x's. The rehearsal with spare cells switched off in the settings
(make rehearsal-signoff with SPARE_CELLS=1 in a folder of its own) has not
run. runs/signoff.csv and the release tables still hold T13e's and T18's
figures.
