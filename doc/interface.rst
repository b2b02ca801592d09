=======================================
greylock-nbic Interface Specification
=======================================

1 Design
========

greylock-nbic has four interfaces: the symbol buses of the eight ports, the
configuration streams on clk_core, the reset and clock pins of every domain,
and the scan ports. Inside the block, the clk_core section reaches each port
partition through a register access handshake and a capture handshake. The
arithmetic behind the registers is given in the greylock-nbic Specification.

All partition outputs are registered. The symbol I/O registers at the top
have no reset. Every symbol bus holds symbol k (k = 0 first in time) in bits
10k+9:10k. A word presented on eqN_sym in clk_rxN cycle t appears on fecN_sym
in cycle t+3.

2 Top ports
===========

2.1 Clocks and resets
---------------------

The clock and reset pins are listed below. Every reset is active low and
asserted asynchronously.

==============  ===  =====  ==========  ====================================
Port            Dir  Width  Clock       Edge
==============  ===  =====  ==========  ====================================
clk_core        in   1      (clock)     north, beside the keep-out
rst_core_n      in   1      async       west
clk_rx0..7      in   1      (clock)     south, in partition N's span
rst_rx0_n..7_n  in   1      async       south, in partition N's span
==============  ===  =====  ==========  ====================================

2.2 Symbol ports
----------------

Each port N has one input and one output bus, listed below.

==============  ===  =====  ==========  ==================================================
Port            Dir  Width  Clock       Edge
==============  ===  =====  ==========  ==================================================
eqN_sym         in   50     clk_rxN     south, in partition N's span
fecN_sym        out  50     clk_rxN     north, ports 0 to 3 west and 4 to 7 east of the
                                        keep-out, in port order
==============  ===  =====  ==========  ==================================================

2.3 Configuration
-----------------

The configuration streams are listed below (section 4).

==============  ===  =====  ==========  ====================================
Port            Dir  Width  Clock       Edge
==============  ===  =====  ==========  ====================================
cfg_in_data     in   32     clk_core    west
cfg_in_valid    in   1      clk_core    west
cfg_in_ready    out  1      clk_core    west
cfg_out_data    out  32     clk_core    west
cfg_out_valid   out  1      clk_core    west
cfg_out_ready   in   1      clk_core    west
==============  ===  =====  ==========  ====================================

2.4 Test
--------

The test ports are listed below. scan_en and test_mode are static in each
mode. scan_core_out is tied to 0 in the RTL and driven once the flow stitches
the chains.

==============  ===  =====  ==========  ====================================
Port            Dir  Width  Clock       Edge
==============  ===  =====  ==========  ====================================
scan_clk        in   1      (clock)     west
scan_en         in   1      static      west
test_mode       in   1      static      west
scan_core_in    in   4      scan_clk    west
scan_core_out   out  4      scan_clk    west
scan_rxN_in     in   4      scan_clk    south, in partition N's span
scan_rxN_out    out  4      scan_clk    south, in partition N's span
==============  ===  =====  ==========  ====================================

3 Partition ports
=================

The ports of ``nbic_port`` are listed below by interface. The edges are those
of the partition outline. The capture write pins sit at the end of the north
edge that faces capture buffer N.

+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
| Interface       | Port      | Dir | Width | Clock    | Edge  | Notes                                     |
+=================+===========+=====+=======+==========+=======+===========================================+
| clock and reset | clk_rx    | in  | 1     | (clock)  | south | clk_rxN after its clock mux               |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | rst_rx_n  | in  | 1     | async    | south | raw pin, synchronized inside              |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
| symbols         | eq_sym    | in  | 50    | clk_rx   | south | from the top's input register             |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | fec_sym   | out | 50    | clk_rx   | north | residual register                         |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
| capture write   | cap_wen   | out | 1     | clk_rx   | north |                                           |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | cap_waddr | out | 7     | clk_rx   | north |                                           |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | cap_wdata | out | 50    | clk_rx   | north | changes only with a word, no reset        |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
| register access | acc_req   | in  | 1     | clk_core | north | synchronized inside                       |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | acc_write | in  | 1     | clk_core | north | held from request to acknowledge          |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | acc_addr  | in  | 8     | clk_core | north | held from request to acknowledge          |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | acc_wdata | in  | 32    | clk_core | north | held from request to acknowledge          |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | acc_ack   | out | 1     | clk_rx   | north |                                           |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | acc_rdata | out | 32    | clk_rx   | north | stable while acc_ack is 1, no reset       |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | cap_done  | out | 1     | clk_rx   | north |                                           |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | cap_seq   | out | 1     | clk_rx   | north |                                           |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
| scan            | scan_en   | in  | 1     | static   | south |                                           |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | test_mode | in  | 1     | static   | south |                                           |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | scan_in   | in  | 4     | scan_clk | south |                                           |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+
|                 | scan_out  | out | 4     | scan_clk | south | tied to 0 in the RTL, stitched by the     |
|                 |           |     |       |          |       | flow                                      |
+-----------------+-----------+-----+-------+----------+-------+-------------------------------------------+

4 Configuration streams
=======================

4.1 Transfers
-------------

cfg_in and cfg_out each carry 32-bit words with valid and ready. A word moves
on a rising clk_core edge at which valid and ready are both 1. The source
holds the word and valid until it moves. The block does so on cfg_out, and
the sender must do so on cfg_in.

The block registers each word at the pins and handles it in the next cycle.
cfg_in_ready is therefore 0 in the cycle after every word taken on cfg_in,
and cfg_out_valid is 0 in the cycle after every word that moves on cfg_out,
so each stream moves at most one word in two cycles.

4.2 Requests
------------

A request packet is a header, followed by one data word for a write. A write
to a target of 9 to 15 still carries its data word. The header fields are
listed below.

=======  ========  ==========================================================
Bits     Field     Value
=======  ========  ==========================================================
31:24    sync      0xA5
23       write     1 write, 0 read
22:19    target    0 to 7 port N, 8 core, 9 to 15 no target
18:16              ignored
15:8     tag       returned in the reply
7:0      address   register address in the target
=======  ========  ==========================================================

4.3 Replies
-----------

Every packet gets a reply of two words. Word 0 is listed below. Word 1 holds
the read data of a read answered OK, or the write reply of a port OFFER write
answered OK (bit 0 accepted), and is 0 otherwise.

=======  ========  ==========================================================
Bits     Field     Value
=======  ========  ==========================================================
31:24    sync      0x5A
23:20    status    status code, listed below
19:16    target    as in the request
15:8     tag       as in the request
7:0      address   as in the request
=======  ========  ==========================================================

The status codes are listed below. Core accesses always return OK.

====  =========  ================================================================
Code  Name       Meaning
====  =========  ================================================================
0     OK         executed
1     RESET      the port is in reset, not executed
2     TIMEOUT    the port did not answer, or is marked lost. An access that timed
                 out may still execute if the port's clock returns without a
                 port reset.
3     READONLY   configuration write to CAPTURE_ARM, PICK_FREQ or PICK_AMPPH
4     BADTARGET  target 9 to 15
====  =========  ================================================================

4.4 Packet flow
---------------

One packet is handled at a time. After the last word of a packet moves,
cfg_in_ready stays 0 until the last word of its reply has moved. A word that
arrives where a header is expected and does not carry 0xA5 in bits 31:24 is
taken, discarded and counted in HEADER_ERRORS, and gets no reply. Data words
are not checked. A core reset aborts the packets in progress on both streams
(section 10.1).

5 Core registers
================

The core registers are reached with target 8. They are listed below. Reads
of unmapped addresses return 0, and writes to unmapped addresses or to
read-only registers are ignored. Every core access returns OK, and the reply
to a core write carries data 0. A write stores only the bits of the fields
listed.

=====  ==============  ======  ==========  ===============================================
Addr   Name            Access  Reset       Fields
=====  ==============  ======  ==========  ===============================================
0x00   ID              RO      0x4E424943
0x01   SWEEP_CTRL      RW      0           [0] run, [1] single (reads 0)
0x02   SWEEP_STATUS    RO      0           [0] sweeping, [1] loading, [31:16] sweeps
0x03   SWEEP_CYCLES    RO      0           cycle count of the last complete sweep
0x04   GRID_BASE       RW      0           [23:0] frequency word of bin 0
0x05   GRID_STEP       RW      26214       [23:0] bin spacing
0x06   PASS_WORDS      RW      128         [7:0] capture words per pass, 1 to 128
0x07   BIN_COUNT       RW      255         [7:0] bins - 1, at least 15
0x08   AVG_SHIFT       RW      1           [2:0] averaging shift
0x09   PEAK_THRESHOLD  RW      4096        [31:0] candidate power threshold
0x0A   PEAK_DISTANCE   RW      52429       [23:0] minimum distance to an active slot
0x0B   AMP_SCALE       RW      31838       [15:0] amplitude scale
0x0C   PORT_ENABLE     RW      0xFF        [7:0] one bit per port
0x0D   PORT_STATE      RO      (below)     4 bits per port
0x0E   HEADER_ERRORS   RO      0           [15:0] saturating count
0x0F   OFFERS          RO      0           [15:0] accepted, [31:16] offered
0x10   BIN_SELECT      RW      0           [10:8] port, [7:0] bin
0x11   BIN_POWER       RO      (macro)     power word of the selected port and bin
=====  ==============  ======  ==========  ===============================================

Writing run = 1 repeats sweeps. Writing run = 0 lets a running sweep finish
and starts no other. Writing single = 1 requests one sweep. The request is
held until the next sweep starts, so a request written during a sweep with
run = 0 gives one more sweep after it. Every single request written before a
sweep starts is taken by that sweep, whether run or the request started it.
The sweep count in SWEEP_STATUS counts completed sweeps and wraps at 16 bits.

GRID_BASE, GRID_STEP, PASS_WORDS and BIN_COUNT are shadows. They read back
the value stored, which takes effect in the load phase before the next
sweep. A PASS_WORDS value of 0 is stored as 1 and values above 128 as 128.
BIN_COUNT values below 15 are stored as 15. AVG_SHIFT,
PEAK_THRESHOLD, PEAK_DISTANCE, AMP_SCALE and PORT_ENABLE are latched at each
sweep start. A port whose PORT_ENABLE bit is 0 is not armed and is skipped.

PORT_STATE holds port p in bits 4p+3:4p. Bit 4p is in reset (port_in_reset),
bit 4p+1 lost, bit 4p+2 av and bit 4p+3 skipped in the last sweep. The
in-reset bits reset to 1 and follow the pins within three cycles after the
core reset is released. The other bits reset to 0. The skipped bit of a port
is updated when its pass starts.

Both counts of OFFERS saturate at 0xFFFF, as HEADER_ERRORS does. The offered
count counts every OFFER write of the picker that completes, whatever its
status, and the accepted count those answered OK with the accepted bit set.

A BIN_POWER read returns the word at the bin selected by BIN_SELECT in that
port's bin power macro. The read waits for a cycle in which the port's engine
uses none of its four bin power macros (section 9).

6 Port registers
================

The port registers are reached with target 0 to 7 through the port's access
agent. They are listed below. Reads of unmapped and write-only addresses
return 0, and writes to unmapped addresses or to read-only registers are
ignored. A write stores only the bits of the fields listed.

=====  ===============  ===================  ==========  ================================================
Addr   Name             Access               Reset       Fields
=====  ===============  ===================  ==========  ================================================
0x00   PORT_INFO        RO                   0x00000101  [3:0] SLOTS, [15:8] version 1
0x01   CAPTURE_ARM      WO, sweep only                   [0] seq
0x02   CAPTURE_STATUS   RO                   0           [0] cap_done, [1] cap_seq, [2] capturing (1 from
                                                         the edge after the arm until cap_done rises)
0x03   CONTROL          RW                   0           [0] bypass
0x04   PICK_FREQ        RW, picker writes    0           [23:0] offered frequency (set 0)
0x05   PICK_AMPPH       RW, picker writes    0           [13:0] amp, [31:16] phase16 (set 0)
0x06   CFG_FREQ         RW                   0           [23:0] offered frequency (set 1)
0x07   CFG_AMPPH        RW                   0           [13:0] amp, [31:16] phase16 (set 1)
0x08   OFFER            WO, reads last       0           write [3:0] slot, [4] set; read [0] accepted
0x09   STEP             RW                   0x00000402  [4:0] step_acq, [12:8] step_track
0x0A   LOCK             RW                   0x04020304  fields listed below
0x0B   RELEASE_MIN      RW                   32          [13:0] release_min
0x0C   LOOP             RW                   0x00001106  [4:0] kp, [12:8] ki
=====  ===============  ===================  ==========  ================================================

The LOCK fields are listed below.

=======  ===============  =====
Bits     Field            Reset
=======  ===============  =====
3:0      lock_interval    4
11:8     lock_tol         3
19:16    release_shift    2
27:24    release_count    4
=======  ===============  =====

Slot s has six registers at 0x10 + 8s, so slot 0 is at 0x10 to 0x15. The
addresses of slots at or above SLOTS are unmapped, and with one slot 0x18 to
0x1D read 0. The slot registers are listed below by offset.

======  =============  ======  ============================================================
Offset  Name           Access  Fields
======  =============  ======  ============================================================
+0      SLOT_STATUS    RO      [0] active, [8:4] step, [9] locked (step = step_track)
+1      SLOT_FREQ      RO      [23:0] F + I (wrap 24)
+2      SLOT_WEIGHT    RO      [15:0] wi, [31:16] wq, each sign-extended from 14 bits
+3      SLOT_AMP       RO      [13:0] m, [29:16] ref
+4      SLOT_RELEASE   WO      any write releases the slot
+5      SLOT_PHASE     RO      [23:0] P
======  =============  ======  ============================================================

A write to OFFER is accepted when the slot index is below SLOTS and that slot
is inactive in the cycle in which the write executes. An accepted offer
starts the slot from the staging set named by bit 4 (0 for PICK_FREQ and
PICK_AMPPH, 1 for CFG_FREQ and CFG_AMPPH). The write reply and later reads of
OFFER give the accepted bit. Configuration may write OFFER with either set.

The locked bit of SLOT_STATUS compares the slot's step with step_track even
for an idle slot, whose step is 0, so it reads 1 on an idle slot when
step_track is 0.

7 Port access handshake
=======================

Each port has one access agent in the clk_core section. It serves one access
at a time, with the requesters in fixed priority: sweep (capture arms), then
the picker back end, then configuration. Agents of different ports work
independently. An access goes through the following steps.

1. In IDLE the agent takes the highest-priority request. Some requests are
   answered at once, without a handshake. The checks are made in this order:
   READONLY for a configuration write to address 0x01, 0x04 or 0x05, RESET
   if port_in_reset is 1, and TIMEOUT if the port is marked lost.
2. In LOAD the agent waits until the synchronized acc_ack is 0. On the edge
   that leaves LOAD it loads acc_write, acc_addr and acc_wdata and raises
   acc_req. The field registers have no reset and load only on this edge,
   while acc_req and the synchronized acc_ack are both 0.
3. In REQ the agent holds acc_req at 1.
4. The partition synchronizes acc_req through two clk_rx flops (req_s). In a
   cycle t in which req_s is 1 and acc_ack is 0, the access executes. A read
   puts the register value on acc_rdata at t+1. A write updates the register
   at t+1 and puts the write reply on acc_rdata (the accepted bit for OFFER, 0
   otherwise). acc_ack is 1 from t+1. The fields are used only in cycle t.
5. When the synchronized acc_ack is 1, the agent answers its requester with
   acc_rdata and status OK, and acc_req falls on the same edge.
6. In a cycle in which req_s is 0 and acc_ack is 1, the partition drives
   acc_ack to 0 at the next edge.
7. In DROP the agent waits for the synchronized acc_ack to be 0, then returns
   to IDLE. The next access can start only after that.

The acknowledge synchronizer resets to 1, so after a core reset the agent
waits in LOAD until it has seen acc_ack low. The synchronized acc_ack
must fall within 255 clk_core cycles of entering LOAD, rise within 255 cycles
after acc_req rose, and fall within 255 cycles after acc_req fell. A timeout
in LOAD or REQ returns TIMEOUT, drops acc_req and marks the port lost. A
timeout in DROP marks the port lost without a further status, because the
access has already been answered. A lost port answers every request at once
with TIMEOUT and is skipped by the sweep until port_in_reset is seen 1. The
flag then clears and normal reset handling follows. A core reset also clears
it. If the port enters reset while the agent is in LOAD or REQ, the agent
returns RESET and drops acc_req if it was raised. In DROP, port_in_reset ends
the wait.

8 Capture handshake
===================

The sweep captures each port through its agent and the cap_done and cap_seq
outputs, which the core passes through their own two-flop synchronizers
(reset 0). Each port has a core-side sequence bit, reset to 0. A capture goes
through the following steps.

1. The sweep writes the inverse of the port's sequence bit to CAPTURE_ARM
   (wdata[0] = seq).
2. The partition executes the arm. No word is written in the arm's own
   cycle. cap_done falls at the next edge while cap_seq keeps its value, and
   the snapshot writes words 0 to 127 on cap_wen, cap_waddr and cap_wdata in
   the 128 following cycles.
3. On the edge that registers word 127, cap_done rises and cap_seq takes the
   armed seq. cap_done holds until the next arm, and cap_seq until the next
   snapshot completes.
4. When the arm is acknowledged with OK, the sequence bit takes the armed
   value. The sweep then waits to see the synchronized cap_done at 0, and
   then at 1 together with the synchronized cap_seq equal to the sequence
   bit. Only then is the capture buffer read.

Because cap_done stays 0 for at least 128 clk_rx cycles, the synchronized 0 is
always seen. Waiting for it rejects a cap_done left at 1 by an earlier capture
even when its cap_seq happens to match, as after a core reset alone. If the
sequence is not complete 1023 clk_core cycles after the arm acknowledge, the
port is marked lost and skipped. A normal capture completes about 130 cycles
after the acknowledge, an eighth of the timeout. An arm answered with any
status other than OK leaves the sequence bit unchanged, and the port is
skipped for this sweep, as is a port seen in reset during the wait. An arm
during a snapshot restarts it at word 0 with the new seq. A partition reset
aborts the snapshot with cap_done, cap_seq, cap_wen and cap_waddr at 0.

9 Concurrent requests
=====================

Where two requests can collide on one address or resource, the outcome is
listed below. Where it says the order is free, a testbench must accept either
outcome.

+----------------------------+----------------------------------------------------------------+
| Case                       | Outcome                                                        |
+============================+================================================================+
| picker and configuration   | The two use separate staging sets, and configuration writes to |
| on one slot                | PICK_FREQ and PICK_AMPPH return READONLY. The agent serves one |
|                            | access at a time, the picker before configuration. Only the    |
|                            | first OFFER to execute on a free slot is accepted, and the     |
|                            | other returns accepted = 0. The picker's accesses for one      |
|                            | candidate are not atomic. A configuration access can fall      |
|                            | between them.                                                  |
+----------------------------+----------------------------------------------------------------+
| picker OFFER and           | The agent executes the two in the order in which it takes      |
| configuration write to one | them, the picker first when both wait in one cycle. A          |
| slot                       | configuration OFFER that starts the slot between the picker's  |
|                            | SLOT_STATUS read and its OFFER makes the picker's OFFER        |
|                            | refused, which OFFERS counts as offered and not accepted. A    |
|                            | configuration SLOT_RELEASE that executes after the picker's    |
|                            | OFFER releases the slot that the picker started.               |
+----------------------------+----------------------------------------------------------------+
| slot release and OFFER in  | When a slot releases itself in the cycle in which an OFFER to  |
| one cycle                  | it executes, the release comes first and the offer is          |
|                            | accepted.                                                      |
+----------------------------+----------------------------------------------------------------+
| grid write in mid-sweep    | The write goes to the shadow. The running sweep and its picker |
|                            | keep the grid of the pass. A load phase applies the grid and   |
|                            | clears every av bit once the sweep has ended and the picker    |
|                            | back end is idle with both lists taken.                        |
+----------------------------+----------------------------------------------------------------+
| grid write and load phase  | A grid write that executes in the cycle in which a load takes  |
| in one cycle               | the shadows is not in that load, but it leaves load_pending    |
|                            | set, so a second load applies it before the next sweep starts. |
|                            | Every sweep that starts after a grid write has executed uses   |
|                            | the written value.                                             |
+----------------------------+----------------------------------------------------------------+
| SWEEP_CTRL write and sweep | A single request written in the cycle in which a sweep starts  |
| start in one cycle         | is kept and gives one more sweep. A run bit written then takes |
|                            | effect at the next sweep boundary.                             |
+----------------------------+----------------------------------------------------------------+
| BIN_POWER read and engine  | The engine goes first. The read waits for a cycle in which the |
| write                      | port's engine uses none of its four bin power macros. A read   |
|                            | during the last symbol of the port's pass returns the value    |
|                            | before or after that pass's write, and the order is free.      |
+----------------------------+----------------------------------------------------------------+
| capture arm and running    | Configuration cannot arm (READONLY). The sweep arms only the   |
| pass                       | ports of the next pass, never a port whose buffer is being     |
|                            | read.                                                          |
+----------------------------+----------------------------------------------------------------+
| capture arm and port reset | An arm requested while port_in_reset is 1 returns RESET at     |
|                            | once, leaves the sequence bit unchanged and the port is        |
|                            | skipped. A reset that falls during the arm's handshake returns |
|                            | RESET or OK, and the order is free. After OK the snapshot is   |
|                            | aborted, the port is seen in reset during the wait and is      |
|                            | skipped. A reset after the sequence has been seen leaves the   |
|                            | pass unchanged, because a port reset does not clear the        |
|                            | capture buffer. The picker's accesses for that port return     |
|                            | RESET while it is in reset, and its candidates are dropped.    |
+----------------------------+----------------------------------------------------------------+
| access to a port in reset  | RESET at once, without a handshake, from the third clk_core    |
|                            | cycle after rst_rxN_n falls until port_in_reset is seen 0, at  |
|                            | most three cycles after it rises. A request already in LOAD or |
|                            | REQ when the reset falls is answered as in section 10.2.       |
+----------------------------+----------------------------------------------------------------+
| port whose clock stops     | TIMEOUT after 255 cycles, and the port is marked lost. Every   |
|                            | later access returns TIMEOUT at once and the sweep skips the   |
|                            | port until its reset is seen. The other ports keep sweeping    |
|                            | and answering. A port whose clock stops during a capture wait  |
|                            | is marked lost after 1023 cycles and skipped.                  |
+----------------------------+----------------------------------------------------------------+
| write to a latched         | AVG_SHIFT, PEAK_THRESHOLD, PEAK_DISTANCE, AMP_SCALE and        |
| register in mid-sweep      | PORT_ENABLE take the new value at the next sweep start. A      |
|                            | write that executes in the cycle in which a sweep starts is    |
|                            | latched at the sweep start after it.                           |
+----------------------------+----------------------------------------------------------------+

10 Resets at the interface
==========================

10.1 Core reset
---------------

cfg_in_ready and cfg_out_valid are gated by the raw rst_core_n, so no word
moves in the cycle in which the reset arrives. The outcomes for each step of
a transfer are listed below.

+---------------------------------+------------------------------------------------------------+
| Step when rst_core_n falls      | Outcome                                                    |
+=================================+============================================================+
| cfg_in word offered             | not taken                                                  |
+---------------------------------+------------------------------------------------------------+
| header taken, data word pending | packet aborted, no reply                                   |
+---------------------------------+------------------------------------------------------------+
| packet taken, reply pending     | reply aborted, and the access may or may not have executed |
+---------------------------------+------------------------------------------------------------+
| cfg_out word offered            | not taken, and the rest of the reply is dropped            |
+---------------------------------+------------------------------------------------------------+
| agent in IDLE or LOAD           | nothing is sent to the port                                |
+---------------------------------+------------------------------------------------------------+
| agent in REQ, before execution  | acc_req falls. The port executes the access once or not at |
|                                 | all, and the order is free.                                |
+---------------------------------+------------------------------------------------------------+
| agent in REQ, after execution   | the access has executed once, and no status is returned    |
+---------------------------------+------------------------------------------------------------+
| agent in DROP                   | the handshake completes at the port                        |
+---------------------------------+------------------------------------------------------------+
| sweep waiting for a capture     | the snapshot completes at the port, and the next arm       |
|                                 | rejects its cap_done (section 8)                           |
+---------------------------------+------------------------------------------------------------+

After rst_core_n rises, cfg_in_ready and cfg_out_valid stay 0 until the
reset synchronizer has released the core, at least two clk_core edges. After
the release, the sender must restart at a header and the receiver must
discard a partial reply. Only whole replies are sent from then on. A data
word sent after the release where a header is expected is discarded and
counted in HEADER_ERRORS, unless its top byte happens to be 0xA5. A port
never executes a torn access, because the agent's address, data and write
registers keep their values through the reset and load only while the
handshake is idle. The core reset also clears every lost flag.

10.2 Port reset
---------------

A port reset returns every register of the partition to its reset value and
drives acc_ack, cap_done, cap_seq, cap_wen and cap_waddr to 0. acc_rdata and
cap_wdata have no reset and keep their values. In four-state simulation they
count as data, which may be unknown until the first access or capture word.
The outcomes are listed below.

+---------------------------------+------------------------------------------------------------+
| Step when rst_rxN_n falls       | Outcome                                                    |
+=================================+============================================================+
| agent in IDLE or LOAD           | The pending request is answered RESET once port_in_reset   |
|                                 | is seen.                                                   |
+---------------------------------+------------------------------------------------------------+
| agent in REQ                    | The agent drops acc_req and returns RESET when it sees     |
|                                 | port_in_reset, or OK if the acknowledge of an access that  |
|                                 | executed is seen first, and the order is free. A read      |
|                                 | answered OK returns the data it read, because acc_rdata    |
|                                 | keeps its value. A write that has executed is overwritten  |
|                                 | by the reset values.                                       |
+---------------------------------+------------------------------------------------------------+
| agent in DROP                   | acc_ack falls with the reset and the handshake completes.  |
|                                 | The access has already returned OK.                        |
+---------------------------------+------------------------------------------------------------+
| snapshot in progress            | aborted, and the sweep skips the port                      |
+---------------------------------+------------------------------------------------------------+
| first access after release      | executes normally                                          |
+---------------------------------+------------------------------------------------------------+

Every reset pin must stay low for at least 10 ns (greylock-nbic
Specification, section 8.5), with the domain's clock running.
