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

The routed top of run T15, the clean-checkout run of revision 38a8a02:
the eight partitions along the south edge, the capture buffers at their
north ends, the engine state and bin power macros north-west and
north-east of the PLL keep-out, and the clk_core logic around the
keep-out.

## Release 1.3

This is release 1.3. Its figures come from run T15, a `make signoff` from
a clean checkout of revision 38a8a02 with an empty build folder (see
runs/top_closure.rst, section 22), and from T15e, the eco stage of
revision d2908b6 on T15's routed top (section 23). **The release is not
signed off.**

- `nbic_port` is signed off: its whole sign-off run in T15 ends in SIGNOFF
  PASS (27 checks passed; setup +9.1 ps at SS, hold +3.2 ps at FF). T15
  rebuilt the partition identical to P10.
- `nbic_top` is routed to GDS, and its sign-off run in T15 ends in SIGNOFF
  FAIL with 26 checks passed; DRC, LVS, IR drop, levels and record pass.
  Hold passes in both modes at every corner (shift hold +3.1 ps at FF,
  functional hold +7.8 ps at FF). Two checks fail on one item each:
  functional setup misses by 0.3 ps at SS on one input port path
  (cfg_in_data[13]), and the clock slew of one clk_core leaf is 64.3 ps at
  TT against 60 on 11 pins. Mutants are open on the tool row below.
- The setup miss came from the eco stage, which read its port budgets on
  the placement estimate and so read every input path 26.6 ps better than
  sign-off. Revision d2908b6 reads them on the extracted database, and
  T15e, its eco stage on T15's routed top, passes slack in both modes at
  every corner (functional setup +15.2 ps at SS) and flat timing. Its sign-off run ends in SIGNOFF FAIL with 27
  checks passed, on the clock slew alone; the pending row that lists the
  slew miss was written after that run.
- Of the own checks in T15, scan shift, the reset simulation, the macro pin
  probes, the mutant proofs and the hand-off pass. Flat timing fails only on
  the setup path above (-0.6 ps), and the shift miss of earlier runs into
  the partitions' scan inputs is closed (+18.2 ps at SS). The targets check
  fails on clk_core insertion (403.5 ps) and skew (90.7 ps) and on three
  offsets.

T15's eco stage needed no port hold buffer and so no detailed route, where
T14's needed 11: the route stage's shift repair now gives the reset ports
50 ps and the partitions' scan inputs 20 ps more hold margin (revision
38a8a02). T15's clock figures show that the clk_core skew of T14 (94.8 ps)
came from its tree as routed, not from T14's ECO route as first thought;
T13e's earlier tree gave 369.1 ps of insertion and 47.2 ps of skew, the
best figures measured.

## Targets and results

Timing figures are sign-off's, extracted, with 5% derates and 30 ps setup
uncertainty, at the corner named. Figures that rest on the fakeram views
are estimates, since those views are typical only. T11 is revision
5ed048e, T13e the eco stage of revision 3f24084 on T13 (revision 203ce98),
T15 the clean run of revision 38a8a02, and T15e the eco stage of revision
d2908b6 on T15.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep of all ports | at most 1,323,000 cycles | 1,310,945 cycles | T15, top bench workload |
| Partition cells | nearest 24,000 with 1 or 2 slots | 25,295 at synthesis (1 slot) | T15 |
| Partition utilization | 57% | 57.8% | T15 floorplan check |
| Partition die area | at most 6,710 um2 | 6,706.6 um2 | T15 |
| Top die area | at most 125,250 um2 | 125,204 um2 (447.6 x 279.7 um) | T15 |
| Partition setup and hold, SS and FF | met | setup +9.1 ps, hold +3.2 ps (FF) | T15 |
| Top setup, func | met | -0.3 ps at SS (one port path); +15.2 ps at SS after the eco fix | T15; T15e |
| Top hold, func | met | +26.7 ps SS, +18.0 ps TT, +7.8 ps FF | T15 |
| Top hold, shift | met | +26.7 ps SS, +18.0 ps TT, +3.1 ps FF | T15 |
| clk_core insertion, skew | 350 ps, 80 ps | 403.5 ps, 90.7 ps (SS); best 369.1 ps, 47.2 ps | T15, check_targets; best T13e |
| clk_rx insertion, skew | 595 ps, 100 ps | 291 to 317 ps, 29 to 35 ps (SS) | T15, check_targets |
| Scheduled offsets | at most 120 ps, listed | 3 of 26 pins outside the schedule's tolerance, none more than 12.6 ps beyond it; all within 120 ps | T15, check_targets |
| Clock slew | 60 ps | 64.3 ps at TT on 11 pins of one leaf (T13e: 53.0 ps) | T15 |
| Hold buffers | 8% partition, 10% top | 0.5%, 7.4% of cell area | T11 partition, T15 top |
| SLVT share | at most 28% | 10.7%, 5.5% of cells | T11 partition, T15 top |
| Plain channels | at most 10 um | 7.0 um | T15 floorplan check |
| Static IR drop | 1% partition, 2% top | 0.27% partition, 1.37% top | T15 |
| Routing, DRC, LVS | partition M1 to M6, top M1 to M7 | both routed, DRC and LVS pass | T15 |

## Verification

| Check | Result | Run |
|---|---|---|
| nbic_port_tb (12 runs) | pass; 100% lines, 99.4% branches; mutants 100% | T15 |
| nbic_top_tb (12 runs) | pass; 99.4% lines, 98.1% branches; mutants 25 of 30 (bar 26) | T15 |
| gate-level simulation | both levels, synthesized and final netlists: pass | T15 |
| macro pin probes (make probes) | pass; each fails on a corrupted capture bit (probes-bad) | T15 |
| mutant proofs (make mutant-proofs) | two top survivors proved to change no output (k-induction); fails on an agent that holds its request (mutant-proofs-bad) | T15 |
| model check | MODEL PASS, with the large-tone acquisition case | make check on revision 4ac0a53 |
| scan shift simulation | nbic_port 4 chains, nbic_top 36 chains: lengths and inversions as stitched | T15 |
| four-state reset simulation | both levels: no control output unknown after reset | T15 |
| flat timing | shift hold passes (+18.2 ps SS, +2.9 ps FF), functional hold passes (+3.2 ps FF); functional setup -0.6 ps at SS on the cfg_in_data[13] port path; T15e passes every run (setup +9.1 ps SS, hold +3.2 ps FF, shift hold +2.8 ps FF) | T15; T15e |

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

- The final confirmation, one make signoff from a clean checkout that ends
  in SIGNOFF PASS at both levels, has not been reached. T15 is a clean run
  of revision 38a8a02; its top fails sign-off on one setup path (-0.3 ps)
  and on one clock leaf's slew, and the revision that fixes the setup
  reading (d2908b6) has run only as an eco stage on T15's routed top (T15e).
- Clock slew: one clk_core leaf, clkbuf_leaf_114, spans 35 um against the
  tree's 24 um cluster diameter, and its 11 farthest pins reach 64.3 ps at
  TT against 60 in T15 (50.5 ps in T14 on the same tree, whose route of
  that net had 11.0 fF of wire against 19.5 fF). A split of the wide
  leaves, tried at the clock tree stage, made the tree 25 ps later and
  24 ps wider, so it was not kept; no fix is in a run.
- clk_core insertion and skew: 403.5 ps and 90.7 ps at SS in T15 against
  350 and 80. The tree stage read 383.4 and 56.2 ps, and routing added the
  rest, with the latest sinks in u_cfg_engine. T13e's earlier tree gave
  369.1 and 47.2 ps. Insertion has three trunk designs behind it; the skew
  has no fix in a run yet.
- Three of 26 SRAM clock pins lie outside their scheduled offsets in T15,
  none more than 12.6 ps beyond the tolerance and all within the 120 ps
  limit, after three designs of the offset taps.
- Mutants: the top bench catches 25 of 30 (bar 26). Sign-off does not try
  the survivors for equivalence on a design of this size, also with
  patience 4, so the row is marked as a tool fault. make mutant-proofs
  proves two of the five survivors to change no output, and make probes
  stands in for the other three.
