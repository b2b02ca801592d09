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

The routed top of run T11: the eight partitions along the south edge, the
capture buffers at their north ends, the engine state and bin power macros
north-west and north-east of the PLL keep-out, and the clk_core logic
around the keep-out.

## Release 1.1

This is release 1.1. Its figures come from run T11, a `make signoff` from a
clean checkout of revision 5ed048e with an empty build folder (the
checkout was moved from bc597da to 5ed048e while the partition built,
before the top's first stage; see runs/top_closure.rst, section 13).
**The release is not signed off.**

- `nbic_port` is signed off: its whole sign-off run in T11 ends in SIGNOFF
  PASS (27 checks passed), identical to T9, as do its own checks (scan
  shift, reset simulation, targets).
- `nbic_top` is routed to GDS with its hand-off views, and its sign-off run
  in T11 ends in SIGNOFF FAIL with 24 checks passed. Functional setup and
  hold, DRC, clock slew, LVS and IR drop now pass. DRC and clocks failed
  only on pending rows that revision 5ed048e still carried (since
  removed), and the record check on T9's figures (since replaced by T11's).
  Slack is open on shift-mode hold at the ports (-20.0 ps at SS, -15.5 ps
  at FF) and mutants on the tool row below. Of its own checks, scan shift,
  the reset simulation and the macro pin probes pass, the targets check
  fails on clk_core insertion and four offsets, and flat timing fails on
  shift hold.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
the SDC of both modes, for both levels) and the offset schedule were
written by make handoff in T11, which passes. Every Liberty model agrees
with its level's own timing within 0.7 ps, and every offset lies within
the 120 ps limit.

Since T11, the eco stage swaps cells on failing shift port paths to a
slower flavour (revision e107b69), and the tree stage puts delay buffers
ahead of an offset buffer that stays early (revision 1608078, not yet in a
whole run). Run on T11's routed database, the eco stage of revision
66adf1e gives T11e, whose whole sign-off run of the top ends in SIGNOFF
FAIL with 26 checks passed: shift hold -10.7 ps at SS and -15.5 ps at FF
(slack, whose pending row that revision had dropped), the record check on
T9's figures, and mutants open. The run records are in runs/, the
closure runs in runs/top_closure.rst.

## Targets and results

Timing figures are sign-off's, extracted, with 5% derates and 30 ps setup
uncertainty, at the corner named. Figures that rest on the fakeram views
are estimates, since those views are typical only. Run T11 is revision
5ed048e.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep of all ports | at most 1,323,000 cycles | 1,310,945 cycles | T11, top bench workload |
| Partition cells | nearest 24,000 with 1 or 2 slots | 25,295 at synthesis (1 slot) | T11 |
| Partition utilization | 57% | 57.8% | T11 |
| Partition die area | at most 6,710 um2 | 6,706.6 um2 | T11 |
| Top die area | at most 125,250 um2 | 125,204 um2 (447.6 x 279.7 um) | T11 |
| Partition setup and hold, SS and FF | met | setup +7.9 ps, hold +3.3 ps (FF) | T11 |
| Top setup, func | met | +5.8 ps at SS | T11 |
| Top hold, func | met | +28.4 ps SS, +16.8 ps TT, +3.5 ps FF | T11 |
| Top hold, shift | met | -20.0 ps SS (11 endpoints), -6.9 ps TT, -15.5 ps FF (1 endpoint) | T11 |
| clk_core insertion, skew | 350 ps, 80 ps | 369.7 ps, 52.3 ps (SS) | T11, check_targets |
| clk_rx insertion, skew | 595 ps, 100 ps | 291 to 321 ps, 29 to 32 ps (SS) | T11, check_targets |
| Scheduled offsets | at most 120 ps, listed | 4 of 26 pins outside the schedule's tolerance, largest -113.1 ps | T11, check_targets |
| Clock slew | 60 ps | 51.9 ps at TT | T11 |
| Hold buffers | 8% partition, 10% top | 0.5%, 6.4% of cell area | T11 |
| SLVT share | at most 28% | 10.7%, 5.3% of cells | T11 |
| Plain channels | at most 10 um | 7.0 um | T11 floorplan check |
| Static IR drop | 1% partition, 2% top | 0.27% partition, 1.37% top (VDD) | T11 |
| Routing, DRC, LVS | partition M1 to M6, top M1 to M7 | both routed, DRC and LVS pass | T11 |

## Verification

| Check | Result | Run |
|---|---|---|
| nbic_port_tb (12 runs) | pass; 100% lines, 99.4% branches; mutants 100% | T11 |
| nbic_top_tb (12 runs) | pass; 99.4% lines, 98.1% branches; mutants 25 of 30 (bar 26) | T11 |
| gate-level simulation | both levels, synthesized and final netlists: pass | T11 |
| macro pin probes (make probes) | pass; each fails on a corrupted capture bit (probes-bad) | T11 |
| mutant proofs (make mutant-proofs) | two top survivors proved to change no output (k-induction); fails on an agent that holds its request (mutant-proofs-bad) | make mutant-proofs on revision c5b4b8b |
| model check | MODEL PASS, with the large-tone acquisition case | make check on revision 4ac0a53 |
| scan shift simulation | nbic_port 4 chains, nbic_top 36 chains: lengths and inversions as stitched | T11 |
| four-state reset simulation | both levels: no control output unknown after reset | T11 |
| flat timing | functional mode passes; shift hold -23.3 ps at SS, -15.5 ps at FF (see the open items) | T11 |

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

The open items of run T11 stand in signoff/pending, each with its figure and
cause. In short:

- Shift-mode hold at the ports: 11 endpoints miss by up to 20.0 ps at SS
  (the rst_rx_n and scan_in pins of partitions 0, 1 and 6 from their top
  pins, and one equalizer input) and one core scan input by 15.5 ps at FF.
  The flow's shift repair before routing left them 15 ps in hand in its own
  timing, which takes a different reference register for the port budgets
  than sign-off does (853.0 against 841.5 ps at SS). The eco stage's swaps
  to a slower flavour (T11e) gain only what the cells on these paths allow.
- clk_core insertion is 369.7 ps against 350, after three trunk designs.
- Four of 26 SRAM clock pins lie outside their scheduled offsets, all
  within the 120 ps limit. Delay buffers for the early write clocks are in
  the flow and not yet in a whole run.
- Mutants: the top bench catches 25 of 30 (bar 26). Sign-off's analysis
  that sets aside survivors which change only macro pins does not finish on
  this design, also with patience 4, so the row is marked as a tool fault,
  and make probes stands in for three of the five survivors.
