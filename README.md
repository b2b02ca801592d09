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

The routed top (run T6f): the eight partitions along the south edge, the
capture buffers at their north ends, the engine state and bin power macros
north-west and north-east of the PLL keep-out, and the clk_core logic
around the keep-out.

## Status

The partition `nbic_port` is signed off: its whole `signoff run` (P9,
revision c9c3bf8) ends in SIGNOFF PASS, and its own checks (scan shift,
reset simulation, targets) pass. The top `nbic_top` is routed to GDS but is
**not signed off**. Its whole sign-off run (T6f, revision 7ef9daf) ends
in SIGNOFF OPEN: routing, DRC, LVS, power, the benches, coverage,
gate-level simulation and the level check pass, and timing, equivalence,
IR drop and the other misses stand in signoff/pending, each with its
figure and cause, as do those of the project's own checks.

RTL freeze is declared at revision de10e7f (the fix of design review
finding R13). From there on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. At freeze the
partition's utilization is 57.8% (target 57%) and the die is 447.6 x 279.7
um (1.60:1).

## Targets and results

Timing figures are sign-off's, extracted, at the slow corner with 5%
derates and 30 ps setup uncertainty, unless the run says otherwise.
Figures that rest on the fakeram views are estimates, since those views are
typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep of all ports | at most 1,323,000 cycles | 1,310,939 cycles | top bench workload |
| Partition cells | nearest 24,000 with 1 or 2 slots | 25,295 at synthesis (1 slot) | P9 |
| Partition utilization | 57% | 57.8% | P9 |
| Partition setup and hold, SS and FF | met | setup +7.9 ps, hold +3.3 ps (FF) | P9 sign-off |
| Top setup, func SS | met | -3.0 ps (one endpoint) | T6f sign-off |
| Top hold, func | met | -20.0 ps SS, 8 endpoints (eq0 inputs) | T6f sign-off |
| clk_core insertion, skew | 350 ps, 80 ps | 370.2 ps, 65.7 ps | T6f, check_targets |
| clk_rx insertion, skew | 595 ps, 100 ps | 291 to 329 ps, 29 to 37 ps | T6f, check_targets |
| Scheduled offsets | at most 120 ps, listed | 14 of 26 pins outside the schedule's 25 ps tolerance | T6f, check_targets |
| Hold buffers | 8% partition, 10% top | 0.5%, 2.2% of cell area | P9, T6f |
| SLVT share | at most 28% | 10.7%, 5.5% of cells | P9, T6f |
| Plain channels | at most 10 um | 7.0 um | T6f |
| Static IR drop | 1% partition, 2% top | 0.27% partition, 4.70% top (VDD) | P9, T6f sign-off |
| Routing, DRC, LVS | partition M1 to M6, top M1 to M7 | both routed; routing, DRC and LVS checks pass | P9, T6f sign-off |

## Verification

| Check | Result |
|---|---|
| nbic_port_tb (12 runs) | pass; 100% lines, 99.4% branches; mutants 100% |
| nbic_top_tb (11 runs) | pass; 99.6% lines, 98.2% branches; mutants 25 of 30 (bar 26) |
| model check | MODEL PASS, with the large-tone acquisition case |
| scan shift simulation | nbic_port 4 chains, nbic_top 36 chains: lengths and inversions as stitched |
| four-state reset simulation | both levels: no control output unknown after reset |
| flat timing | run; func SS -3.0 / -20.0 ps, shift hold -243.5 ps (see signoff/pending) |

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
`$FLOW_HOME`. The sign-off tool `signoff` is required; only its SIGNOFF
PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make check` | the test command: model self-check, both benches, mutants, the partition's flow through placement with the floorplan check, and the early sign-off run of each level |
| `make <level>-<stage>` | one flow stage (synth, floorplan, pdn, place, cts, route, eco, finish, abstract) of nbic_port or nbic_top |
| `make signoff` | both levels to GDS, the whole sign-off of each, and the own checks |
| `make scan-shift LEVEL=<level>`, `make reset-x`, `make <level>-targets`, `make flat-timing` | the own checks, each with a `-bad` rule that must see it fail |
| `make bumps` | the top's bump feed points for the IR check |
| `make picture LEVEL=<level>` | the layout picture of a placed level, into runs/ |

## Open items

The misses of the top stand in signoff/pending. In short:

- Top timing: one configuration input path misses setup by 3.0 ps, and the
  port 0 input registers miss hold by up to 20 ps, because their branch of
  the clk_rx0 tree came out 65 ps later than the output registers after
  routing. In shift mode the scan clock reaches the nine clock muxes up to
  350 ps apart, since the flow never builds a scan_clk tree, and 438
  endpoints miss hold.
- The partition chains are stitched behind the top's rx I/O registers, so
  the partition scan inputs differ from the synthesized netlist
  (equivalence).
- The partition view's LEF changed with the partition's last SLVT swaps
  (threshold layer obstructions), after the top was placed with it.
- Static IR drop at the top is 4.70% on VDD against 2%, over most of the
  die, so the top grid above the rails needs more straps or vias.
- The RTL check cannot pair some registers by name: after flattening,
  flops carry the names of the wires they drive (the CORDIC's z[17:2]
  appear as cordic_phase) or none. Synthesis against the final netlist is
  equivalent, and the benches pass on the final netlist (gate-level
  simulation).
- clk_core insertion is 370 ps against 350, and 13 clock pins in one leaf
  exceed the 60 ps clock slew at the typical corner.
- The SRAM clock pins on clk_core came 16 to 24 ps ahead of their registers
  instead of the scheduled 50 ps.
- The top bench catches 25 of 30 mutants (bar 26); the five survivors
  change no output, and the tool's analysis does not finish on a design of
  this size.
