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

The routed top of run T18 (release 1.6, without spares; release 1.7's
placement differs and is pictured with its spares below):
the eight partitions along the south edge, the capture buffers at their
north ends, the engine state and bin power macros north-west and
north-east of the PLL keep-out, and the clk_core logic around the
keep-out. Below, the same placement with the clk_core tree of T18 drawn
as lines from each buffer to the buffers it drives (not the routed wires):
the pin and its mux at the keep-out's north-west corner, the two trunk
repeaters, and the H-tree from its root at the middle of the loads.

![clk_core tree of run T18](runs/nbic_top_clock_tree.png)

## This revision

The RTL of this revision differs from release 1.7's in one flop of the
sweep control. A single request that reaches nbic_sweep_ctrl in the cycle
in which a sweep starts, one cycle after its write, is now taken by that
start, as the greylock-nbic Interface Specification, sections 5 and 9,
asks. Release 1.7's RTL gave a second sweep there (SWEEP_CTRL = 3, then
run = 0 inside the sweep: two sweeps). The top bench's test single_start
fails on release 1.7's RTL and passes on this one.

The layout of this revision is run T24, a make signoff in the build folder
of runs T22 and T23 (record "Runs P17, T22, T23 and T24: the layout of the
single request mend", section 5). Its partition P17 ends in SIGNOFF PASS
(27 checks) with P16's figures. The top's sign-off run ends in SIGNOFF
FAIL on levels and record, with 26 checks passed (setup +17.2 ps at SS,
hold +1.3 ps at FF in shift mode, DRC and LVS among them) and mutants open
on its tool row. The levels failure came from a make rule that signed off
the partition beside the top, since reverted: levels, power (272.95 mW) and
the record's power item pass in a run of those checks alone after the
partition's. The record's wire length and excepted endpoints are release
1.7's. Every own check passed on T24's folder. The rehearsal on it
(E4) did not run to its end. **The layout of this revision is not
released**: release 1.7 below stays the last complete make signoff, and
its layout carries the fault.

## Release 1.7

This is release 1.7. Its figures come from run T21, a `make signoff` from
a clean checkout of revision 9ae270f with an empty build folder, which ran
to its end without a break in 5 h 38 min and ended with exit status 0
(see the record "Runs P15, T20, E2, T21x, T21 and E3: release 1.7 with
spares", section 6). It built both levels with spare cells, ran the whole
sign-off of each, the metal-fix rehearsal with its own sign-off, and every
own check. **The release is not signed off**, since the top's sign-off run
stays open on the mutants' tool row.

- `nbic_port` is signed off: its sign-off run in T21 ends in SIGNOFF PASS
  (27 checks passed; setup +7.7 ps at SS, hold +4.1 ps at FF).
- `nbic_top`: SIGNOFF OPEN, with only the mutants' tool row open (28
  checks passed). Slack passes every item (functional setup +18.1 ps at
  SS, hold +3.7 ps at FF; shift hold +0.7 ps at FF), the clocks check
  passes every item (worst clock pin slew 51.0 ps at TT), and DRC, LVS,
  IR drop (1.37%), levels and record pass.
- Own checks in T21: the targets check passes every item, clk_core
  insertion 335.7 ps and skew 56.2 ps at SS among them, and all 26 SRAM
  clock pins within their scheduled offsets. Flat timing passes in all
  four runs, and scan shift, the reset simulation, the macro pin probes,
  the mutant proofs and the hand-off pass, each with its -bad rule.

Release 1.7 adds spare cells at both levels (flow setting spare_cells 1):
one cluster of 13 spares and a tie cell for each 36 um tile with standard
cells, placed in free sites after the route stage's global route, so that
no cell of the level moves for them: 112 spares in 8 clusters in the
partition, 1,120 in 80 clusters in the top (120.1 um2, every cell within
31.6 um of a cluster). The partition's spares change its views, so the
top is placed anew; two tree fixes keep its scheduled offsets (the delay
insertion reads every offset before it inserts, and the eco stage trims an
offset more than 12 ps off by threshold swaps). Release 1.7 is no worse
than release 1.6 (run T18) on any target or sign-off item: every item that
passed in T18 passes in T21. Three figures moved the other way within
their limits: shift hold at FF (+0.7 against +3.9 ps), functional hold at
FF (+3.7 against +3.9 ps) and the worst clock pin slew (51.0 against 48.9
ps, limit 60 ps). The function is release 1.6's.

![nbic_top of run T21 with its spare clusters](runs/nbic_top_spares.png)

The metal-fix rehearsal (eco/, the greylock-nbic Specification, section
12) maps a new register bit, HEADER_ERRORS bit 16, onto 16 spare cells of
the routed top and signs it off with its own configuration,
signoff/nbic_top_eco.toml. Its change never ships. In T21 (run E3) it
routes in 2,520 s and its sign-off ends in SIGNOFF OPEN with 29 checks
passed, open only on the mutants' tool row that the release has:
equivalence against the patched RTL, frozen, slack (setup +17.7 ps at SS),
DRC and LVS pass, and make rehearsal-targets passes.

## Targets and results

Timing figures are sign-off's, extracted, with 5% derates and 30 ps setup
uncertainty, at the corner named. Figures that rest on the fakeram views
are estimates, since those views are typical only. T21 is the clean make
signoff of revision 9ae270f (release 1.7).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep of all ports | at most 1,323,000 cycles | 1,310,945 cycles | T21, top bench workload |
| Partition cells | nearest 24,000 with 1 or 2 slots | 25,295 at synthesis (1 slot) | T21 |
| Partition utilization | 57% | 57.8% at RTL freeze, 58.0% with spares | T21 floorplan check |
| Partition die area | at most 6,710 um2 | 6,706.6 um2 | T21 |
| Top die area | at most 125,250 um2 | 125,204 um2 (447.6 x 279.7 um) | T21 |
| Partition setup and hold, SS and FF | met | setup +7.7 ps, hold +4.1 ps (FF) | T21 |
| Top setup, func | met | +18.1 ps at SS | T21 |
| Top hold, func | met | +27.2 ps SS, +16.8 ps TT, +3.7 ps FF | T21 |
| Top hold, shift | met | +14.1 ps SS, +16.8 ps TT, +0.7 ps FF | T21 |
| clk_core insertion, skew | 350 ps, 80 ps | 335.7 ps, 56.2 ps (SS) | T21, check_targets |
| clk_rx insertion, skew | 595 ps, 100 ps | 285 to 322 ps, 29 to 35 ps (SS) | T21, check_targets |
| Scheduled offsets | at most 120 ps, listed | all 26 pins within the schedule's tolerance and within 120 ps | T21, check_targets |
| Clock slew | 60 ps | 51.0 ps at TT, worst clock pin (sign-off's clocks check passes) | T21 |
| Hold buffers | 8% partition, 10% top | 0.5%, 6.2% of cell area | T21 |
| SLVT share | at most 28% | 10.7%, 5.8% of cells | T21 |
| Plain channels | at most 10 um | 7.0 um | T21 floorplan check |
| Static IR drop | 1% partition, 2% top | 0.27% partition, 1.37% top | T21 |
| Routing, DRC, LVS | partition M1 to M6, top M1 to M7 | both routed, DRC and LVS pass | T21 |

## Verification

| Check | Result | Run |
|---|---|---|
| nbic_port_tb (12 runs) | pass; 100% lines, 99.4% branches; mutants 100% | T18 |
| nbic_top_tb (12 runs) | pass; 99.4% lines, 98.1% branches; mutants 25 of 30 (bar 26) | T18 |
| nbic_top_tb on the mended RTL (12 runs, config also runs single_start) | pass (24 of 24 items), coverage passes | T24 |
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

- The layout of this revision (run T24) has not completed a make
  signoff: its top's sign-off run failed levels (partition signed off
  beside it) and record (runs/signoff.csv holds release 1.7's figures),
  and the metal-fix rehearsal on it was stopped in its route. Release
  tables, runs/signoff.csv and the layout pictures above are still
  release 1.7's (run T21); runs/nbic_top_t24.png shows T24's top.
- T21, one make signoff from a clean checkout run to its end, does not
  end in SIGNOFF PASS at both levels: the partition ends in SIGNOFF PASS
  and the top in SIGNOFF OPEN, open only on the mutants' tool row. Every
  own check passes, the targets check included.
- Mutants: the top bench catches 25 of 30 (bar 26). Sign-off does not try
  the survivors for equivalence on a design of this size, also with
  patience 4, so the row is marked as a tool fault. make mutant-proofs
  proves two of the five survivors to change no output, and make probes
  stands in for the other three.
- The release bars (`signoff run signoff/nbic_top.toml --release`) on
  T21's build did not end before the session stopped: the 12 checks that
  had ended passed, and mutants and DRC were still running (the record
  "Runs P15, T20, E2, T21x, T21 and E3: release 1.7 with spares", section
  8). On T18's build they printed
  "SIGNOFF FAIL nbic_top (not signed off): 28 passed; failed: mutants",
  since nothing may be open at a release and the mutants' tool row is.
- The metal-fix rehearsal (run E3) ends in SIGNOFF OPEN on the same
  mutants' tool row (signoff/pending, nbic_top_eco:mutants).
- The rehearsal's detailed route reroutes every scan enable net, since
  its first iteration stopped with DRT-1231 on the routed top with spares;
  the cause was not traced.
