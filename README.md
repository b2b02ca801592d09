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

The routed top of run T17, the clean make signoff of revision e670f2e
(its routed database is T16's, checksum for checksum):
the eight partitions along the south edge, the capture buffers at their
north ends, the engine state and bin power macros north-west and
north-east of the PLL keep-out, and the clk_core logic around the
keep-out.

## Release 1.5

This is release 1.5. Its figures come from run T17, a `make signoff` from
a clean checkout of revision e670f2e with an empty build folder, which ran
to its end without a break in 5 h 7 min (see the record "Runs T7 to T17:
closure of the top's misses", section 28). It built both levels, ran the
whole sign-off of each and every own check. Every database of T17 is
T16's (the same checksums), so its figures are those of release 1.4.
make signoff ended with exit status 2, because the targets check failed;
nothing else failed. **The release is not signed off.**

- `nbic_port` is signed off: its sign-off run in T17 ends in SIGNOFF PASS
  (27 checks passed; setup +9.1 ps at SS, hold +3.2 ps at FF).
- `nbic_top`: SIGNOFF OPEN, with only the mutants' tool row open. Its eco
  stage brings the clk_core registers within 74 ps of each other on the
  extracted delays (the earliest leaves take slower threshold flavours of
  the same cells, no wire changes) and splits the one clock leaf whose far
  pins were over the slew limit (clkbuf_leaf_114, 11 registers on a leaf
  buffer of their own). In T17's sign-off run, slack passes every item
  (functional setup +15.1 ps at SS, hold +6.5 ps at FF, shift hold +4.2
  ps at FF) and the clocks check passes every item. The top's whole
  sign-off run ends in SIGNOFF OPEN with 28 checks passed, DRC, LVS, IR
  drop (1.37%), levels and record among them; the only item open is
  mutants, on its 'tool:' row below.
- Own checks in T17: the targets check passes clk_core skew (74.0 ps at
  SS) and every item but clk_core insertion (404.0 ps) and one offset
  (u_state0, 8.5 ps beyond its tolerance), the two items with three
  attempts behind them. Flat timing passes in all four runs, and scan
  shift, the reset simulation, the macro pin probes, the mutant proofs and
  the hand-off (with its Liberty check and offset list) pass, each with its
  -bad rule.

## Targets and results

Timing figures are sign-off's, extracted, with 5% derates and 30 ps setup
uncertainty, at the corner named. Figures that rest on the fakeram views
are estimates, since those views are typical only. T11 is revision
5ed048e, T13e the eco stage of revision 3f24084 on T13 (revision 203ce98),
T15 the clean run of revision 38a8a02, T15e the eco stage of revision
d2908b6 on T15, T16 the clean run of revision 816aa6b, and T17 the clean
make signoff of revision e670f2e, whose databases are T16's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep of all ports | at most 1,323,000 cycles | 1,310,945 cycles | T17, top bench workload |
| Partition cells | nearest 24,000 with 1 or 2 slots | 25,295 at synthesis (1 slot) | T17 |
| Partition utilization | 57% | 57.8% | T17 floorplan check |
| Partition die area | at most 6,710 um2 | 6,706.6 um2 | T17 |
| Top die area | at most 125,250 um2 | 125,204 um2 (447.6 x 279.7 um) | T17 |
| Partition setup and hold, SS and FF | met | setup +9.1 ps, hold +3.2 ps (FF) | T17 |
| Top setup, func | met | +15.1 ps at SS | T17 |
| Top hold, func | met | +18.8 ps SS, +11.8 ps TT, +6.5 ps FF | T17 |
| Top hold, shift | met | +18.8 ps SS, +11.8 ps TT, +4.2 ps FF | T17 |
| clk_core insertion, skew | 350 ps, 80 ps | 404.0 ps, 74.0 ps (SS); best insertion 369.1 ps | T17, check_targets; best T13e |
| clk_rx insertion, skew | 595 ps, 100 ps | 291 to 317 ps, 29 to 35 ps (SS) | T17, check_targets |
| Scheduled offsets | at most 120 ps, listed | 1 of 26 pins outside the schedule's tolerance (u_state0, 8.5 ps beyond it); all within 120 ps | T17, check_targets |
| Clock slew | 60 ps | 49.3 ps at TT, worst clock pin (sign-off's clocks check passes) | T17 |
| Hold buffers | 8% partition, 10% top | 0.5%, 7.4% of cell area | T17 |
| SLVT share | at most 28% | 10.7%, 5.6% of cells | T17 |
| Plain channels | at most 10 um | 7.0 um | T17 floorplan check |
| Static IR drop | 1% partition, 2% top | 0.27% partition, 1.37% top | T17 |
| Routing, DRC, LVS | partition M1 to M6, top M1 to M7 | both routed, DRC and LVS pass | T17 |

## Verification

| Check | Result | Run |
|---|---|---|
| nbic_port_tb (12 runs) | pass; 100% lines, 99.4% branches; mutants 100% | T17 |
| nbic_top_tb (12 runs) | pass; 99.4% lines, 98.1% branches; mutants 25 of 30 (bar 26) | T17 |
| gate-level simulation | both levels, synthesized and final netlists: pass | T17 |
| macro pin probes (make probes) | pass; each fails on a corrupted capture bit (probes-bad) | T17 |
| mutant proofs (make mutant-proofs) | two top survivors proved to change no output (k-induction); fails on an agent that holds its request (mutant-proofs-bad) | T17 |
| model check | MODEL PASS, with the large-tone acquisition case | make check on revision 4ac0a53 |
| scan shift simulation | nbic_port 4 chains, nbic_top 36 chains: lengths and inversions as stitched | T17 |
| four-state reset simulation | both levels: no control output unknown after reset | T17 |
| flat timing | passes every run: functional setup +9.1 ps at SS, hold +3.2 ps at FF in both modes | T17 |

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
| mk/ | make rules of the own checks |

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
| `make bumps` | the top's bump feed points for the IR check |
| `make picture LEVEL=<level>` | the layout picture of a placed level, into runs/ |

## Open items

The open items stand in signoff/pending, each with its figure and cause.
In short:

- The final confirmation ran: T17 is one make signoff from a clean
  checkout, run to its end. It does not end in SIGNOFF PASS at both
  levels: the partition ends in SIGNOFF PASS and the top in SIGNOFF OPEN,
  open only on the mutants' tool row, and the own targets check fails on
  clk_core insertion and one offset, below, each with three designs
  behind it.
- clk_core insertion: 404.0 ps at SS in T16 and T17 against 350, after
  three trunk designs (best 369.1 ps, T13e, on an earlier tree). The tree
  stage reads the present tree at 383.4 ps and routing adds some 20 ps;
  the eco stage's skew balance leaves the latest register where it is.
  Trials at the tree stage (run T17x, not committed) point to a fourth
  design: BUFx16f in the H-tree's inner levels and an SLVT clock mux read
  357.3 ps there, and 50 ps less than the present tree at global route,
  but that tree has not been routed; the latest registers' leaf net is
  routed over 146 um and takes 41 ps where the estimate gives 13.
- One of 26 SRAM clock pins lies outside its scheduled offset in T16 and T17:
  u_state0's clock at +13.5 ps against +5 ps at most, within the 120 ps
  limit, after three designs of the offset taps.
- Mutants: the top bench catches 25 of 30 (bar 26). Sign-off does not try
  the survivors for equivalence on a design of this size, also with
  patience 4, so the row is marked as a tool fault. make mutant-proofs
  proves two of the five survivors to change no output, and make probes
  stands in for the other three.
