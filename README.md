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

![nbic_top after placement](runs/nbic_top_place.png)

The top after placement (run T3): the eight partitions along the south edge,
the capture buffers at their north ends, the engine state and bin power
macros north-west and north-east of the PLL keep-out, and the clk_core logic
south of the keep-out.

## Targets and results

The design is not signed off: no whole `signoff` run has been made yet. The
figures below come from the runs named (see runs/runs.rst) and the
revision given; timing is at the slow corner with 5% derates and 30 ps
setup uncertainty, on the placement estimate unless "routed" is said.
Figures that rest on the fakeram views are estimates, since those views are
typical only.

| Target | Limit | Measured | Run, revision |
|---|---|---|---|
| Sweep of all ports | at most 1,323,000 cycles | 1,310,939 cycles | top bench workload, f5307e5 |
| Partition cells | nearest 24,000 with 1 or 2 slots | 25,607 at synthesis (1 slot) | P6, 2b9a548 |
| Partition utilization | 57% | 57.3% placed | P6, 2b9a548 |
| Partition setup | met (trial: -47 ps) | -23.8 ps placed | P6, 2b9a548 |
| Top setup | met (trial: -47 ps) | -18.6 ps placed | T4, d57c263 |
| Hold, SS and FF | met | partition +25.4 / +9.1 ps routed (earlier netlist); top not run | P5, d57c263 |
| clk_rx insertion, skew | 595 ps, 100 ps | partition alone 194 ps, 16 ps routed (earlier netlist) | P5, d57c263 |
| clk_core insertion, skew | 350 ps, 80 ps | 686 ps, 148 ps (first tree, not converged) | T5, 4ec4f27 |
| Hold buffers | 8% partition, 10% top | partition 0.34% of cell area (earlier netlist) | P5, d57c263 |
| SLVT share | at most 28% | partition 7.4% placed, top 3.0% placed | P6; T4 |
| Plain channels | at most 10 um | 7.05 um | T4 floorplan |
| Routing | partition M1 to M6, top M1 to M7 | partition routed, 0 overflow, 0 DRC markers (earlier netlist) | P5, d57c263 |
| Static IR drop | 1% partition, 2% top | not run | |

## Verification

| Bench | Runs | Result |
|---|---|---|
| nbic_port_tb | 11 (track, acquire, lock, capture, access, offer, reset, saturate) | all pass; line and branch coverage over 90%; mutant bars met |
| nbic_top_tb | 11 (workload, config, reset_core, reset_port, reset_min, capture, grid, clock_loss, picker, access_reset, track) | all pass; mutants 25 of 30 caught over all modules (bar 26) and 18 of 20 in control logic |
| model check | R1 sweep, CORDIC, Goertzel, overflow bound | MODEL PASS |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM models |
| model/ | bit-accurate reference model and its self-check |
| tb/ | partition and top testbenches |
| constraints/ | SDC per level and mode, and the flow's own SDC |
| flow/ | Yosys and OpenROAD scripts, one per stage, with per-level settings and floorplans |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and layout pictures |
| tools/ | the sine table generator, the floorplan check and the layout picture |

## Tools

The flow needs Yosys with read_slang, OpenROAD with OpenSTA, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
The sign-off tool `signoff` is required; only its SIGNOFF PASS counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make check` | the test command: model self-check, both benches, mutants, the partition's flow through placement with the floorplan check, and the early sign-off run of each level |
| `make <level>-<stage>` | one flow stage (synth, floorplan, pdn, place, cts, route, finish, abstract) of nbic_port or nbic_top |
| `make signoff` | both levels to GDS, then the whole sign-off of each |
| `make picture LEVEL=<level>` | the layout picture of a placed level, into runs/ |

## Open items

- The partition's re-pipelined netlist (P6) has not yet been through the
  clock tree and routing; P5's tree, hold and routing figures are for the
  earlier netlist.
- The top's first clock tree (T5) did not converge: clk_core misses its
  insertion and skew limits and setup misses by 102 ps
  (runs/top_timing.rst has the cause and the next fix). The top's routing
  and GDS, the power grid analysis, and every whole sign-off run are still
  to be made, as are the scan shift
  simulation, the four-state reset simulation, flat timing and the
  project's own target scripts.
- The top bench catches 25 of 30 mutants drawn over all modules, one short
  of the bar. The five survivors change no output (two were proved
  unreachable by induction), and the tool's analysis of unused reads does
  not finish on a design of this size; the item stands in signoff/pending.
- Tones of 96 LSB or more can exceed the uncancelled tone for the first few
  64-cycle windows after a slot starts (Design Review, R13).
- RTL freeze has not been declared.
