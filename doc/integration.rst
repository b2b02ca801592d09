================================
greylock-nbic Integration Notes
================================

1 Block
=======

greylock-nbic sits between the eight equalizers and the FEC decoders of the
PHY. It takes five 10-bit soft symbols per clk_rxN cycle from each equalizer
and returns them to the FEC decoder three cycles later with the tracked tones
removed. Each port tracks one tone in this revision (PORT_INFO bits 3:0 give
the count). A sweep of all eight ports takes 1.234 ms at the default
settings, and its measured length is given in section 1.2. The block is
configured in band over two 32-bit valid/ready streams on clk_core. The
ports and registers are specified in the greylock-nbic Interface
Specification.

The block is built at two levels. The port partition ``nbic_port`` is
hardened once and placed eight times in the top ``nbic_top``.

.. include:: release_tables.rst
   :start-after: .. section run begin
   :end-before: .. section run end

They are written by tools/release_tables.py (make release-tables), and each
names its run. A figure outside them names the run that produced it.
Figures that rest on the typical-only views of the SRAM macros are
estimates.

1.1 Size
--------

.. include:: release_tables.rst
   :start-after: .. section cells begin
   :end-before: .. section cells end

The plan allowed about 18,000 cells for the top logic (greylock-nbic
Specification, section 11), and the top holds more than twice that. The two
Goertzel engines alone take about 24,800 cells, with their multipliers
built as pipelined Booth rows since run T2. The top also holds the symbol
I/O registers at its pins (greylock-nbic Design Review, R11), the eight port
access agents, the two picker front ends, the picker back end and the
common CORDIC. Since run T6b the top infers no clock gates on clk_core, and
every register enable became a multiplexer ahead of its flop. In run T6b
this alone grew the top from 33,373 to 41,133 cells at synthesis.

The top's cells by module are listed below. They come from a synthesis of
the RTL of run T6f with the flow's own script and settings, but with the
hierarchy kept. It gives 42,257 cells, 2.7% more than the flattened netlist
of T6f, because constants and unused outputs are not propagated across
module boundaries. The enable multiplexers are counted in their modules.

===========================================  =========  ======  ======
Module                                       Instances  Cells   Flops
===========================================  =========  ======  ======
Goertzel engine (nbic_goertzel)              2          24,812  3,206
port access agent and its ack synchronizer   8          3,376   760
picker back end (nbic_picker_back)           1          2,814   403
picker front end (nbic_picker_front)         2          2,324   430
core registers (nbic_core_regs)              1          2,085   390
CORDIC (nbic_cordic)                         1          2,040   204
symbol I/O registers (nbic_rx_io)            8          1,600   800
sweep controller (nbic_sweep_ctrl)           1          1,329   214
configuration engine (nbic_cfg_engine)       1          948     126
capture buffer wrapper, tie cells            8          624     0
capture and port reset synchronizers         24         144     48
top-level logic of nbic_top                  1          126     0
clock mux (nbic_clock_mux)                   9          27      0
core reset synchronizer                      1          8       2
total                                                   42,257  6,583
===========================================  =========  ======  ======

1.2 Sign-off
------------

Each level is judged by its whole sign-off run and by the project's own
checks, which make signoff runs after it.

.. include:: release_tables.rst
   :start-after: .. section verdict begin
   :end-before: .. section verdict end

make targets holds the finished levels to the cell, clock and offset targets
that sign-off leaves to the project. Its clock rows are given in section 4.2
and its offset rows in section 4.4.

.. include:: release_tables.rst
   :start-after: .. section targets begin
   :end-before: .. section targets end

.. include:: release_tables.rst
   :start-after: .. section cell_targets begin
   :end-before: .. section cell_targets end

The top testbench measures a default sweep at the configuration pins and
checks it against the block's own count in SWEEP_CYCLES.

.. include:: release_tables.rst
   :start-after: .. section sweep begin
   :end-before: .. section sweep end

2 Outline and pins
==================

2.1 Outline and keep-out
------------------------

.. include:: release_tables.rst
   :start-after: .. section outline begin
   :end-before: .. section outline end

In run T11 the eight partitions stood in a row at y = 8.1 um on a pitch of
54.96 um, with 7.0 um channels and 7.5 um end strips. The plan gave about
384 x 240 um (greylock-nbic Specification, section 9). The die is wider
because each partition came out wider than the 40 um planned, and its
height follows from the 1.6:1 outline.

The core PLL is placed in a keep-out of 0.4 of the die width by 0.25 of its
height, a tenth of the die area, at the middle of the north edge. The
keep-out and its 5 um halo are listed below (run T11).

==================  ====================  ====================  ==============
Area                x (um)                y (um)                Size (um)
==================  ====================  ====================  ==============
keep-out            134.282 to 313.324    209.790 to 279.720    179.04 x 69.93
keep-out with halo  129.282 to 318.324    204.790 to 279.720    189.04 x 74.93
==================  ====================  ====================  ==============

The area with its halo holds a placement blockage and routing obstructions
on M1 to M7, and no cell lies in it (run T11). Only the block's M8 and M9
supply mesh crosses it.

2.2 Pins
--------

The signal pins are placed on three edges at a pitch of 0.192 um, on M5 on
the north and south edges and on M4 on the west edge. Bus bits run in
ascending order from west to east, and on the west edge from south to
north. The pins are listed below by edge in port order, with their extent
along the edge in the routed top of run T11. The east edge carries no pin.

=====  ========================================================  ====================  =====
Edge   Pins, in order                                            Extent (um)           Layer
=====  ========================================================  ====================  =====
south  scan_rx0_in, eq0_sym, clk_rx0, rst_rx0_n, scan_rx0_out    x 25.836 to 37.164    M5
south  scan_rx1_in, eq1_sym, clk_rx1, rst_rx1_n, scan_rx1_out    x 80.796 to 92.124    M5
south  scan_rx2_in, eq2_sym, clk_rx2, rst_rx2_n, scan_rx2_out    x 135.708 to 147.036  M5
south  scan_rx3_in, eq3_sym, clk_rx3, rst_rx3_n, scan_rx3_out    x 190.716 to 202.044  M5
south  scan_rx4_in, eq4_sym, clk_rx4, rst_rx4_n, scan_rx4_out    x 245.628 to 256.956  M5
south  scan_rx5_in, eq5_sym, clk_rx5, rst_rx5_n, scan_rx5_out    x 300.588 to 311.916  M5
south  scan_rx6_in, eq6_sym, clk_rx6, rst_rx6_n, scan_rx6_out    x 355.548 to 366.876  M5
south  scan_rx7_in, eq7_sym, clk_rx7, rst_rx7_n, scan_rx7_out    x 410.460 to 421.788  M5
north  fec0_sym                                                  x 12.444 to 21.852    M5
north  fec1_sym                                                  x 44.460 to 53.868    M5
north  fec2_sym                                                  x 76.524 to 85.932    M5
north  fec3_sym                                                  x 108.588 to 117.996  M5
north  clk_core                                                  x 127.308             M5
north  fec4_sym                                                  x 329.676 to 339.084  M5
north  fec5_sym                                                  x 361.740 to 371.148  M5
north  fec6_sym                                                  x 393.756 to 403.164  M5
north  fec7_sym                                                  x 425.820 to 435.228  M5
west   rst_core_n, cfg_in_valid, cfg_in_ready, cfg_in_data,      y 206.268 to 221.436  M4
       cfg_out_valid, cfg_out_ready, cfg_out_data, test_mode,
       scan_clk, scan_en, scan_core_in, scan_core_out
=====  ========================================================  ====================  =====

Each port's south group is centred on its partition. The FEC outputs of
ports 0 to 3 lie west of the keep-out and those of ports 4 to 7 east of it,
and the FEC output registers sit in rows under their pins. The west group
is centred between the partition row and the north edge.

2.3 Routing layers
------------------

The layers that each level uses are listed below. The routing limits are
those of the sign-off limits files, and both levels met them in their
sign-off runs.

=========  ================  ===============  ==========  ===========  ===========  =====
Level      Signal routing    Layers used      Supply      Signal pins  Supply pins  Run
=========  ================  ===============  ==========  ===========  ===========  =====
nbic_port  M1 to M6          M2 to M6         M1, M2,     M5           M6           T11
                                              M5, M6
nbic_top   M1 to M7          M2 to M7         M1, M2,     M4, M5       M9           T11
                                              M5 to M9
=========  ================  ===============  ==========  ===========  ===========  =====

M8 and M9 carry only the supply mesh of the top. The partitions own M5 and
M6 within their outlines, and the top reaches their M6 supply pins from its
M7 straps.

In run T11 the rule deck found no marker in the windows of the top that it
sampled. The clk_core trunk nets carry a non-default rule of double spacing
at single width. The double width of run T9 broke M4.W.3, which forbids a
vertical M4 segment whose width is an even multiple of the minimum.

2.4 Supply pins
---------------

The block has one supply (VDD) and one ground (VSS). In run T11 they are
brought out as 82 and 83 vertical M9 straps of 1.6 um on a pitch of 5.4 um,
which run the full core height (y = 1.071 to 278.649 um). The VSS straps
stand 2 um west of the VDD straps. The chip connects to these straps from
above, as section 3.2 assumes.

3 Power
=======

3.1 Grid
--------

The top's grid runs from the M1 and M2 cell rails to the M8 and M9 mesh
(flow/pdn/nbic_top.tcl). Its layers in run T11 are listed below.

=====  ==========  ======  ==========  =========  ====================================
Layer  Direction   Width   Spacing     Pitch      Use
=====  ==========  ======  ==========  =========  ====================================
M1     horizontal  0.018   (rails)     0.54       cell rails
M2     horizontal  0.018   (rails)     0.54       cell rails
M5     vertical    0.120   0.072       2.7        straps, stopped at the partitions
M6     horizontal  0.288   0.096       5.4        straps, stopped at the partitions
M7     vertical    0.544   0.128       5.4        straps, onto the partitions' M6 pins
M8     horizontal  1.6     0.4         5.4        mesh
M9     vertical    1.6     0.4         5.4        mesh and supply pins
=====  ==========  ======  ==========  =========  ====================================

The dimensions are in um. The rails are joined to M5 by stacked vias. The
M6 to M7 vias use a cut pitch of 0.08 um and the M8 to M9 vias 0.114 um,
as the rule deck requires. The SRAM macros have their supply pins on M4,
which the M5 straps cross, and keep a 2 um halo. The partition's own grid
(flow/pdn/nbic_port.tcl) is the same up to M6, with 26 M6 straps of each
net as its supply pins.

3.2 Feed points
---------------

The chip's grid above the block is not known to this project. Sign-off
therefore feeds the top at an assumed bump plan, written by
tools/bump_plan.tcl (make bumps) into signoff/nbic_top.power.toml. The plan
has 60 micro-bumps with 16 um pads on a 43.2 um checkerboard, ten columns by
six rows, VDD and VSS alternating. Each bump feeds the nearest M9 strap of
its net at three points 8 um apart, and the solver takes these 90 points
per net as ideal sources. Four bumps stand over the PLL keep-out and four
more overlap its halo.

The top's IR figures hold only for a chip grid at least as stiff as these
bumps. A chip that feeds the M9 straps more sparsely, or not over the
keep-out, must repeat the analysis with its own feed points.

3.3 Power
---------

Sign-off measures the power of each level at the typical corner on a
workload test of the level's testbench, with every clock at its functional
period. Each SRAM macro counts with its Liberty power on that workload plus
the fixed estimate of signoff/nbic_top.power.toml. The SRAM figures, and
with them the top's total, are estimates, because the SRAM views are typical
only.

.. include:: release_tables.rst
   :start-after: .. section power begin
   :end-before: .. section power end

3.4 IR drop
-----------

The static IR drop of a cell in a partition is the drop of the top at the
partition's M6 pins plus the drop inside the partition, so the limit of 3%
per rail is split between the levels. The partition is held to 1% and the
top to 2% (signoff/nbic_port.limits.toml and signoff/nbic_top.limits.toml).
Sign-off solves the grid at the 0.7 V typical supply. The drops rest on the
power of section 3.3 and are estimates.

.. include:: release_tables.rst
   :start-after: .. section ir begin
   :end-before: .. section ir end

The top's grid has its M7 to M9 straps at a pitch of 5.4 um and its M5
straps at 2.7 um (section 3.1), because the narrow memories take their
supply from the few M5 straps that cross them.

4 Clocks
========

4.1 Clock pins
--------------

The chip provides the clocks listed below. The clk_rx clocks are
asynchronous to clk_core and to each other, and the block needs no phase
relation between them.

==========  ==========  ==========  ==========================  ============================
Clock       Frequency   Tolerance   Source                      Pin (run T11)
==========  ==========  ==========  ==========================  ============================
clk_core    1.0625 GHz  none        core PLL                    north, x = 127.308 um
clk_rxN     1.0625 GHz  +/-200 ppm  recovered clock of link N   south, in port N's group
scan_clk    100 MHz     none        test controller             west, y = 219.708 um
==========  ==========  ==========  ==========================  ============================

The block is timed with a period of 0.941 ns on clk_core, 0.9409 ns on
clk_rxN (the fast end of the tolerance) and 10 ns on scan_clk. In run T11
the clk_rxN pins lay at x = 36.204, 91.164, 146.076, 201.084, 255.996,
310.956, 365.916 and 420.828 um.

4.2 Clock trees
---------------

Each clock mux is fixed beside its pin with a repeater, and the trees are
built as the greylock-nbic Specification, section 9, describes. make targets
measures them on the finished levels with extracted parasitics. Insertion is
the latest arrival at any sink from the clock pin. For clk_rxN it includes
the partition's own tree, taken from its timing views. Skew is the spread of
the arrivals over the sinks, without the SRAM clock pins, which run at
scheduled offsets (section 4.4). The limits are the specification's, and
the partition's own tree is reported without a limit.

.. include:: release_tables.rst
   :start-after: .. section clocks begin
   :end-before: .. section clocks end

In run T18 the clk_core path from the pin to the output of the tree's root
buffer takes 115.5 ps of the insertion at the slow corner. It runs around
the keep-out through the SLVT clock mux, a BUFx16f repeater beside it and a
second one halfway to the root. A register that the tree builder joins to
an upper tree level gets a leaf buffer of its own. Sign-off holds the slew
at every clock pin to its limit.

.. include:: release_tables.rst
   :start-after: .. section slew begin
   :end-before: .. section slew end

scan_clk runs from a gate beside its pin to the nine clock muxes as a star
of repeaters. Delay buffers at each mux bring the registers of every domain
to one mean arrival at the slow corner. Sign-off measures the arrival of
every clock at the port registers of each level, in shift mode for scan_clk.
The port budgets of section 6.1 are counted from these mean arrivals.

.. include:: release_tables.rst
   :start-after: .. section port_clocks begin
   :end-before: .. section port_clocks end

4.3 Clock muxes and test_mode
-----------------------------

Each of the nine domains has its own clock mux (``nbic_clock_mux``, an
AO21x2 cell), which passes the functional clock when test_mode is 0 and
scan_clk when it is 1. The clk_core mux feeds the whole clk_core domain
and the read clock of every capture buffer. The clk_rxN mux feeds
partition N, the top's clk_rxN I/O registers and the write clock of capture
buffer N. The mux is a plain gate. test_mode must therefore be static in
each mode and be changed only while the clocks are stopped, because a
change while they run can glitch every clock of the block. The block must
be reset after a change of mode.

4.4 Scheduled offsets
---------------------

Every SRAM clock pin is clocked ahead of the registers that drive its
inputs, so that the tree and not hold buffers meets the 50 ps input hold of
the macro. The schedule (flow/offsets.tcl) gives each entry an offset from
the mean arrival at the registers of its clock at the slow corner, with a
tolerance of 25 ps and a limit of 120 ps. The offset buffers are corrected
on the finished tree and again on the global routes. On the extracted
wires, the eco stage moves an offset that is more than 12 ps off back
toward its entry by threshold-voltage swaps of its offset buffer and of the
delay buffers ahead of it, which change no wire. make targets checks the
entries against the limit.

.. include:: release_tables.rst
   :start-after: .. section schedule begin
   :end-before: .. section schedule end

make targets then measures every pin against the window of its entry, the
scheduled offset plus or minus the tolerance.

.. include:: release_tables.rst
   :start-after: .. section offsets begin
   :end-before: .. section offsets end

The hand-off check of section 9.2 holds the same offsets to the limit of
120 ps and gives the slack of the paths that each pin captures.

5 Resets
========

5.1 Reset pins
--------------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its domain. Downstream
registers clear synchronously. The resets are listed below.

+-------------+----------+-----------------------------+---------------------------------+--------------------------------+
| Reset       | Domain   | Synchronizer                | Clears                          | Keeps                          |
+=============+==========+=============================+=================================+================================+
| rst_core_n  | clk_core | u_core_reset_sync at the    | the core registers (sweeps      | the agents' address, data and  |
|             |          | top, bypassed to the pin in | stop, SWEEP_CTRL.run = 0), any  | write registers, the SRAM      |
|             |          | test mode                   | packet on both streams, each    | contents and the partitions    |
|             |          |                             | agent's request, state and lost |                                |
|             |          |                             | flag, the capture sequence bits |                                |
|             |          |                             | and every average-valid bit     |                                |
+-------------+----------+-----------------------------+---------------------------------+--------------------------------+
| rst_rxN_n   | clk_rxN  | u_reset_sync inside         | every register of partition N,  | r, e, acc_rdata and cap_wdata  |
|             |          | partition N, bypassed in    | so the slots are released, a    | in the partition, the top's    |
|             |          | test mode. The core sees    | snapshot is aborted and acc_ack | symbol I/O registers and the   |
|             |          | the pin through             | falls                           | contents of capture buffer N   |
|             |          | g_port[N].u_reset_seen      |                                 |                                |
+-------------+----------+-----------------------------+---------------------------------+--------------------------------+

A core reset also drops cfg_in_ready and cfg_out_valid at once, through the
raw rst_core_n after their registers, so no transfer completes in the cycle
in which the reset arrives. While partition N is in reset, its symbols pass
through uncancelled with the same 3-cycle latency, and the core answers
accesses to the port with status RESET and skips it in the sweep.

5.2 Minimum length
------------------

Every reset pin must stay low for at least 10 ns, with the clock of its
domain running. The length is set by a port reset, which the core must see
before the partition leaves reset, so that an access in flight is dropped
and not executed after the reset. The steps are listed below, counted from
the falling pin.

=====================================================  ===============  =======
Step                                                   Clock edges      Time
=====================================================  ===============  =======
partition N and core registers clear                   1 of own clock   0.94 ns
first stage of u_reset_seen has resolved               2 clk_core       1.88 ns
port_in_reset[N] is 1                                  3 clk_core       2.82 ns
agent drops acc_req                                    4 clk_core       3.76 ns
=====================================================  ===============  =======

A second edge is counted for the first stage because it may go metastable
on the first. A 10 ns pulse holds at least 10 rising edges of a 0.941 ns
clock. Allowing one period each for the clock insertion (at most 595 ps)
and the reset distribution, at least 8 edges fall inside the reset at every
register, twice the four that a port reset needs. After the pin rises, each
synchronizer releases its domain two edges later. The derivation is that of
the greylock-nbic Specification, section 8.5, and the testbenches apply the
resets at this length (nbic_top_tb reset_min, nbic_port_tb reset).

5.3 Order and power-up
----------------------

No order of assertion or release between the domains is required. At
power-up, every reset is held low until its clock is stable and has run for
at least 10 ns. After rst_core_n is released, the block loads its bin grid
into the state macros (SWEEP_STATUS bit 1) before any pass, and then waits
for configuration, since SWEEP_CTRL.run resets to 0. The simplest sequence
therefore releases every reset and then starts the sweep. A port still in
reset when the core is released is skipped by the sweep, and a port released
while the core is in reset waits for its first access.

5.4 Link loss
-------------

When a link drops, or its recovered clock stops, the chip must assert that
port's rst_rxN_n and hold it until clk_rxN has run again for at least
10 ns. The other ports are not affected. If the reset is not asserted, the
first access or capture of the port times out (255 or 1023 clk_core cycles)
and the block marks the port lost. A lost port answers every access at once
with TIMEOUT and is skipped by the sweep until its reset is seen or the core
is reset. A TIMEOUT status therefore means that the chip must reset the
port.

6 Port timing and configuration
===============================

6.1 Port budgets
----------------

The port budgets are listed below. They are counted from the mean clock
arrival at the block's own I/O registers, and they assume that every input
is driven by BUFx4_ASAP7_75t_R and every output drives 5 fF.

=======================  =========  =======================================
Port                     Clock      Budget outside the block
=======================  =========  =======================================
eqN_sym                  clk_rxN    input delay 380 ps
fecN_sym                 clk_rxN    output delay 470 ps
cfg_in_*, cfg_out_ready  clk_core   input delay 500 ps
cfg_out_*, cfg_in_ready  clk_core   output delay 500 ps
scan ports               scan_clk   4.0 ns each way
=======================  =========  =======================================

Sign-off times both levels at the three corners in both modes, with the
budgets above at the ports. The output setup and output hold rows are the
paths to the output pins, and the paths from the input pins are among the
setup and hold rows. Paths into the SRAM macros rest on their typical-only
views and are estimates.

.. include:: release_tables.rst
   :start-after: .. section timing begin
   :end-before: .. section timing end

.. include:: release_tables.rst
   :start-after: .. section paths begin
   :end-before: .. section paths end

The configuration engine registers each word at the pins and handles it a
cycle later, so a configuration input has only the handshake gate and the
register setup ahead of it. cfg_in_ready and cfg_out_valid are gated by the
raw rst_core_n after their registers. This path is asynchronous and is
bounded to one clk_core period.

6.2 Configuration master
------------------------

The chip's configuration master must meet the following obligations.

* Hold cfg_in_data and cfg_in_valid until the word is taken, and accept the
  two-word reply on cfg_out. The block takes no new packet until the reply
  of the previous one has been taken.
* Allow for cfg_in_ready and cfg_out_valid to be 0 for a cycle after each
  word that moves, so that each stream carries at most one word in two
  cycles (greylock-nbic Interface Specification, section 4.1).
* Start every packet with a header carrying 0xA5 in bits 31:24, followed by
  exactly one data word for a write.
* After a core reset, restart at a header and discard any partial reply. A
  packet whose reply was not complete may or may not have executed. A
  register write can simply be repeated, but SLOT_STATUS should be read
  before an OFFER or SLOT_RELEASE is repeated.
* Match replies by tag and check the status field. RESET and TIMEOUT name
  a port that is in reset or lost (section 5.4).

HEADER_ERRORS counts words that arrived where a header was expected without
the sync byte. A count that rises shows that the master has lost packet
alignment.

7 Scan
======

7.1 Chains
----------

Each domain has four scan chains, stitched after global placement and
ordered by position. The chains are listed below with their lengths in the
routed top of run T11, as the scan shift simulation traced them (make
scan-shift).

==========  =========================================  ========================  =======================================
Domain      Ports                                      Lengths                   Contents
==========  =========================================  ========================  =======================================
clk_core    scan_core_in[3:0] to scan_core_out[3:0]    1444, 1456, 1464, 1443    the top's clk_core flops
clk_rxN     scan_rxN_in[3:0] to scan_rxN_out[3:0]      520, 519, 519, 517        partition N's chain, then 25 of the
                                                                                 top's clk_rxN I/O registers
==========  =========================================  ========================  =======================================

The partition's own chains are 495, 494, 494 and 492 flops long (run T11).
Every scan flop (SDFH) drives only QN, so a chain of odd length inverts the
data between its ports. The two asynchronous-clear flops of each reset
synchronizer have no scan twin and are on no chain.

The chains shift at scan_clk, 100 MHz, with 4.0 ns of each period left
outside the block on every scan port. The route stage first repairs hold
in a session of its own with the shift constraints, which took 3,079 hold
buffers in run T11. The slack of every shift check is given in section 6.1.
Paths from the input pins are timed against a shift clock that reaches the
registers long after its pin, at the mean arrival of scan_clk given in
section 4.2.

The block has no lock-up latches. None is needed, because no chain leaves
its domain. The stitcher traces the clock of each scan flop back through
buffers and the clock mux to its pin, and stitches a domain's flops only
into that domain's chains. The flow stops if a domain has flops but no
chain. In run T11 a clk_rxN chain runs from partition N, whose tree is
balanced against the top's clk_rxN tree, into the top's I/O registers. A
synchronizer's first stage is always followed by its second stage on the
chain, so no chain ends on a first stage.

7.2 Modes
---------

The two modes of the block are set by test_mode and scan_en as listed
below. Both pins must be held static within a mode (section 4.3).

=======  =========  =======  ======================  ===========================
Mode     test_mode  scan_en  Clock of every domain   Resets
=======  =========  =======  ======================  ===========================
func     0          0        its functional clock    through the synchronizers
shift    1          1        scan_clk                straight from the pins
=======  =========  =======  ======================  ===========================

In shift, every scan flop takes its scan input, and the reset synchronizers
are bypassed, so each reset pin drives its domain directly. Only these two
modes are constrained. A capture cycle with test_mode at 1 and scan_en at 0
is not timed in this revision.

8 Crossings
===========

Every crossing into or between the clock domains is listed below with
its scheme, the bound that the constraints put on it and the reason written
for it in the sign-off configuration. The register crossings are bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on
the same paths, and the reset pins by ``set_max_delay`` from the pin. Every
bound is written by register or partition pin and not by clock, so that it
still holds in shift mode, where every domain runs on scan_clk through its
own mux and tree. The top's bounds are in constraints/nbic_top.crossings.sdc
and constraints/nbic_top.func.sdc, the partition's in
constraints/nbic_port.crossings.sdc.

+-----------------------------+--------------+----------------------------------+----------------------------------------------+
| Crossing                    | Scheme       | Bound (top, partition)           | Written reason                               |
+=============================+==============+==================================+==============================================+
| acc_req, agent N to         | synchronizer | 941 ps to the partition pin,     | request of the clk_core port access agent,   |
| partition N                 |              | 300 ps from it to the first      | taken through u_regs.u_req_sync              |
|                             |              | stage of u_regs.u_req_sync       |                                              |
+-----------------------------+--------------+----------------------------------+----------------------------------------------+
| acc_write, acc_addr,        | qualified    | 941 ps to the partition pins,    | held by the agent from request to            |
| acc_wdata, agent N to       |              | 600 ps from them                 | acknowledge and used only while the          |
| partition N                 |              |                                  | synchronized request is high                 |
+-----------------------------+--------------+----------------------------------+----------------------------------------------+
| acc_ack, cap_done, cap_seq, | synchronizer | 300 ps to the partition pins,    | registered partition replies, each taken     |
| partition N to clk_core     |              | 941 ps from them to the first    | through its own nbic_sync                    |
|                             |              | stages of u_ack_sync,            |                                              |
|                             |              | u_done_sync and u_seq_sync       |                                              |
+-----------------------------+--------------+----------------------------------+----------------------------------------------+
| acc_rdata, partition N to   | qualified    | 300 ps to the partition pins,    | held by the partition while acc_ack is       |
| agent N                     |              | 941 ps from them                 | high, and loaded by the agent only after     |
|                             |              |                                  | the synchronized acknowledge                 |
+-----------------------------+--------------+----------------------------------+----------------------------------------------+
| rst_rxN_n into partition N  | reset        | 941 ps from the pin to the       | raw port reset, asserted asynchronously and  |
|                             |              | partition pin                    | released through u_reset_sync                |
+-----------------------------+--------------+----------------------------------+----------------------------------------------+
| rst_rxN_n into clk_core     | synchronizer | 941 ps from the pin to the first | reset state of each port, taken into         |
|                             |              | stage of g_port[N].u_reset_seen  | clk_core through nbic_sync                   |
+-----------------------------+--------------+----------------------------------+----------------------------------------------+
| rst_core_n into clk_core    | reset        | 941 ps from the pin              | raw core reset, asserted asynchronously and  |
|                             |              |                                  | released through u_core_reset_sync. Its mask |
|                             |              |                                  | of cfg_in_ready and cfg_out_valid goes       |
|                             |              |                                  | straight to the pins                         |
+-----------------------------+--------------+----------------------------------+----------------------------------------------+
| capture buffer N, written   | inside the   | none                             | none written. The sweep reads the buffer     |
| on clk_rxN, read on         | macro        |                                  | only after the capture handshake             |
| clk_core                    |              |                                  |                                              |
+-----------------------------+--------------+----------------------------------+----------------------------------------------+

The 941 ps bound on the request operands and the 600 ps inside the
partition fit in the clk_core cycle between loading the operands and
raising acc_req and the clk_rx cycle between the synchronized request and
its execution. The top lists the request and the port reset into the
partition with the scheme "other", because the partition's own sign-off
checks their structure. In shift mode the removal check from rst_core_n to
u_core_reset_sync is cut, and recovery stays timed.

Sign-off found every crossing listed and none unlisted, 634 at the top and
6,242 in the partition (run T11). Sign-off does not see the capture buffer
crossing, and its order is checked by the testbenches (nbic_top_tb capture,
nbic_port_tb capture).

9 Hand-off views
================

make handoff writes the hand-off views of both levels into build/handoff/,
one folder for each level, from the finished databases of make signoff. It
never runs a stage again, so make signoff must have finished first. It fails
if any view cannot be written or any check of this section fails, and it
takes about four minutes with three sessions at a time. The views of each
level are listed below.

===================  =======================================  ===========================================
View                 nbic_top/                                nbic_port/
===================  =======================================  ===========================================
layout               nbic_top.gds                             nbic_port.gds
LEF abstract         nbic_top.lef                             nbic_port.lef
timing models        nbic_top_SS.lib, _TT.lib, _FF.lib        nbic_port_SS.lib, _TT.lib, _FF.lib
netlist              nbic_top.v                               nbic_port.v
parasitics           nbic_top_SS_TT_FF.spef                   nbic_port_SS_TT_FF.spef
constraints by mode  nbic_top.func.sdc, nbic_top.shift.sdc    nbic_port.func.sdc, nbic_port.shift.sdc
===================  =======================================  ===========================================

The top layout contains the partition layout. The kit's fakeram views have
no layout, so their cells are empty in the GDS. Both netlists are the routed
ones with the scan chains stitched, and the top netlist holds the eight
partitions as instances of nbic_port.

Each LEF abstract gives the signal pins, the supply pins (VDD and VSS, on M9
at the top and on M6 in the partition) and one obstruction over the block on
every layer that it uses. The top abstract leaves the keep-out open on M1 to
M7 and on the implant layers, while its M8 and M9 grid runs over it.

Each timing model is written in a session with its corner alone loaded,
because with several corners loaded every model takes the slow corner's
clock-to-output and hides hold at the next level. The models are written
from the flow constraints without the port driving cells and without
derates, since the next level applies its own, on propagated clocks and the
extracted parasitics. The partition models are the ones that the top was
built on.

The kit has one set of extraction rules, so each level has one SPEF, which
serves all three corners.

The constraints are the committed mode files, read on the finished database
and written out again by OpenROAD. Every port budget names its resolved
reference register, and the files need no script of the flow or of
sign-off. Times are in ps and loads in fF, the units of the kit's libraries.

9.1 Timing model check
----------------------

Every timing model is compared with the timing of its own level at the same
corner (tools/liberty_check.tcl). The level's arcs are taken from the worst
paths of the finished database, set up as for the model. The model is read
by OpenSTA and timed in a wrapper at the same port load. The ports compared
at each corner are listed below.

=========  ===========================================  ==============================================
Level      Setup and hold, rising and falling input     Clock to output, rising and falling, at 5 fF
=========  ===========================================  ==============================================
nbic_top   eq0_sym[0], eq3_sym[24], eq7_sym[49],        fec0_sym[0], fec3_sym[24], fec7_sym[49],
           cfg_in_data[0]                               cfg_out_data[0]
nbic_port  eq_sym[0], eq_sym[24], eq_sym[49],           fec_sym[0], fec_sym[24], fec_sym[49],
           scan_in[0]                                   cap_wdata[0]
=========  ===========================================  ==============================================

A difference of more than 5 ps fails. Setup and hold agree exactly, because
they come out of the same search. Clock to output differs by the pin net's
own load, which the model's table replaces by the port load (about 1.6 ps
per fF). Adjacent corners lay at least 57 ps apart on every clock-to-output
arc in run T11, so a model of the wrong corner fails. Setup alone cannot
show a wrong corner, since its data delay and clock latency scale together,
and neither can hold alone, since the top's hold arc of eq7_sym[49]
(falling) differed by only 0.6 ps between SS and TT in that run.

make handoff-bad gives the check two bad inputs and passes only if both
fail. The case wrong_corner compares the top's FF model with its SS timing.
The case cut_short reads the partition's SS model cut short at its first
output pin, which fails as unreadable.

.. include:: release_tables.rst
   :start-after: .. section models begin
   :end-before: .. section models end

9.2 Offset schedule
-------------------

build/handoff/offsets.rpt lists every SRAM clock pin of the offset schedule
(flow/offsets.tcl) with its offset at SS and FF as built, and the worst slack
of the paths into the inputs that it captures, setup at SS and hold at FF.
An offset is the pin's clock arrival less the mean arrival at the registers
of its clock, as make targets measures it. An offset beyond 120 ps either
way, at either corner, fails.

.. include:: release_tables.rst
   :start-after: .. section handoff_offsets begin
   :end-before: .. section handoff_offsets end

Each offset is also held to the window of its schedule entry by make
targets (section 4.4).

10 Spare cells and metal fixes
==============================

10.1 Spare cells
----------------

Both levels hold spare cells, so that a logic fix found after tape-out can
be made on metal alone. The clusters and their cells are given in the
greylock-nbic Specification, section 9. The route stage places them after
it has written its global route database and ahead of the detailed route,
with every other cell locked, so each spare takes a free site and no cell of
the design moves. Their tie nets are routed with the rest. The figures of
each level are listed below.

=================================  ==============  ==============
Figure                             nbic_port       nbic_top
=================================  ==============  ==============
clusters                           8               79
spare cells                        112             1,106
spare area                         12.0 um2        118.6 um2
utilization, without spares        57.8%           n/a
utilization, with spares           58.0%           n/a
farthest cell from a cluster       25.4 um         29.2 um
=================================  ==============  ==============

The figures are those of release 1.8: the partition's of run P17, the
top's of run T24, whose route stage placed them (record "Runs P17, T22,
T23, T24, E4 and T25: release 1.8, the single request mend"). The top has no
utilization target, since its core holds the partitions and the macros.
In the top the clusters stand in the clk_core logic around the keep-out,
beside the macros, in the channels and along the I/O registers at the
partitions' pins.

The utilization that the floorplan check judges is the one of RTL freeze,
without spares, and the check reports the figure with them beside it. The
spares are left out of the SLVT and hold buffer shares of make targets.
Every spare is dont_touch, so no later repair takes or moves it, and the
spare flops are on no scan chain. Their D, SE, SI and CLK pins are tied
low.

10.2 Making a metal fix
-----------------------

A fix is made on the released top's final database, with its RTL and
testbench change as a patch in eco/, which make applies to a copy in
build/nbic_top_eco/src. The released RTL and scripts stay as they are. A fix
goes through the following steps, as eco/rehearsal.tcl does for the
rehearsal of the greylock-nbic Specification, section 12.

1. The patched RTL is synthesized with the flow's own script. Equivalence
   proves the fixed layout against this netlist.
2. The logic of the fix is written as a small module of the layout's
   existing nets (eco/rehearsal_cone.v), with every register input taken
   inverted, since the flops give QN only. Yosys maps it onto the spare
   kinds: inverters, NAND2, NOR2, AOI21 and OAI21.
3. Each register is read through the copy of its value with the most
   setup slack at SS, its QN net or the output of a buffer that the QN
   drives, and the buffer's output where it has the QN's slack within
   1 ps, since a buffer drives the new wire at less cost than the flop.
   A register on a critical path then keeps its own net's load.
4. The new flop takes the spare nearest the registers that set it, and
   each gate, in order from the inputs, the free spare of its kind nearest
   the cells that drive it and the fixed cell that it feeds. The flop is
   clocked from the leaf of the register that reads it. OpenROAD connects
   no pin of a dont_touch instance, so the spares taken lose that property
   first. The cut pin is moved from its net to the fix's output.
5. Every net whose pins change loses its wires, gets new guides from an
   incremental global route and is routed again by the detailed router on
   M1 to M7. The router may also move neighbouring wires on these layers.
   On the routed top with spares, the router's first iteration stops at
   some SE pins of untouched flops (DRT-1231), so every scan enable net is
   routed again with the fix, and a net that still stops the router is
   added and the route repeated, at most four times.
6. The paths through the fix, and the whole design, are timed on the
   extracted wires, setup at SS and hold at FF. A hold miss would take a
   spare delay cell.
7. The finish stage runs on the result as on the release. Filler finds no
   free site, and the stage extracts, reports and writes the GDS.

make rehearsal-signoff then judges the result with its own configuration,
signoff/nbic_top_eco.toml, which holds the same limits and a [frozen] table.
Against the released database, the base layers, ports, pin shapes, pin
order and outline must be unchanged, wires may change only on M1 to M7 and
their vias, and the clock tree may gain only the spare flop as a sink. make
rehearsal-targets holds the result to the clock and offset targets. make
signoff runs all of this after the release's own sign-off when the top's
settings place spares.

The rehearsal has been run on the scratch top T19x (run E2x), on T20 (run
E2), on release 1.7 (run E3) and on release 1.8 (run E4, signed off in run
T25's make signoff; record "Runs P17, T22, T23, T24, E4 and T25: release
1.8, the single request mend", sections 7 and 8). Yosys maps its logic
onto 15 spare gates, and the script takes them and one spare flop from
four clusters beside the configuration registers. On release 1.8 the
rehearsal stage takes 1,474 s (its detailed route 1,321 s), the fix's own paths meet setup with 265.9 ps at SS and hold
with 19.3 ps at FF, and the
sign-off run of nbic_top_eco ends in SIGNOFF OPEN with 29 checks passed,
open only on the mutants' tool row that the release has: equivalence
against the patched RTL, frozen (12 of 12 items), DRC, LVS, slack (setup
+17.2 ps at SS) and gate-level simulation pass, and make rehearsal-targets
passes (clk_core insertion 330.2 ps, skew 50.5 ps, 5,828 sinks). On T20 the design had
missed setup by 0.5 ps at SS, since the fix loaded an address register's
own output beside its one buffer copy on the same critical path; the
buffer's copy is now read in that case.
