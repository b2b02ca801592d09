===========================================
Runs T1 to T4: top-level setup timing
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
