===========================================================
Runs T18x and T18: the fourth clk_core distribution
===========================================================

Release 1.5 (run T17) reads 404.0 ps of clk_core insertion at SS on the
extracted wires against the specification's 350 ps, with a skew of 74.0 ps
against 80 ps. Insertion is check_targets' figure: the midpoint of early
and late arrival, the maximum over all 5,827 clk_core sinks. Three trunk
designs had missed it (best 369.1 ps, T13e). The trials of T18x were made
in scratch builds on T16's placement, whose place database T17 rebuilt
bit for bit, and their figures are compared on that measure only. T18 is
the make signoff from a clean checkout that built the design that they
led to.

1 The eco stage's detailed route
================================

When a clock leaf was over the slew limit, the eco stage split it on the
routed database and routed the three changed nets. In run T17 that route
took 2,582 s, about the time of the whole top's first route. Its log
reads:

=====================  ==============  ==========  ===============================
Pass                   Elapsed         Violations  Workers (from the source)
=====================  ==============  ==========  ===============================
pin access             2 min 58 s      -           every unique instance pattern
iteration 0            20 min 11 s     151         every region of the die
iteration 1            17 min 45 s     110         regions with markers or rechecks
iteration 2            53 s            110         regions with markers or rechecks
iteration 3            46 s            0           regions with markers or rechecks
=====================  ==============  ==========  ===============================

The router's source (FlexDR) gives the rest. On a database that holds
routed nets, the detailed router runs its first
three iterations in its incremental rip-up mode (RipUpMode INCR, in place
of ALL): a net that already has wires is left as routed, and only nets
without wires are routed. It still builds a worker for every 7 x 7 gcell
region of the die, and a worker is skipped only after iteration 0 and only
where its region has no marker. Iteration 0 left 151 markers (110 of them
metal spacing on M1 and M2), and iteration 1 still took 17 min 45 s. The
detailed_route command has no option that bounds the region or the nets,
and its single-step mode (-single_step_dr with step_dr) starts with the
same iteration 0. The router therefore cannot route the changed nets alone
on this database.

So the leaf split moves ahead of the detailed route (section 5), and the
eco stage keeps it only for a leaf that is still over the limit on the
extracted wires. In T18x's routed build b16m no leaf was, and its eco
stage took 283 s in all against T17's 3,088 s.

2 Late registers and long tree nets of T17
==========================================

On T17's extracted tree, 2,233 of the 5,809 clk_core registers arrive after
350 ps, from 329.9 to 404.0 ps. They hang under eight of the sixteen
level-4 buffers:

===============  ==========  ================================
Level-4 buffer   Registers   Latest leaves
===============  ==========  ================================
clkbuf_4_4__f    627         leaf 58, 7, 57 (372.7 ps)
clkbuf_4_9__f    396         leaf 44, 127, 128 (365.2 ps)
clkbuf_4_1__f    330         leaf 45, 141, 26 (381.8 ps)
clkbuf_4_0__f    288         leaf 162, 156, 157 (404.0 ps)
clkbuf_4_8__f    198         leaf 118, 124, 119 (359.8 ps)
clkbuf_4_13__f   144         leaf 98, 86, 85 (358.9 ps)
clkbuf_4_10__f   132         leaf 117, 115, 116 (361.0 ps)
clkbuf_4_5__f    118         leaf 46, 16, 47 (355.6 ps)
===============  ==========  ================================

One tree net reads more than 10 ps above its placement estimate, the net of
clkbuf_4_0__f: 38.9 ps of wire extracted against 12.9 ps estimated, and
129 ps of slew at clkbuf_leaf_162. Its driver stands at (153.6, 150.7) um,
in the 4 um gap between partition 2 and the south-west corner of
u_capbuf2's macro (157.0 to 165.3 by 152.0 to 185.6 um), which blocks M1 to
M4. Seven of its eight leaves lie east of the macro within 36 um of the
driver, clkbuf_leaf_37 lies 47 um north, and a dummy load of the tree
builder stands beside the driver. The global route's guides join them in
one loop: up M7 at x = 155.3 um to 187 um, over to clkbuf_leaf_37, and
down M5 at x = 177.8 um to the eastern leaves. The path to
clkbuf_leaf_162, 22 um from the driver, runs over 110 um. The macro blocks only M1 to M4, so a path over it on M5 to M7
was open. T17's global route removed its first overflow in 13 extra
iterations and ended with none; whether the loop is the net's first
topology, which minimizes total wire, or a reroute of those iterations was
not traced. Design 4 gives clock nets a Prim-Dijkstra topology with alpha
0.8 (set_routing_alpha -clock_nets), which weighs each load's path from
the driver, but that did not remove the loop (section 6): in scratch build
c4 the guides of the same net run north on M5 at x = 153.6 um to 195 um
and back down at x = 166 um, and its wire reads 38.6 ps extracted against
9.8 ps estimated. Either the loop does not come from the topology that
this setting changes, or the setting does not reach this net. Its cause
stays open, and the setting is kept in design 4 without a gain shown.

3 From the pin to the tree's root
=================================

The stages from the clk_core pin to the root buffer, which the tree builder
places at the middle of the loads, read as follows at SS on the extracted
wires of T17 and of T18 (design 4):

=====================================  ===========  ===========
Stage                                  T17 (ps)     T18 (ps)
=====================================  ===========  ===========
pin wire                               1.6          1.5
clock mux (AO21x2, LVT in T17)         26.6         22.0
first repeater (at the mux)            19.5         18.8
wire to the second repeater            33.5         16.8
second repeater                        28.3         24.6
wire to the root buffer                3.6          8.7
root buffer                            20.7         22.9
pin to root output                     133.9        115.5
=====================================  ===========  ===========

In T17 the second repeater stood beside the root, at the middle of the
loads 172 um from the first, and the far end of that wire reached 109 ps of
slew (112 ps in b16m), which also slowed the repeater itself. In design 4
it stands halfway, where legalization puts it at (170.1, 204.5) um against
the keep-out's southern edge, and its input slew is 56.9 ps. On the tree
stage's estimate the same path reads 151.1 ps for T16's tree and 126.3 ps
for design 4 (run r05 below).

4 Tree trials
=============

Each trial is the top's clock tree stage on T16's placement, with the
settings named, judged by its clk_core insertion and skew at SS on the
placement estimate. b16m was also routed and taken through the eco stage.

=====  ==========================================================  =========  ======
Build  Change against T16's tree                                   Insertion  Skew
=====  ==========================================================  =========  ======
T16    (the tree of releases 1.4 and 1.5)                          383.4 ps   56.2
b16    inner levels BUFx16f, leaves BUFx12                         362.2 ps   51.1
b16m   b16 and an SLVT clock mux                                   357.3 ps   51.1
r05    b16m and the second repeater halfway to the root            337.3 ps   51.1
t3     b16m and three repeaters (the middle one halfway)           383.1 ps   76.6
=====  ==========================================================  =========  ======

The trials of T17x that read later (larger leaves, one repeater, BUFx24,
BUFx16f leaves) are in the record "Runs T7 to T17: closure of the top's
misses", section 27. r05 keeps b16m's hold repair (3,046 buffers, 3.09%
of cell area) and its setup (+1.0 ps).

b16m had been routed in full in a scratch build and was taken through the
eco stage here. On the extracted wires it reads:

==================================  =============  =============
Figure at SS                        T17            b16m
==================================  =============  =============
clk_core insertion                  404.0 ps       355.9 ps
clk_core skew                       74.0 ps        67.1 ps
registers later than 350 ps         2,233          103
offsets outside their tolerance     1              3
==================================  =============  =============

Routing did not add to this tree: b16m read 357.3 ps at the tree stage and
355.9 ps extracted, where T16's tree had gained 20.6 ps. The rule of
taking a design to the detailed route only below about 329 ps at the tree
stage rested on T16's 20.6 ps, and design 4 (r05, 337.3 ps) was routed on
b16m's evidence instead. b16m's latest registers sit under clkbuf_4_1__f
and clkbuf_4_0__f, the latest of all u_picker_back.partial[16] at
355.9 ps, and none of its tree nets reads more than 10 ps above its
estimate.

5 Offsets and leaves on the global routes
=========================================

b16m misses three offsets on the extracted wires: u_state0's clock at
+25.9 ps against -45 to +5 ps, and the read clocks of capture buffers 2 and
6 at -5.6 and -9.5 ps against -60 to -10 ps. The tree stage's correction
had left u_state0 30.4 ps off on the placement estimate after its three
rounds, and routing moved it further. On
b16m's global routes u_state0 reads +17.7 ps, the two read clocks -6.1
and -5.5 ps, each within 8 ps of the extracted figure.

The route stage of design 4 therefore corrects the offsets on the global
routes after its repair (route_offsets in clock_tree.tcl): an offset
buffer more than 10 ps off is tried on the four tree nets in reach that
the tree stage's wire model ranks best, each rerouted and timed on the
global route estimate, and stays on the one that brings it nearest to its
schedule. On b16m it took u_state0 from 37.7 ps off to 3.5 ps off and
u_state1 from 23.2 to 2.4 ps off, in 271 s for eight buffers with two
tries each. A buffer fed through delay buffers is left alone.

Leaves over the clock slew limit are split in the same place, on the
global route estimate. On T16's databases that estimate read each
leaf's clock slew 3 to 10 ps above the extracted wires (clkbuf_leaf_114
80.7 ps against 70.7 ps, the next leaves 61.8 against 53.5 ps and 58.5
against 55.2 ps), so the route stage splits a leaf above 62 ps, which on
T16 takes exactly the leaf that the eco stage split. The split itself is
the eco stage's, now the proc split_leaf. A trial on b16m's global routes
with the limit lowered to 50 ps split 14 leaves, and the incremental
global route after them then stopped with GRT-0116 (congestion); at 62 ps
b16m has no leaf to split.

6 The routed design 4
=====================

Scratch build c4 is design 4 on T16's placement: r05's tree, then the
route stage with the offset correction and leaf split of section 5 after
the repair and the Prim-Dijkstra topology, and the eco stage. No leaf was
over 62 ps on the global routes or over 58 ps extracted, so neither stage
split one, and the eco stage ran no detailed route (231 s). The route
stage took 3,598 s, 3,466 s of it the detailed route.

===============================  ============  ============  ============
Figure at SS                     T17           b16m          c4
===============================  ============  ============  ============
insertion, tree stage            383.4 ps      357.3 ps      337.3 ps
insertion, global route          447.2 ps      399.0 ps      373.2 ps
insertion, extracted             404.0 ps      355.9 ps      341.1 ps
skew, extracted                  74.0 ps       67.1 ps       61.2 ps
offsets outside the tolerance    1             3             0
setup after the eco stage        +15.1 ps      +15.6 ps      +16.1 ps
hold after the eco stage (FF)    +4.2 ps       +3.2 ps       +3.0 ps
===============================  ============  ============  ============

The global route figures are check_targets' on each build's global route
database with the global route estimate (a scratch copy of the check that
reads that estimate in place of a SPEF; T17's is T16's database). The
setup and hold figures are the eco stage's own, T17's its sign-off's. On c4's
extracted wires check_targets passes every item: SLVT cells 5.2%, hold
buffers 6.7% of cell area, u_state0 at -22.9 ps and the capture buffers'
read clocks at -41.1 and -30.5 ps against their schedules. The registers
run from 279.9 to 341.1 ps, the latest still on clkbuf_leaf_162 under
clkbuf_4_0__f, whose net of section 2 takes 38.6 ps, and on the leaves of
clkbuf_4_4__f west of the keep-out (341.0 ps).

The global route estimate of c4 read setup -7.2 ps and hold -1.5 ps at FF
after the offsets moved, against -0.2 and +10.8 ps for b16m. The eco
stage's swaps took both back (197 cells, setup +16.1 ps, hold +3.0 ps).
Correcting the offsets ahead of the repair instead was tried in scratch
build c5: the incremental global route of the fourth buffer's move
stopped the stage with GRT-0116 (congestion). The correction therefore
follows the repair, as in c4. A move that the incremental route cannot
route ends the route stage; a variant that catches GRT-0116 and puts the
buffer back on its net was run on c5's database and carried on past that
move, but it is not in the flow of run T18.

7 Run T18
=========

T18 is a make signoff from a clean checkout of revision a1e5b81, cloned at
15:07 into an empty build folder (CHECK_JOBS = 8, THREADS as committed),
and left to run to its end: nothing in the checkout was changed, stopped or
started by hand while it ran. Two earlier starts of the same run, on
revisions 34127a2 and 99d732e, were stopped in the partition's stages
within 10 minutes: the first to put the offset correction ahead of the
repair, the second when c5 showed that order to stop with GRT-0116. Revision
a1e5b81 differs from 34127a2 only in a comment of route.tcl.

Its stages took 21 minutes for the partition and 1 h 26 min for the top
(route 3,542 s, eco 254 s, finish 129 s), against 3 h 7 min for the top in
T17, since the eco stage had no leaf to split and no detailed route to run.
The partition's databases are P12's, with the same checksums. The top's
place database is T17's; its tree stage reads c4's figures (337.3 ps
insertion, 51.1 ps skew, 3,046 hold buffers), and its route stage's offset
correction moved the same buffers as c4's. No leaf was split at global
route or in the eco stage. The eco stage read setup -3.3 ps and hold
-4.1 ps on the extracted wires and left +17.9 and +3.9 ps after 220
swaps.

make signoff then ran both sign-offs and the own checks:

- The partition's sign-off run ends in SIGNOFF PASS with 27 checks
  (setup +9.1 ps at SS, hold +3.2 ps at FF).
- The top's whole sign-off run ends in SIGNOFF OPEN with 28 checks
  passed; the only item open is mutants, on its 'tool:' row (25 of 30
  caught, the survivors not tried).
- Own checks: scan shift (4 and 36 chains), the reset simulation at both
  levels, flat timing (setup +9.1 ps at SS, hold +3.2 ps at FF in both
  modes), the macro pin probes, the mutant proofs, the floorplan checks
  and the hand-off pass, each with its -bad rule, and the targets check
  passes every item at both levels.

make signoff started at 15:07:06 and ended at 17:56:39 (2 h 50 min), with
exit status 0. The top's figures against T17's, from the two sign-off
reports and check_targets:

==================================  ============  ============
Figure                              T17           T18
==================================  ============  ============
clk_core insertion at SS            404.0 ps      340.2 ps
clk_core skew at SS                 74.0 ps       61.0 ps
offsets outside the tolerance       1 of 26       0 of 26
clk_rx insertion at SS              291 to 317    286 to 311
clk_rx skew at SS                   29 to 35      29 to 41
func setup at SS                    +15.1 ps      +17.4 ps
func hold at SS                     +18.8 ps      +24.8 ps
func hold at TT                     +11.8 ps      +15.3 ps
func hold at FF                     +6.5 ps       +3.9 ps
shift hold at FF                    +4.2 ps       +3.9 ps
worst clock pin slew at TT          49.3 ps       48.9 ps
IR drop, VDD                        1.3724%       1.3727%
power at TT                         272.82 mW     272.82 mW
hold buffers, share of cell area    7.4%          6.7%
SLVT cells                          5.6%          5.3%
placed cells                        51,235        50,395
sign-off checks passed              28            28
targets items failed                2             0
==================================  ============  ============

Every item that passed in T17 passes in T18, and the two targets that
T17 missed pass, so design 4 is released as 1.6. Four figures moved the
other way within their limits: functional hold at FF (3.9 against
6.5 ps), shift hold at FF (3.9 against 4.2 ps), clk_rx2's skew (41.0
against 34.8 ps, limit 100 ps) and the IR drop on VDD (by 0.0003
points). Both levels' worst hold paths at FF are given in the Integration
Notes, section 6.1.

8 The release bars on T18
=========================

`signoff run signoff/nbic_top.toml --release` was run on T18's build from
its checkout, after make signoff had ended, with an output folder of its
own (build/signoff_release/nbic_top) so that the sign-off run's folder
stayed as written. It took 31 minutes and printed, as its last line:

::

    SIGNOFF FAIL nbic_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, so the mutants item, open on
its 'tool:' row in the sign-off run, fails: 25 of 30 caught, 83.3%
against at least 85%. Every other check passes as in the sign-off run.
