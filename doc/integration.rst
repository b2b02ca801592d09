================================
greylock-nbic Integration Notes
================================

1 Block
=======

greylock-nbic sits between the eight equalizers and the FEC decoders of the
PHY. It takes five 10-bit soft symbols per clk_rxN cycle from each equalizer
and returns them to the FEC decoder three cycles later with the tracked tones
removed. Each port tracks one tone in this revision (PORT_INFO bits 3:0 give
the count). A sweep of all eight ports takes 1,310,935 clk_core cycles
(1.234 ms) at the default settings. The block is configured in band over two
32-bit valid/ready streams on clk_core. The ports and registers are specified
in the greylock-nbic Interface Specification.

2 Clocks
========

The chip provides the clocks listed below.

==========  ==========  ==============  =====================================
Clock       Frequency   Tolerance       Source and pin
==========  ==========  ==============  =====================================
clk_core    1.0625 GHz  none            core PLL, north edge beside keep-out
clk_rxN     1.0625 GHz  +/-200 ppm      recovered clock of link N, south edge
scan_clk    100 MHz     none            test controller, west edge
==========  ==========  ==============  =====================================

The clk_rx clocks are asynchronous to clk_core and to each other, and the
block needs no phase relation between them. The block is timed with a period
of 0.941 ns on clk_core and 0.9409 ns on clk_rxN. test_mode and scan_en must
be held at 0 in functional operation and at 1 for scan shift. The clock muxes
that select scan_clk are inside the block.

3 Resets
========

Each domain has its own active-low reset, listed below. The block
synchronizes the release of each one, and the chip can drive them from
asynchronous sources.

=============  ===========  ========  ====================================
Reset          Domain       Edge      Minimum low time
=============  ===========  ========  ====================================
rst_core_n     clk_core     west      10 ns
rst_rxN_n      clk_rxN      south     10 ns, with clk_rxN running
=============  ===========  ========  ====================================

The 10 ns minimum holds at least eight edges of every functional clock at
every register (greylock-nbic Specification, section 8.5). The clock of the
domain must run during the reset, because the registers behind the
synchronizer clear synchronously. No order of assertion or release between
the domains is required.

At power-up, every reset is held low until its clock is stable and has run for
at least 10 ns. The resets can then be released in any order. After rst_core_n
is released, the block loads its bin grid (SWEEP_STATUS bit 1) and waits for
configuration. Sweeps start only when SWEEP_CTRL.run is written. The simplest
sequence therefore releases every reset and then starts the sweep.

4 Configuration stream
======================

The chip's configuration master must meet the following obligations.

* Hold cfg_in_data and cfg_in_valid until the word is taken, and accept the
  two-word reply on cfg_out. The block takes no new packet until the reply of
  the previous one has been taken.
* Start every packet with a header carrying 0xA5 in bits 31:24, followed by
  exactly one data word for a write.
* After a core reset, restart at a header and discard any partial reply. A
  packet whose reply was not complete may or may not have executed. A
  register write can simply be repeated, but SLOT_STATUS should be read
  before an OFFER or SLOT_RELEASE is repeated.
* Match replies by tag and check the status field. RESET and TIMEOUT name a
  port that is in reset or lost (section 7).

HEADER_ERRORS counts words that arrived where a header was expected without
the sync byte. A count that rises shows that the master has lost packet
alignment.

5 Port budgets
==============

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

cfg_in_ready and cfg_out_valid are gated by the raw rst_core_n after their
registers. This path is asynchronous and carries a written timing exception.

6 Floorplan and pins
====================

The die is 447.6 x 279.7 um (planned at about 384 x 240 um in the
greylock-nbic Specification, section 9; the partitions came out wider). The core PLL is placed in a keep-out of about 154 x 60 um, a
tenth of the die area, centred on the north edge. With its 5 um halo the
keep-out is closed to cells and signal routing on M1 to M7. The pins are
placed by edge as listed below.

=====  ================================================================
Edge   Pins
=====  ================================================================
south  eqN_sym, clk_rxN, rst_rxN_n, scan_rxN_in, scan_rxN_out, port N in
       the span of partition N, ports 0 to 7 west to east
north  fecN_sym, ports 0 to 3 west and 4 to 7 east of the keep-out, in
       port order, and clk_core beside the keep-out
west   cfg_in_*, cfg_out_*, rst_core_n, scan_clk, scan_en, test_mode,
       scan_core_in, scan_core_out
east   none
=====  ================================================================

The top routes signals on M1 to M7 and carries its power grid above M7.

7 Link loss
===========

When a link drops, or its recovered clock stops, the chip must assert that
port's rst_rxN_n. The reset must be held until clk_rxN has run again for at
least 10 ns. While the port is in reset its symbols pass through
uncancelled, configuration accesses to it return RESET, and the sweep skips
it. The other ports are not affected.

If the reset is not asserted, the first access or capture of the port times
out (255 or 1023 clk_core cycles) and the block marks the port lost. A lost
port answers every access at once with TIMEOUT and is skipped by the sweep
until its reset is seen or the core is reset. A TIMEOUT status therefore means
that the chip must reset the port.

8 Power
=======

The macro power estimates for IR analysis are listed below. They rest on the
kit's typical-only SRAM views and are estimates.

==================  =====  ==============  ========
Macro               Count  Power each      Total
==================  =====  ==============  ========
fakeram_256x64      2      3.0 mW          6.0 mW
fakeram7_256x32     8      1.8 mW          14.4 mW
fakeregfile_128x64  8      2.2 mW          17.6 mW
total               18                     38.0 mW
==================  =====  ==============  ========

The static IR-drop limit of 3% per rail is split between the levels,
because their drops add. The partition is held to 1% and the top to 2%.
The top is fed from micro-bumps on a 43.2 um checkerboard over its M9
mesh, VDD and VSS alternating, 60 in all. Their positions are the feed
points of signoff/nbic_top.power.toml, which make bumps writes from the
top's power grid.

9 Hand-off views
================

make signoff builds the views listed below under build/.

======================================  ==========================================
View                                    File
======================================  ==========================================
top GDS and routed database             nbic_top/final.gds, nbic_top/final.odb
top netlist and parasitics              nbic_top/nbic_top.v, nbic_top/nbic_top.spef
partition abstract                      nbic_port/abstract.lef
partition timing views, one per corner  nbic_port/abstract_SS.lib, _TT.lib, _FF.lib
partition GDS, netlist and parasitics   nbic_port/final.gds, nbic_port.v, nbic_port.spef
constraints by mode                     constraints/nbic_top.func.sdc, nbic_top.shift.sdc
offset schedule                         flow/offsets.tcl
======================================  ==========================================

Each partition timing view is written in a session with its corner alone
loaded, from the constraints without the port driving cells.
