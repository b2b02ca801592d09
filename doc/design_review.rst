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
Specification.

The findings are listed below. A test is named by its testbench and test
name (nbic_top_tb selects a test with +test=NAME), and a run by the flow step
that checks it. Every fix has a covering test or run. The status of a row is
planned until that test or run has passed.

+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| ID  | Failing case                                 | Severity | Fix                                  | Covered by           | Status  |
+=====+==============================================+==========+======================================+======================+=========+
| R1  | A slot started with a weight preset at the   | high     | The slot starts at the offered       | nbic_port_tb acquire | planned |
|     | offered phase. The phase is measured at      |          | frequency with zero weights and the  |                      |         |
|     | least 327,680 core cycles (1.64 M symbols)   |          | acquisition step. The offered        |                      |         |
|     | before the slot starts, with the frequency   |          | amplitude becomes the lock reference |                      |         |
|     | known to half a grid step (7.8e-4 cycles per |          | and the phase seeds the NCO. The     |                      |         |
|     | symbol), so it is wrong by over 1,000 turns. |          | phase loop pulls in half a grid      |                      |         |
|     | A preset weight at a wrong phase leaves up   |          | step.                                |                      |         |
|     | to twice the tone.                           |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R2  | Engines 0 and 1 finish ports k and 4+k in    | high     | One picker front end per engine and  | nbic_top_tb workload | planned |
|     | the same 512 cycles. One picker following    |          | one back end for both.               |                      |         |
|     | both streams loses one port of each pair.    |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R3  | After power-up the macros hold random        | high     | Per-port average-valid bit, cleared  | nbic_top_tb          | planned |
|     | values. Random bin power takes tens of       |          | by core reset and grid load, so the  | reset_min,           |         |
|     | sweeps to average out, a random coefficient  |          | first pass writes without averaging  | four-state reset     |         |
|     | above 2 makes a bin grow, and unknown values |          | and is not picked. A coefficient     | simulation           |         |
|     | reach the offer writes.                      |          | load phase runs after every core     |                      |         |
|     |                                              |          | reset release, before any pass.      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R4  | After a re-arm the synchronized cap_done can | high     | The arm carries a sequence bit that  | nbic_top_tb capture, | planned |
|     | still show 1 from the previous sweep while   |          | returns with cap_done. A port seen   | nbic_port_tb capture |         |
|     | word 0 is rewritten. A port reset during a   |          | in reset at the arm or during the    |                      |         |
|     | capture loses the arm and the sweep waits    |          | wait is skipped for that sweep.      |                      |         |
|     | forever.                                     |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R5  | A grid write during a sweep collides with    | medium   | Shadow grid registers, applied at a  | nbic_top_tb grid     | planned |
|     | the engine, which uses the state macro in    |          | sweep boundary in a load phase that  |                      |         |
|     | every cycle, and powers of two grids are     |          | also clears the average-valid bits.  |                      |         |
|     | averaged together.                           |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R6  | cfg_in_ready and cfg_in_valid are 1 when     | high     | cfg_in_ready and cfg_out_valid are   | nbic_top_tb          | planned |
|     | rst_core_n falls. The sender counts the word |          | gated after their registers by the   | reset_core           |         |
|     | as sent while the synchronous reset drops    |          | raw reset pin.                       |                      |         |
|     | it.                                          |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R7  | With the partition row at y = 0 the clock    | high     | Row raised to y = 8 um with a south  | floorplan check in   | planned |
|     | muxes, test and scan trunks and reset taps   |          | strip for the input registers, muxes | CI                   |         |
|     | have no site, and the end strips of 14.5 um  |          | and trunks. Channels of 7 um and end |                      |         |
|     | exceed the channel limit.                    |          | strips of 7.5 um.                    |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R8  | About 1,000 macro input pins each need 50 ps | medium   | Macro clock pins on the register     | hold-buffer and      | planned |
|     | of hold. With the macro clock 20 to 40 ps    |          | tree, about 50 ps early as listed    | offset scripts       |         |
|     | late this costs 4 to 5 buffers a pin, 15 to  |          | scheduled offsets. Unused bits tied. |                      |         |
|     | 19% of the top's cell area against 10%.      |          | Capture write hold fixed inside the  |                      |         |
|     |                                              |          | partition by a minimum output delay. |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R9  | set_max_delay -datapath_only is rejected by  | medium   | set_max_delay -ignore_clock_latency  | signoff --early in   | planned |
|     | OpenSTA (STA-0563) and stops every           |          | with set_false_path -hold.           | CI                   |         |
|     | constraint read.                             |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R10 | All pins of fakeregfile_128x64 are on M4     | medium   | Placed R0 or MY at one end of the    | floorplan check in   | planned |
|     | along one long edge inside an M1 to M4       |          | partition's north edge, with the     | CI                   |         |
|     | obstruction. Rotated to face the partition,  |          | capture pins at that end.            |                      |         |
|     | the pins are reachable only in the wrong     |          |                                      |                      |         |
|     | direction.                                   |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R11 | Port budgets are measured from the top's own | high     | Symbol I/O registers at the top next | sign-off timing,     | planned |
|     | registers. With only partition registers     |          | to their pins, on a clk_rxN tree     | func                 |         |
|     | behind the symbol ports the budget falls     |          | balanced to the partition. Latency   |                      |         |
|     | back to the ideal edge, and input hold       |          | stays 3 cycles.                      |                      |         |
|     | against a late capture clock needs some      |          |                                      |                      |         |
|     | 4,800 buffers.                               |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| R12 | In shift mode every domain runs on scan_clk  | medium   | Crossing exceptions written by       | sign-off timing,     | planned |
|     | and the scan flops still check D. Crossing   |          | register.                            | shift                |         |
|     | exceptions written by clock pair then no     |          |                                      |                      |         |
|     | longer apply.                                |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| S1  | A core reset arrives after a header is taken | high     | Reset aborts the packets on both     | nbic_top_tb          | planned |
|     | and before its data word. After the release  |          | streams and the sender restarts at a | reset_core,          |         |
|     | the sender continues with the data word,     |          | header. A header must carry the sync | nbic_top_tb config   |         |
|     | which is taken as a header and executed.     |          | byte 0xA5, and a word without it is  |                      |         |
|     |                                              |          | discarded and counted.               |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| S2  | A core reset during a port access changes    | high     | The agent's address, data and write  | nbic_top_tb          | planned |
|     | the agent's address or data while the port   |          | registers have no reset and load     | access_reset,        |         |
|     | can still see the request. A running port    |          | only while the handshake is idle.    | nbic_port_tb access  |         |
|     | then writes a wrong register.                |          | The acknowledge synchronizer resets  |                      |         |
|     |                                              |          | to 1.                                |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| S3  | One recovered clock stops. Its agent waits   | high     | Access timeout of 255 cycles and     | nbic_top_tb          | planned |
|     | forever for the acknowledge and the sweep    |          | capture timeout of 1023 cycles. The  | clock_loss           |         |
|     | for cap_done. Configuration and sweeps then  |          | port is marked lost and skipped      |                      |         |
|     | stop for every other port as well.           |          | until its reset is seen.             |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| S4  | A tone moves away from a bin whose averaged  | high     | The current pass's own power must    | nbic_top_tb picker,  | planned |
|     | power is still above the threshold. The slot |          | also exceed the threshold. A         | nbic_port_tb lock    |         |
|     | offered there tracks nothing. With a low     |          | programmed minimum release threshold |                      |         |
|     | reference, its weight noise can stay above   |          | (RELEASE_MIN) bounds the release     |                      |         |
|     | the release threshold, and the slot is never |          | threshold from below.                |                      |         |
|     | released.                                    |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
| S5  | After a core reset alone the sequence bit    | high     | After the arm acknowledge the sweep  | nbic_top_tb capture  | planned |
|     | restarts at 0, and a port can still show     |          | must see cap_done at 0 and then at   |                      |         |
|     | cap_done = 1 with the same cap_seq as the    |          | 1, and only then compare the         |                      |         |
|     | new arm. The sweep reads a buffer that is    |          | sequence bit.                        |                      |         |
|     | being rewritten.                             |          |                                      |                      |         |
+-----+----------------------------------------------+----------+--------------------------------------+----------------------+---------+
