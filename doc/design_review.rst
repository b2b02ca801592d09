===========================
greylock-nbic Design Review
===========================

1 Findings
==========

The plan was checked against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards under reset and clock loss. Every fault reported came with a case
that fails. R1 to R12 were found in the first check of the plan. S1 to S5
were found in a second check of the corrected plan, and their fixes are part
of the greylock-nbic Specification and the greylock-nbic Interface
Specification. R13 to R15 were found later, while the RTL, the reference
model and the testbenches were built. C1 to C3 were found when the
documents were checked against the built design, and C4 and C5 in the
sign-off reports of run T9. C6 to C10 were found in a check of the plan for
the fourth design of the clk_core distribution, before it was built, and
C11 to C15 in a check of the plan for spare cells and the metal-fix
rehearsal. C16 was found in run T20, the make signoff with spares, and
mended in run T21 (release 1.7).

The findings are listed below. A test is named by its testbench and test
name (nbic_top_tb selects a test with +test=NAME), and a run by its name in
the run table or by the make target that checks it. Run T9 is a make signoff
of both levels from a clean checkout of revision f9e184a, and P9 and T6f are
the earlier runs of the partition and the top. Run T11 is the later make
signoff of revision 5ed048e. The status gives the test or run that has
passed, or what is still open. Statuses that cite T9 or T11 give their
results, and the others were checked against the repository at revision
caf8f62.

+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| ID    | Failing case                                 | Severity | Fix                                  | Covered by               | Status                           |
+=======+==============================================+==========+======================================+==========================+==================================+
| R1    | A slot started with a weight preset at the   | high     | The slot starts at the offered       | nbic_port_tb acquire     | pass: nbic_port_tb acquire,      |
|       | offered phase. The phase is measured at      |          | frequency with zero weights and the  |                          | seeds 1 and 2 (T9 sign-off)      |
|       | least 327,680 core cycles (1.64 M symbols)   |          | acquisition step. The offered        |                          |                                  |
|       | before the slot starts, with the frequency   |          | amplitude becomes the lock reference |                          |                                  |
|       | known to half a grid step (7.8e-4 cycles per |          | and the phase seeds the NCO. The     |                          |                                  |
|       | symbol), so it is wrong by over 1,000 turns. |          | phase loop pulls in half a grid      |                          |                                  |
|       | A preset weight at a wrong phase leaves up   |          | step.                                |                          |                                  |
|       | to twice the tone.                           |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R2    | Engines 0 and 1 finish ports k and 4+k in    | high     | One picker front end per engine and  | nbic_top_tb picker       | pass: nbic_top_tb picker, ports  |
|       | the same 512 cycles. One picker following    |          | one back end for both.               |                          | 0 and 4 in one sweep (T9         |
|       | both streams loses one port of each pair.    |          |                                      |                          | sign-off)                        |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R3    | After power-up the macros hold random        | high     | Per-port average-valid bit, cleared  | nbic_top_tb reset_min,   | pass: nbic_top_tb reset_min (T9  |
|       | values. Random bin power takes tens of       |          | by core reset and grid load, so the  | make reset-x             | sign-off), and make reset-x at   |
|       | sweeps to average out, a random coefficient  |          | first pass writes without averaging  |                          | both levels in T9, with no       |
|       | above 2 makes a bin grow, and unknown values |          | and is not picked. A coefficient     |                          | control output unknown after     |
|       | reach the offer writes.                      |          | load phase runs after every core     |                          | reset                            |
|       |                                              |          | reset release, before any pass.      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R4    | After a re-arm the synchronized cap_done can | high     | The arm carries a sequence bit that  | nbic_top_tb capture,     | pass: nbic_top_tb capture and    |
|       | still show 1 from the previous sweep while   |          | returns with cap_done. A port seen   | nbic_port_tb capture     | nbic_port_tb capture (T9         |
|       | word 0 is rewritten. A port reset during a   |          | in reset at the arm or during the    |                          | sign-off)                        |
|       | capture loses the arm and the sweep waits    |          | wait is skipped for that sweep.      |                          |                                  |
|       | forever.                                     |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R5    | A grid write during a sweep collides with    | medium   | Shadow grid registers, applied at a  | nbic_top_tb grid         | pass: nbic_top_tb grid (T9       |
|       | the engine, which uses the state macro in    |          | sweep boundary in a load phase that  |                          | sign-off)                        |
|       | every cycle, and powers of two grids are     |          | also clears the average-valid bits.  |                          |                                  |
|       | averaged together.                           |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R6    | cfg_in_ready and cfg_in_valid are 1 when     | high     | cfg_in_ready and cfg_out_valid are   | nbic_top_tb reset_core   | pass: nbic_top_tb reset_core (T9 |
|       | rst_core_n falls. The sender counts the word |          | gated after their registers by the   |                          | sign-off)                        |
|       | as sent while the synchronous reset drops    |          | raw reset pin.                       |                          |                                  |
|       | it.                                          |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R7    | With the partition row at y = 0 the clock    | high     | Row raised to y = 8 um with a south  | check_floorplan on the   | pass: run T9, channels of 7.0    |
|       | muxes, test and scan trunks and reset taps   |          | strip for the input registers, muxes | routed top (make         | um, end strips of 7.5 um,        |
|       | have no site, and the end strips of 14.5 um  |          | and trunks. Channels of 7 um and end | nbic_top-targets)        | keep-out clear                   |
|       | exceed the channel limit.                    |          | strips of 7.5 um.                    |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R8    | About 1,000 macro input pins each need 50 ps | medium   | Macro clock pins on the register     | make nbic_top-targets    | pass for the hold budget: 4.2%   |
|       | of hold. With the macro clock 20 to 40 ps    |          | tree, about 50 ps early as listed    |                          | of top cell area and 0.5% in the |
|       | late this costs 4 to 5 buffers a pin, 15 to  |          | scheduled offsets. Unused bits tied. |                          | partition (T9). Open: 14 of 26   |
|       | 19% of the top's cell area against 10%.      |          | Capture write hold fixed inside the  |                          | offsets outside their schedule   |
|       |                                              |          | partition by a minimum output delay. |                          | (T9), in signoff/pending         |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R9    | set_max_delay -datapath_only is rejected by  | medium   | set_max_delay -ignore_clock_latency  | sign-off sdc check,      | pass: every constraint read at   |
|       | OpenSTA (STA-0563) and stops every           |          | with set_false_path -hold.           | signoff --early in CI    | every corner in both modes (T9   |
|       | constraint read.                             |          |                                      |                          | sign-off of both levels), and    |
|       |                                              |          |                                      |                          | signoff --early in CI            |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R10   | All pins of fakeregfile_128x64 are on M4     | medium   | Placed R0 or MY at one end of the    | check_floorplan on the   | pass: run T9, every macro R0 or  |
|       | along one long edge inside an M1 to M4       |          | partition's north edge, with the     | routed top (make         | MY and fixed                     |
|       | obstruction. Rotated to face the partition,  |          | capture pins at that end.            | nbic_top-targets)        |                                  |
|       | the pins are reachable only in the wrong     |          |                                      |                          |                                  |
|       | direction.                                   |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R11   | Port budgets are measured from the top's own | high     | Symbol I/O registers at the top next | sign-off timing, func    | pass: every symbol I/O register  |
|       | registers. With only partition registers     |          | to their pins, on a clk_rxN tree     |                          | meets func hold at SS, TT and FF |
|       | behind the symbol ports the budget falls     |          | balanced to the partition. Latency   |                          | (T9 sign-off). The other func    |
|       | back to the ideal edge, and input hold       |          | stays 3 cycles.                      |                          | hold misses of T9 are in         |
|       | against a late capture clock needs some      |          |                                      |                          | signoff/pending                  |
|       | 4,800 buffers.                               |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R12   | In shift mode every domain runs on scan_clk  | medium   | Crossing exceptions written by       | sign-off timing, shift   | pass for the crossing bounds in  |
|       | and the scan flops still check D. Crossing   |          | register.                            |                          | shift (T9 sign-off). Open: shift |
|       | exceptions written by clock pair then no     |          |                                      |                          | hold misses by up to 61.6 ps on  |
|       | longer apply.                                |          |                                      |                          | 111 endpoints at SS and output   |
|       |                                              |          |                                      |                          | hold by up to 82.8 ps on 378     |
|       |                                              |          |                                      |                          | outputs at FF, from the spread   |
|       |                                              |          |                                      |                          | of the shift clock (T9), in      |
|       |                                              |          |                                      |                          | signoff/pending                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| S1    | A core reset arrives after a header is taken | high     | Reset aborts the packets on both     | nbic_top_tb reset_core,  | pass: nbic_top_tb reset_core and |
|       | and before its data word. After the release  |          | streams and the sender restarts at a | nbic_top_tb config       | config (T9 sign-off)             |
|       | the sender continues with the data word,     |          | header. A header must carry the sync |                          |                                  |
|       | which is taken as a header and executed.     |          | byte 0xA5, and a word without it is  |                          |                                  |
|       |                                              |          | discarded and counted.               |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| S2    | A core reset during a port access changes    | high     | The agent's address, data and write  | nbic_top_tb              | pass: nbic_top_tb access_reset   |
|       | the agent's address or data while the port   |          | registers have no reset and load     | access_reset,            | and nbic_port_tb access (T9      |
|       | can still see the request. A running port    |          | only while the handshake is idle.    | nbic_port_tb access      | sign-off)                        |
|       | then writes a wrong register.                |          | The acknowledge synchronizer resets  |                          |                                  |
|       |                                              |          | to 1.                                |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| S3    | One recovered clock stops. Its agent waits   | high     | Access timeout of 255 cycles and     | nbic_top_tb clock_loss   | pass: nbic_top_tb clock_loss (T9 |
|       | forever for the acknowledge and the sweep    |          | capture timeout of 1023 cycles. The  |                          | sign-off)                        |
|       | for cap_done. Configuration and sweeps then  |          | port is marked lost and skipped      |                          |                                  |
|       | stop for every other port as well.           |          | until its reset is seen.             |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| S4    | A tone moves away from a bin whose averaged  | high     | The current pass's own power must    | nbic_top_tb picker,      | pass: nbic_top_tb picker and     |
|       | power is still above the threshold. The slot |          | also exceed the threshold. A         | nbic_port_tb lock        | nbic_port_tb lock (T9 sign-off)  |
|       | offered there tracks nothing. With a low     |          | programmed minimum release threshold |                          |                                  |
|       | reference, its weight noise can stay above   |          | (RELEASE_MIN) bounds the release     |                          |                                  |
|       | the release threshold, and the slot is never |          | threshold from below.                |                          |                                  |
|       | released.                                    |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| S5    | After a core reset alone the sequence bit    | high     | After the arm acknowledge the sweep  | nbic_top_tb capture      | pass: nbic_top_tb capture (T9    |
|       | restarts at 0, and a port can still show     |          | must see cap_done at 0 and then at   |                          | sign-off), with R14 noted        |
|       | cap_done = 1 with the same cap_seq as the    |          | 1, and only then compare the         |                          |                                  |
|       | new arm. The sweep reads a buffer that is    |          | sequence bit.                        |                          |                                  |
|       | being rewritten.                             |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R13   | A tone of 96 LSB or more can exceed the      | medium   | A slot offered 1280 (80 LSB) or more | nbic_port_tb             | pass: nbic_port_tb acquire_large |
|       | uncancelled tone for the first 1 to 4        |          | subtracts half the decision in its   | acquire_large, model     | (T9 sign-off), and the model     |
|       | windows of 64 cycles after its slot starts,  |          | error for its first lock interval.   | self-check at 96 to 511  | self-check, 126 tones of 96 to   |
|       | whatever the loop settings. The tone is      |          | Every slot skips its first nine      | LSB                      | 511 LSB with a worst window of   |
|       | larger than the slicer's decision distance,  |          | weight updates. The proposed e = r   |                          | -1.30 dB                         |
|       | and the LMS gain at zero weights collapses.  |          | was not built, because its data      |                          |                                  |
|       | Relative to small signals the gain is 0.90   |          | power fails tones below 96 LSB that  |                          |                                  |
|       | at 96 LSB, 0.05 at 128 to 144 LSB and 0.32   |          | the picker can offer above 96 LSB    |                          |                                  |
|       | at 256 LSB (reference model). The products   |          | (greylock-nbic Specification,        |                          |                                  |
|       | formed before the start also move the        |          | section 3.2).                        |                          |                                  |
|       | weights for nine cycles, which fails tones   |          |                                      |                          |                                  |
|       | from 64 LSB.                                 |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R14   | Two core-side faults cannot be seen at the   | low      | None. Both behaviours are covered by | design and review        | open                             |
|       | pins by the top testbench: the sweep leaving |          | design and review only.              |                          |                                  |
|       | out the wait for cap_done low, and the       |          |                                      |                          |                                  |
|       | acknowledge synchronizer resetting to 0.     |          |                                      |                          |                                  |
|       | acc_ack and cap_done cross through identical |          |                                      |                          |                                  |
|       | synchronizers on the same edge.              |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| R15   | The first default loop gains (kp 6, ki 14,   | low      | Rounded integrator step, and new     | nbic_port_tb acquire,    | pass: nbic_port_tb acquire (T9   |
|       | step 4 to 9) never locked.                   |          | defaults kp 6, ki 17, step_acq 2,    | model self-check         | sign-off) and the model          |
|       |                                              |          | step_track 4 (greylock-nbic          |                          | self-check                       |
|       |                                              |          | Specification, section 5.4).         |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C1    | The table of main figures in the             | medium   | The table gives the cells of runs P9 | runs P9 and T6f          | fixed: the table now gives the   |
|       | greylock-nbic Specification still gives      |          | and T6f. The greylock-nbic           |                          | cells of run T9, 25,295 for the  |
|       | 30,422 partition cells (trial synthesis) and |          | Integration Notes, section 1.1, list |                          | partition and 41,017 for the top |
|       | about 210,000 placed. With SLOTS = 1 the     |          | the top's cells by module and what   |                          | at synthesis, about 243,400 in   |
|       | partition is 25,295 cells (run P9) and the   |          | the top holds beyond the plan: the   |                          | all                              |
|       | top 41,133 at synthesis (run T6f), about     |          | Goertzel engines, the symbol I/O     |                          |                                  |
|       | 243,500 in all. The top exceeds its planned  |          | registers, the agents, the pickers,  |                          |                                  |
|       | 18,000 cells by more than two times.         |          | the CORDIC and the enable            |                          |                                  |
|       |                                              |          | multiplexers that replaced the clock |                          |                                  |
|       |                                              |          | gates.                               |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C2    | make signoff has never run end to end from a | medium   | Run make signoff from a clean        | make signoff             | fixed: run T17 is make signoff   |
|       | clean checkout. Runs P9 and T6f were built   |          | checkout.                            |                          | from a clean checkout of         |
|       | stage by stage, and a view that an earlier   |          |                                      |                          | revision e670f2e with an empty   |
|       | stage left behind can go unnoticed. The top  |          |                                      |                          | build folder, run to its end     |
|       | was placed on a partition view whose LEF     |          |                                      |                          | without a break (5 h 7 min); the |
|       | changed afterwards (signoff/pending,         |          |                                      |                          | README gives its figures. The    |
|       | nbic_top:macros).                            |          |                                      |                          | partition ends in SIGNOFF PASS,  |
|       |                                              |          |                                      |                          | the top in SIGNOFF OPEN (only    |
|       |                                              |          |                                      |                          | the mutants' tool row), and make |
|       |                                              |          |                                      |                          | signoff exits with status 2      |
|       |                                              |          |                                      |                          | since the targets check fails on |
|       |                                              |          |                                      |                          | the two items in signoff/pending |
|       |                                              |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C3    | The statuses of this table were out of date. | low      | Every row checked against the        | this table               | fixed by this update             |
|       | R3's four-state simulation was listed as not |          | repository and against runs P9 and   |                          |                                  |
|       | written and R13's acquire_large test as      |          | T6f.                                 |                          |                                  |
|       | being added, and R7 and R10 were listed as   |          |                                      |                          |                                  |
|       | covered in CI, which checks only the         |          |                                      |                          |                                  |
|       | partition's floorplan.                       |          |                                      |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C4    | The header decode from cfg_in_data to the    | high     | The engine registers each word at    | nbic_top_tb (every test  | fixed: func setup +5.8 ps at SS  |
|       | packet state misses setup by 38.6 ps at func |          | the pins and handles it in the next  | sends packets), run T11  | in run T11, and nbic_top_tb      |
|       | SS in run T9 (17 endpoints into              |          | cycle. cfg_in_ready and              | (slack)                  | passes                           |
|       | u_cfg_engine). The 500 ps input budget       |          | cfg_out_valid are 0 for a cycle      |                          |                                  |
|       | leaves 383 ps for the decode at the west     |          | after each word that moves, so each  |                          |                                  |
|       | pins, a 150 um wire and ten gates, and the   |          | stream moves at most one word in two |                          |                                  |
|       | capture registers sit within 13 ps of the    |          | cycles (greylock-nbic Interface      |                          |                                  |
|       | clk_core mean, so no clock skew takes it.    |          | Specification, section 4.1).         |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C5    | Hold in shift mode misses by 61.6 ps at SS   | high     | The route stage first repairs hold   | run T13e (slack, flat    | fixed in sign-off: run T13e      |
|       | (raw resets and symbol inputs into clk_core  |          | in a session of its own with the     | timing)                  | meets shift hold at every corner |
|       | and rx registers) and by 82.8 ps at FF       |          | shift constraints, with a 2.5% wider |                          | (+7.5 ps SS, +1.2 ps FF). Open   |
|       | (outputs of the rx registers) in run T9. The |          | derate on clock paths as margin. The |                          | in flat timing: -3.5 ps at SS    |
|       | flow repaired hold at the functional clocks  |          | sessions read their parasitics       |                          | into partition 0's scan input,   |
|       | only, while in shift the ports are held to   |          | before the constraints, so that the  |                          | see signoff/pending              |
|       | scan_clk's mean arrival in the clk_core      |          | port budgets take sign-off's         |                          |                                  |
|       | tree, which the rx registers lead by up to   |          | reference register. The eco stage    |                          |                                  |
|       | 170 ps at FF.                                |          | swaps the cells and rx I/O registers |                          |                                  |
|       |                                              |          | of shift paths under 3 ps to slower  |                          |                                  |
|       |                                              |          | flavours, and puts hold buffers on   |                          |                                  |
|       |                                              |          | port paths still under 3 ps.         |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C6    | A spine or wider wires for the clk_core      | medium   | Design 4 keeps every clock wire on   | floorplan check (routing | fixed: in run T18 the floorplan  |
|       | trunk would leave the top's routing layers   |          | M4 to M7 at single width, with       | layers), sign-off DRC,   | check passes its routing layer   |
|       | (M1 to M7) or the kit's width rules: the     |          | double spacing on the trunk nets,    | run T18                  | item (M7), the clock nets are    |
|       | trunk at double width broke M4.W.3 in run    |          | and shortens the trunk's long wire   |                          | routed on M4 to M7 as            |
|       | T9.                                          |          | by moving its second repeater        |                          | set_routing_layers gives them,   |
|       |                                              |          | instead.                             |                          | and sign-off's DRC and LVS pass  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C7    | The latest registers are spread over several | high     | Design 4 moves the whole             | make targets (clk_core   | fixed: clk_core insertion 340.2  |
|       | agents' leaves, so mending the one net that  |          | distribution earlier: BUFx16f inner  | insertion), runs T18x    | ps at SS in run T18 (skew 61.0   |
|       | detours (clkbuf_4_0__f, 146 um) leaves the   |          | levels, an SLVT clock mux and the    | and T18                  | ps); no register arrives after   |
|       | maximum near 400 ps.                         |          | second trunk repeater halfway to the |                          | 350 ps                           |
|       |                                              |          | root.                                |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C8    | The records mixed two measures,              | medium   | Every trial is judged on             | record Runs T18x and     | fixed: the record's tables give  |
|       | check_targets' midpoint over all sinks and   |          | check_targets' measure, and a global | T18, sections 4 and 6    | check_targets' figures at the    |
|       | one register's late arrival, where global    |          | route figure is compared only with   |                          | tree stage, at global route and  |
|       | route reads 45 ps above the extracted wires. |          | T16's tree on the same measure.      |                          | extracted                        |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C9    | The eco stage's detailed route (45 minutes)  | medium   | Leaf splits and offset corrections   | runs c4 and T18 (eco     | fixed: no leaf to split in runs  |
|       | was left for last and would be paid by every |          | move to the route stage, ahead of    | stage run time)          | c4 and T18, whose eco stages     |
|       | trial.                                       |          | the detailed route. The eco stage    |                          | took 231 s and 254 s against     |
|       |                                              |          | routes only a leaf still over the    |                          | T17's 3,088 s                    |
|       |                                              |          | limit on the extracted wires.        |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C10   | A fourth tree that reads worse than release  | high     | The tree is chosen by the setting    | run T18 against run T17  | fixed: run T18 passes every      |
|       | 1.5 on some target or sign-off item could    |          | clock_tree_design (3 builds release  |                          | target and sign-off item that    |
|       | have been released.                          |          | 1.5's tree). Design 4 is released    |                          | T17 passed, and the two that T17 |
|       |                                              |          | only if its clean make signoff is no |                          | missed; design 4 is released as  |
|       |                                              |          | worse than T17 on every target and   |                          | 1.6                              |
|       |                                              |          | sign-off item.                       |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C11   | A thirteenth bench run for the rehearsal's   | medium   | The patched bench checks the flag    | make bench               | fixed: the patched bench's       |
|       | test would break the bench's limit of twelve |          | inside its configuration run         | (nbic_top_eco.bench),    | twelve runs pass, and its config |
|       | runs.                                        |          | (+test=config), which gains four     | make rehearsal-bench-bad | run fails on the released RTL at |
|       |                                              |          | checks, and three of its checks      |                          | the first flag read              |
|       |                                              |          | expect bit 16.                       |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C12   | An ECO configuration that shares nbic_top's  | medium   | The rehearsal has its own file and   | signoff lock, runs E1x   | fixed: the lock check passes     |
|       | name would share its output folder, pending  |          | name, signoff/nbic_top_eco.toml,     | and E2x                  | with nbic_top_eco, its sign-off  |
|       | rows and record rows.                        |          | which includes nbic_top's locked     |                          | runs write                       |
|       |                                              |          | limits.                              |                          | build/signoff/nbic_top_eco, and  |
|       |                                              |          |                                      |                          | its pending and record rows are  |
|       |                                              |          |                                      |                          | its own                          |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C13   | If the spares are not released, the          | medium   | make signoff with the spares         | run T21 (make signoff)   | fixed by the release: the spares |
|       | rehearsal has no database to start from.     |          | released builds the rehearsal on the |                          | are released in 1.7 (run T21),   |
|       |                                              |          | release; make rehearsal-signoff with |                          | and make signoff built and       |
|       |                                              |          | SPARE_CELLS=1 and a build folder of  |                          | signed off the rehearsal on it   |
|       |                                              |          | its own would build both levels with |                          | (run E3); the SPARE_CELLS=1 way  |
|       |                                              |          | spares when they are off.            |                          | has not run                      |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C14   | Spares inserted after the tree stage would   | high     | The route stage inserts the spares   | runs P14x, T19x and T20  | fixed: in P14x and T19x          |
|       | be worked around by the route stage's hold   |          | after it writes groute.odb, with     | (cells moved against     | groute.odb is T18's bit for bit, |
|       | repair, setup repair, offset moves and leaf  |          | every other cell locked, ahead of    | groute.odb)              | and in all three no cell moves   |
|       | splits.                                      |          | the detailed route.                  |                          | from groute.odb to the final     |
|       |                                              |          |                                      |                          | database                         |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C15   | OpenROAD refuses to connect or disconnect a  | medium   | The rehearsal clears dont_touch on   | runs E1x and E2x         | fixed: E1x and E2x took 16       |
|       | pin of a dont_touch spare (ODB-0369,         |          | the spares that it takes and no      | (rehearsal log, frozen   | spares each and cleared          |
|       | ODB-0370), and a [frozen] except that        |          | other. The except entry names the    | check)                   | dont_touch on those alone; the   |
|       | matches nothing fails.                       |          | spare flop pattern, which the taken  |                          | frozen check passes 12 of 12     |
|       |                                              |          | flop matches.                        |                          | items, its except allowing the   |
|       |                                              |          |                                      |                          | one new sink                     |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
| C16   | The partition's spares change its views, so  | high     | A clean make signoff of its own,     | runs T20, T21x and T21   | fixed: T20 missed 2 of 26        |
|       | the top is placed anew and may miss targets  |          | judged against T18 on every target.  | (make targets)           | offsets; T21x and T21 meet all   |
|       | that T18's placement met.                    |          | The tree stage reads every offset    |                          | 26 and every other target and    |
|       |                                              |          | before inserting delay buffers, and  |                          | sign-off item that T18 meets     |
|       |                                              |          | the eco stage trims offsets by       |                          |                                  |
|       |                                              |          | threshold swaps.                     |                          |                                  |
+-------+----------------------------------------------+----------+--------------------------------------+--------------------------+----------------------------------+
