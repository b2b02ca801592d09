# greylock-nbic

greylock-nbic is the narrowband interference canceller of an eight-port
automotive multi-gigabit Ethernet PHY, built in the ASAP7 PDK for 1.0625 GHz
at SS, 0.63 V and 100 C. Each port takes five equalized 10-bit PAM4 soft
symbols per clk_rx cycle and returns them three cycles later with its tracked
tone subtracted. A clk_core section captures residual snapshots of every
port, runs them through two Goertzel engines over 256 programmable bins,
averages bin power per port and hands each untracked peak to a free tone
slot. The port partition `nbic_port` is hardened once and placed eight times
in the top `nbic_top`, together with 18 SRAM macros.

![nbic_top after routing](runs/nbic_top_final.png)

The routed top of run T18, the clean make signoff of revision a1e5b81:
the eight partitions along the south edge, the capture buffers at their
north ends, the engine state and bin power macros north-west and
north-east of the PLL keep-out, and the clk_core logic around the
keep-out. Below, the same placement with the clk_core tree of T18 drawn
as lines from each buffer to the buffers it drives (not the routed wires):
the pin and its mux at the keep-out's north-west corner, the two trunk
repeaters, and the H-tree from its root at the middle of the loads.

![clk_core tree of run T18](runs/nbic_top_clock_tree.png)

## Release 1.6

This is release 1.6. Its figures come from run T18, a `make signoff` from
a clean checkout of revision a1e5b81 with an empty build folder, which ran
to its end without a break in 2 h 50 min (see the record "Runs T18x and
T18: the fourth clk_core distribution", section 7). It built both levels,
ran the whole sign-off of each and every own check. The clk_core tree is
the fourth design (flow setting clock_tree_design 4): BUFx16f buffers in
the tree's inner levels, SLVT clock muxes, and the second trunk repeater
halfway from the pin's mux to the tree's root, with the offsets corrected
on the global routes. make signoff ended with exit status 0. **The release
is not signed off**, since the top's sign-off run stays open on the
mutants' tool row.

- `nbic_port` is signed off: its sign-off run in T18 ends in SIGNOFF PASS
  (27 checks passed; setup +9.1 ps at SS, hold +3.2 ps at FF). Its
  databases are those of release 1.5.
- `nbic_top`: SIGNOFF OPEN, with only the mutants' tool row open. In T18's
  sign-off run, slack passes every item (functional setup +17.4 ps at SS,
  hold +3.9 ps at FF in both modes) and the clocks check passes every
  item (worst clock pin slew 48.9 ps at TT). The top's whole sign-off run
  ends in SIGNOFF OPEN with 28 checks passed, DRC, LVS, IR drop (1.37%),
  levels and record among them; the only item open is mutants, on its
  'tool:' row below.
- Own checks in T18: the targets check passes every item, clk_core
  insertion 340.2 ps and skew 61.0 ps at SS among them, and all 26 SRAM
  clock pins within their scheduled offsets. Flat timing passes in all
  four runs, and scan shift, the reset simulation, the macro pin probes,
  the mutant proofs and the hand-off (with its Liberty check and offset
  list) pass, each with its -bad rule.

Release 1.6 is no worse than release 1.5 (run T17) on any target or
sign-off item: every item that passed in T17 passes in T18, and the two
targets that T17 missed pass. Four figures moved the other way within
their limits: functional hold at FF (+3.9 ps against +6.5 ps), shift hold
at FF (+3.9 ps against +4.2 ps), clk_rx2's skew (41.0 ps against 34.8 ps,
limit 100 ps) and the top's IR drop (1.3727% against 1.3724%).
Design 3, the tree of release 1.5, is still built with
clock_tree_design 3 in flow/settings/nbic_top.tcl.

## After release 1.6: spare cells and a metal-fix rehearsal

Later revisions place spare cells at both levels (flow setting
spare_cells 1): one cluster of 13 spares and a tie cell for each 36 um
tile with standard cells, in free sites, after the route stage's global
route, so that no cell of the level moves. They also rehearse a metal-only
fix on the routed top (eco/): a new register bit, HEADER_ERRORS bit 16,
mapped onto spare cells and signed off with its own configuration,
signoff/nbic_top_eco.toml. The rehearsal's change never ships.

Run T20, a `make signoff` in a clean clone, started at revision 10554b9
and brought forward to 554da48 before any stage read a changed file (the
record "Runs P15, T20, E2, T21x and T21: release 1.7 with spares"), was to be release
1.7 and is not released, because it misses two targets that T18 meets.
Its partition ends in SIGNOFF PASS (27 checks) and its top in SIGNOFF
OPEN on the mutants' tool row alone (28 checks passed, functional setup
+16.3 ps at SS, hold +4.3 ps at FF), as T18's do. But the top's placement
is a new one, since the partition's views change with its spares, and on
it 2 of the 26 SRAM clock pins land outside their scheduled offsets
(signoff/pending, offsets): u_capbuf1.u_macro/rclk at +8.0 ps against
-60 to -10 ps, and u_capbuf4.u_macro/wclk at -79.7 ps against -75 to -25
ps. Release 1.6 therefore stands, and the figures below are T18's.
T20's make signoff ended with status 2. Besides the targets check, its
rehearsal step was killed for memory by scratch runs beside it, and one
own check collided with a second invocation of the own checks started by
hand. Both were redone on T20's build, and every own check but targets
passes.

![nbic_top with its spare clusters, run T19x](runs/nbic_top_spares.png)

The rehearsal reads each register through the copy of its value with the
most setup slack and places each spare gate near the cells that drive it.
On the scratch top T19x (run E2x) it takes 16 spares and routes, and its
sign-off passes every timing item, with setup +15.3 ps at SS and hold
+4.2 ps at FF, equivalence, DRC, LVS and frozen among 28 passed checks.
On T20 (run E2) the design misses setup by 0.5 ps at SS, through an
address register whose one buffered copy lies on the same critical path
(signoff/pending, nbic_top_eco:slack). The rehearsal is not signed off.

## Targets and results

Timing figures are sign-off's, extracted, with 5% derates and 30 ps setup
uncertainty, at the corner named. Figures that rest on the fakeram views
are estimates, since those views are typical only. T18 is the clean make
signoff of revision a1e5b81.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep of all ports | at most 1,323,000 cycles | 1,310,945 cycles | T18, top bench workload |
| Partition cells | nearest 24,000 with 1 or 2 slots | 25,295 at synthesis (1 slot) | T18 |
| Partition utilization | 57% | 57.8% | T18 floorplan check |
| Partition die area | at most 6,710 um2 | 6,706.6 um2 | T18 |
| Top die area | at most 125,250 um2 | 125,204 um2 (447.6 x 279.7 um) | T18 |
| Partition setup and hold, SS and FF | met | setup +9.1 ps, hold +3.2 ps (FF) | T18 |
| Top setup, func | met | +17.4 ps at SS | T18 |
| Top hold, func | met | +24.8 ps SS, +15.3 ps TT, +3.9 ps FF | T18 |
| Top hold, shift | met | +23.4 ps SS, +15.3 ps TT, +3.9 ps FF | T18 |
| clk_core insertion, skew | 350 ps, 80 ps | 340.2 ps, 61.0 ps (SS) | T18, check_targets |
| clk_rx insertion, skew | 595 ps, 100 ps | 286 to 311 ps, 29 to 41 ps (SS) | T18, check_targets |
| Scheduled offsets | at most 120 ps, listed | all 26 pins within the schedule's tolerance and within 120 ps | T18, check_targets |
| Clock slew | 60 ps | 48.9 ps at TT, worst clock pin (sign-off's clocks check passes) | T18 |
| Hold buffers | 8% partition, 10% top | 0.5%, 6.7% of cell area | T18 |
| SLVT share | at most 28% | 10.7%, 5.3% of cells | T18 |
| Plain channels | at most 10 um | 7.0 um | T18 floorplan check |
| Static IR drop | 1% partition, 2% top | 0.27% partition, 1.37% top | T18 |
| Routing, DRC, LVS | partition M1 to M6, top M1 to M7 | both routed, DRC and LVS pass | T18 |

## Verification

| Check | Result | Run |
|---|---|---|
| nbic_port_tb (12 runs) | pass; 100% lines, 99.4% branches; mutants 100% | T18 |
| nbic_top_tb (12 runs) | pass; 99.4% lines, 98.1% branches; mutants 25 of 30 (bar 26) | T18 |
| gate-level simulation | both levels, synthesized and final netlists: pass | T18 |
| macro pin probes (make probes) | pass; each fails on a corrupted capture bit (probes-bad) | T18 |
| mutant proofs (make mutant-proofs) | two top survivors proved to change no output (k-induction); fails on an agent that holds its request (mutant-proofs-bad) | T18 |
| model check | MODEL PASS, with the large-tone acquisition case | make check on revision 4ac0a53 |
| scan shift simulation | nbic_port 4 chains, nbic_top 36 chains: lengths and inversions as stitched | T18 |
| four-state reset simulation | both levels: no control output unknown after reset | T18 |
| flat timing | passes every run: functional setup +9.1 ps at SS, hold +3.2 ps at FF in both modes | T18 |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM models |
| model/ | bit-accurate reference model and its self-check |
| tb/ | partition and top testbenches, scan shift and reset simulation benches |
| constraints/ | SDC per level and mode, the flow's own SDC and the flat-timing SDC |
| flow/ | Yosys and OpenROAD scripts, one per stage, with per-level settings, floorplans and the offset schedule |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and layout pictures |
| tools/ | the project's own checks, the bump plan and the layout picture |
| mk/ | make rules of the own checks and the rehearsal |
| eco/ | the metal-fix rehearsal: its RTL and bench patch, the fix's logic and its script |

## Tools

The flow needs Yosys with read_slang, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. The mutant proofs need SymbiYosys with Yices. The sign-off tool `signoff` is required; only its SIGNOFF
PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make check` | the test command: model self-check, both benches, mutants, the mutant proofs, macro pin probes, the partition's flow through placement with the floorplan check, and the early sign-off run of each level |
| `make <level>-<stage>` | one flow stage (synth, floorplan, pdn, place, cts, route, eco, finish, abstract) of nbic_port or nbic_top |
| `make signoff` | both levels to GDS, the whole sign-off of each, the own checks and the hand-off views |
| `make scan-shift LEVEL=<level>`, `make reset-x`, `make <level>-targets`, `make flat-timing`, `make probes`, `make mutant-proofs` | the own checks, each with a `-bad` rule that must see it fail |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, offset schedule) of a `make signoff` build, with the Liberty check |
| `make release-tables BUILD=<build> RUN=<run> REV=<revision>` | the generated tables of the Integration Notes and the Specification (doc/release_tables.rst) from a `make signoff` build, with a `-bad` rule |
| `make bumps` | the top's bump feed points for the IR check |
| `make picture LEVEL=<level>` | the layout picture of a placed level, into runs/ |
| `make rehearsal-signoff` | the metal-fix rehearsal on the released top, its sign-off and its targets; `make rehearsal-bench-bad` sees its bench fail on the released RTL |

## Open items

The open items stand in signoff/pending, each with its figure and cause.
In short:

- T18, one make signoff from a clean checkout run to its end, does not
  end in SIGNOFF PASS at both levels: the partition ends in SIGNOFF PASS
  and the top in SIGNOFF OPEN, open only on the mutants' tool row. Every
  own check passes, the targets check included.
- Mutants: the top bench catches 25 of 30 (bar 26). Sign-off does not try
  the survivors for equivalence on a design of this size, also with
  patience 4, so the row is marked as a tool fault. make mutant-proofs
  proves two of the five survivors to change no output, and make probes
  stands in for the other three.
- The release bars (`signoff run signoff/nbic_top.toml --release`) on
  T18's build print "SIGNOFF FAIL nbic_top (not signed off): 28 passed;
  failed: mutants", since nothing may be open at a release and the
  mutants' tool row is (the record "Runs T18x and T18: the fourth clk_core
  distribution", section 8).
- Offsets: T20, the make signoff of the spares build (revision 554da48),
  misses 2 of the 26 scheduled SRAM clock offsets on its new top
  placement (signoff/pending, offsets), so the spares are not released.
  T18, release 1.6, meets all 26.
- The metal-fix rehearsal is not signed off. On T20 (run E2) it misses
  setup by 0.5 ps at SS (signoff/pending, nbic_top_eco:slack). On the
  scratch top T19x (run E2x) every timing item passes, and that sign-off
  run failed only on a stale pending row and on record rows that were
  then written.
- Release 1.6 is the build of revision a1e5b81. Later revisions add the
  spare cells, the route stage's guard of the offset correction and the
  metal-fix rehearsal, built by T20 and not released.
