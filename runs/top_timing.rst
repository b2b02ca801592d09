===========================================
Runs T1 to T5: top-level timing
===========================================

T1 was the first placement of the top, on the partition's placed abstract,
at -202.2 ps worst slack and -44.0 ns total. The worst paths were inside the
two Goertzel engines, where the power computation shared two multipliers
between u*u and v*v, and between coef*u and w*v, with the operand select in
front of the product::

    Startpoint: g_engine[0].u_goertzel.valid[4]$_SDFF_PN0_
    Endpoint: g_engine[0].u_goertzel.coupling_high[31]$_DFF_P_
                            -202.2   slack (VIOLATED)

For T2 the engine's multipliers became radix-4 Booth rows reduced in
carry-save form, with each unit's operands registered first. The state
write-back keeps its cycle, so the even-read and odd-write pattern of the
state macro and the first-visit clear mux are unchanged; the bin power write
and the picker stream move two cycles later. The worst engine endpoint went
to -9.5 ps, and the top to -121.1 ps, now led by the picker back end, the
CORDIC and the core registers::

    Startpoint: u_picker_back.port[1]$_DFF_P_
    Endpoint: u_picker_back.cursor[1]$_SDFFE_PP0P_
                            -121.1   slack (VIOLATED)

For T3 the back end registers the agents' answers and splits its distance
check and wide adds over two cycles, each CORDIC micro-rotation takes two
cycles, the header error strobe is registered before its counter, and each
picker front end keeps its own threshold copy. T3 placed at -17.8 ps and
-65.5 ps total. Its remaining endpoints are the engine's average adder
(``stream_average``, -17.8 ps) and the configuration input to
``u_cfg_engine.valid_q`` (-14.3 ps). Both RTL changes were checked against
the previous RTL cycle by cycle (state and power writes, offers and register
replies) and against the reference model, and the default sweep stayed at
1,310,939 cycles.

=====  ===========  ==========  ===========  ==========
Run    WNS (ps)     TNS (ps)    Cells        Flops
=====  ===========  ==========  ===========  ==========
T1     -202.2       -43,990     45,977       5,344
T2     -121.1       -1,588      37,151       6,368
T3     -17.8        -66         35,990       6,573
T4     -18.6        -20         35,966       6,573
=====  ===========  ==========  ===========  ==========

T4 is the flow of revision d57c263, which places the FEC output registers
in rows under their north-edge pins and the equalizer input registers in
the south strip. The FEC output paths, which missed their 470 ps budget by
up to 29 ps in T3's flow, then passed with 130 ps or more, and every clk_rx
group met. Its three failing endpoints are the configuration input into
``u_cfg_engine.valid_q`` (-18.6 ps) and the top bit of each engine's
``power_full`` (-0.9 ps).

T2 and T3 ran in their own build folders on the flow of the same revision;
their figures come from those runs' place.rpt.

T5 was the first clock tree of the top, on partition views rewritten from
the routed partition of run P5 (the placed views carried no clock tree, so
the top could not balance against the partition's 194 ps). The top was
placed again on those views (-28.7 ps) and then given the stock tree
builder's trees, a BUFx12 beside every clock pin, setup repair and hold
repair at both corners. It did not converge:

=====================================  ================  ===============  ==========
Figure                                 SS                FF               Limit
=====================================  ================  ===============  ==========
WNS / TNS (ps)                         -102.5 / -1,591   +95.8 / 0        met
hold WNS (ps)                          +11.5             +5.0             met
clk_core insertion / skew (ps)         686.5 / 148.4     427.1 / 96.0     350 / 80
clk_rxN insertion (ps)                 486 to 548        301 to 354       595
clk_rxN skew with partition (ps)       19 to 71          12 to 65         100
hold buffers (share of cell area)      7,232 (7.54%)     n/a              10%
=====================================  ================  ===============  ==========

The worst setup path ends at a clock gate's enable, clocked at 509 ps while
the clk_core registers average 623 ps: the tree builder places gated
branches early and delays the ungated registers with buffer chains. The
same skew gives most of the 2,806 hold endpoints, register-to-register and
scan hops in the engines, picker and configuration logic. Another 146 ps is
lost between the clk_core pin and its mux, which placement put at the
keep-out's south edge. With the stock cap of 10% of instances the hold
repair stopped at ``[ERROR RSZ-0060] Max buffer count reached``; the cap is
counted in instances while the limit is in area, so it was raised.

A global route of T5 had no overflow (638,296 um of wire, M7 at 1.2%), but
setup was -125.1 ps and fast-corner hold -29.7 ps, so detailed routing was
not started. No scheduled offsets were built for the SRAM clock pins; they
came out 4 to 74 ps ahead of their drivers at SS as the tree left them.

Next fix: a hand-built clk_core trunk with the gated branches balanced, the
clk_core mux fixed beside its pin before placement, and the SRAM clock pins
hung at scheduled offsets from one committed list.
