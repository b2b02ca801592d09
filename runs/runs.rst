==========================
greylock-nbic Run Table
==========================

Every run that decided something is listed below, failed ones too. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets, 10%
on the typical-only fakeram views and 30 ps setup uncertainty, on the
placement estimate of the wires unless the stage says otherwise. Hold is
given only where the fast corner was loaded. Area is the standard-cell area
without fill, taps and macros. A run is named by its level (P for nbic_port,
T for nbic_top) and a number; its record follows the table.

=====  =========  ==================  ============  ==========  =======  ========  =====  ===========  ===========================
Run    Level      Stage reached       WNS (ps)      TNS (ps)    Hold     Overflow  DRC    Area (um2)   Change
=====  =========  ==================  ============  ==========  =======  ========  =====  ===========  ===========================
P1     nbic_port  synthesis           n/a           n/a         n/a      n/a       n/a    5,667        SLOTS = 2, trial netlist
P2     nbic_port  placement           -6.3          -56         n/a      n/a       n/a    4,442        SLOTS = 1
P3     nbic_port  placement           -118.2        -30,362     n/a      n/a       n/a    4,370        57% utilization, rounded integrator
P4     nbic_port  placement           -95.7         -16,469     n/a      n/a       n/a    3,832        Yosys Booth multipliers
P5     nbic_port  finish, extracted   -136.8        -11,299     +9.1     0         0      4,463        clock tree and routing of P3
P6     nbic_port  placement           -23.8         -1,164      n/a      n/a       n/a    3,597        slot re-pipelined, 57.3%
T1     nbic_top   placement           -202.2        -43,990     n/a      n/a       n/a    6,618        first top placement
T2     nbic_top   placement           -121.1        -1,588      n/a      n/a       n/a    6,185        Goertzel engine pipelined
T3     nbic_top   placement           -17.8         -66         n/a      n/a       n/a    6,137        picker, CORDIC, core registers
T4     nbic_top   placement           -18.6         -20         n/a      n/a       n/a    6,131        I/O registers at their pins
T5     nbic_top   clock tree          -102.5        -1,591      +5.0     0 (GR)    n/a    6,991        routed partition views
P7     nbic_port  sign-off            -10.0         -10         +3.3     0         0      3,648        R13 netlist, first GDS
P8     nbic_port  finish, extracted   -23.6 (flow)  -851        +9.0     0         0      3,660        slew repair at GR, eco stage
P9     nbic_port  sign-off            +7.9          0           +3.3     0         0      3,608        flow SDC, SLVT eco; PASS
T6a    nbic_top   clock tree          n/a           n/a         n/a      n/a       n/a    n/a          tree experiments, gated
T6b    nbic_top   clock tree          -38.6         -956        +4.6     n/a       n/a    7,629        no clock gates, SRAM pins on nets
T6c    nbic_top   clock tree          -46.1         -996        +8.6     n/a       n/a    7,268        SRAM pins by own buffers
T6d    nbic_top   clock tree          -40.1         -802        +6.9     n/a       n/a    7,244        leaves of 36 within 24 um
T6e    nbic_top   clock tree          -40.1         -779        +6.9     n/a       n/a    7,071        clk_rx branches balanced
T6f    nbic_top   sign-off            -3.0          -3          -20.0    0         0      7,025        routed, GDS; not signed off
T7     nbic_top   clock tree          n/a           n/a         n/a      n/a       n/a    n/a          grid, star, stitch experiments
T8     nbic_top   sign-off, stopped   -38.5         n/a         -82.6    0         n/a    n/a          clean run faed244, cut off
T9     nbic_top   sign-off            -38.6         -127        -82.8    0         4      6,704        clean run f9e184a
T9e    nbic_top   sign-off            -38.6         -125        -82.8    0         n/a    6,704        eco of 952229a on T9
T10    nbic_top   detailed route      -43.7 (GR)    -2,512      +3.5     0         15     n/a          star as clock nets; stopped
T11    nbic_top   sign-off            +5.8          0           -20.0    0         0      6,886        clean run 5ed048e
T11e   nbic_top   sign-off            +5.8          0           -15.5    0         0      6,886        eco of 66adf1e on T11
T12    nbic_top   clock tree          n/a           n/a         n/a      n/a       n/a    n/a          tree of 8a01536 on T11; stopped
T13    nbic_top   eco, stopped        -6.6 (flow)   n/a         -2.0     0         n/a    n/a          clean run 203ce98
T13e   nbic_top   sign-off            +15.0         0           +1.2     0         0      6,885        eco of 3f24084 on T13
P10    nbic_port  sign-off            +9.1          0           +3.2     0         0      3,609        f1f94c7, scan input hold; PASS
T14    nbic_top   sign-off            -54.6         -899        -32.3    0         0      7,009        clean run 227647b, eco 6a6a25e
T15    nbic_top   sign-off            -0.3          -0.3        +3.1     0         0      6,972        clean run 38a8a02
T15e   nbic_top   sign-off            +15.2         0           +3.1     0         0      6,972        eco of d2908b6 on T15
P11v   nbic_port  sign-off            +9.1          0           +3.2     0         0      3,609        eco of 816aa6b on T15; PASS
T16v   nbic_top   sign-off            +15.1         0           +4.0     0         0      6,972        split, early balance, on T15
P11    nbic_port  sign-off            +9.1          0           +3.2     0         0      3,609        clean run 816aa6b; PASS
T16    nbic_top   sign-off            +15.1         0           +4.2     0         0      6,972        clean run 816aa6b; OPEN
T17x   nbic_top   clock tree          +1.0          0           +13.0    n/a       n/a    n/a          tree trials on T16's place
P12    nbic_port  sign-off            +9.1          0           +3.2     0         0      3,609        clean run e670f2e; PASS
T17    nbic_top   sign-off            +15.1         0           +4.2     0         0      6,972        clean run e670f2e; OPEN
b16m   nbic_top   eco                 +15.6         0           +3.2     0         0      n/a          T17x's tree routed; scratch
r05    nbic_top   clock tree          +1.0          0           +13.0    n/a       n/a    n/a          repeater halfway; scratch
c5     nbic_top   global route        n/a           n/a         n/a      n/a       n/a    n/a          offsets first; GRT-0116
c4     nbic_top   eco                 +16.1         0           +3.0     0         0      n/a          design 4 on T16's place
P13    nbic_port  sign-off            +9.1          0           +3.2     0         0      3,609        clean run a1e5b81; PASS
T18    nbic_top   sign-off            +17.4         0           +3.9     0         0      6,904        clean run a1e5b81; OPEN
P14x   nbic_port  sign-off            +7.7          0           +4.1     0         0      3,621        spares, on T18's build; PASS
T19x   nbic_top   sign-off            +15.3         0           +4.2     0         0      7,023        spares, on T18's build; OPEN
c5g    nbic_top   global route        n/a           n/a         n/a      n/a       n/a    n/a          c5 with the GRT-0116 guard
E1x    nbic_top   sign-off            -6.1          -6          +4.2     0         0      7,023        rehearsal on T19x; FAIL
E2g    nbic_top   global route        n/a           n/a         n/a      n/a       n/a    n/a          rehearsal taps on T19x
E2x    nbic_top   sign-off            +15.3         0           +4.2     0         0      7,023        copies, on T19x; FAIL (rows)
P15    nbic_port  sign-off            +7.7          0           +4.1     0         0      3,621        clean run 554da48; PASS
T20    nbic_top   sign-off            +16.3         0           +4.3     0         0      7,001        clean run 554da48; OPEN
E2     nbic_top   eco finish          -0.5          -0.5        +4.2     0         0      n/a          rehearsal on T20; FAIL (slack)
T21x   nbic_top   finish, extracted   +15.4         0           +3.2     0         n/a    n/a          9ae270f on T20 place; targets PASS
P16    nbic_port  sign-off            +7.7          0           +4.1     0         0      3,621        clean run 9ae270f; PASS
T21    nbic_top   sign-off            +18.1         0           +0.7     0         0      6,993        clean run 9ae270f; OPEN; 1.7
E3     nbic_top   sign-off            +17.7         0           +0.3     0         0      6,993        rehearsal on T21; OPEN
P17    nbic_port  sign-off            +7.7          0           +4.1     0         0      3,621        clean run afd4b5e; PASS
T22    nbic_top   finish, extracted   -10.8         -11         -34.2    0         0      n/a          single request mend; eco splits
T23    nbic_top   sign-off, stopped   +17.2 (flow)  0           -3.1     0         n/a    n/a          eco without splits; 2 FAIL
T24    nbic_top   sign-off            +17.2         0           +1.3     0         0      6,972        output hold, slew; FAIL levels
E4     nbic_top   sign-off            +17.2         0           +1.2     0         0      6,972        rehearsal on T24; OPEN
T25    nbic_top   sign-off            +17.2         0           +1.3     0         0      6,972        make signoff 8a9cc0e; OPEN; 1.8
=====  =========  ==================  ============  ==========  =======  ========  =====  ===========  ===========================

The hold figure of P5 is the worse of its two corners (+9.1 ps fast, +25.4
ps slow). P7, P9, T6f, T9 and T11 give sign-off's extracted figures, P8 the
flow's own finish report. The T6 runs stopped after the clock tree stage,
on the flow's placement estimate, except T6f, which went on to GDS. The
records are in this folder, one per decision: slots.rst (P1, P2),
partition_timing.rst (P2 to P6), top_timing.rst (T1 to T5), top_clock.rst
(T6a to T6f), partition_signoff.rst (P7 to P9), top_closure.rst (T7 to
T17, P11v, P12) and top_tree.rst (T18x with its scratch builds b16m, r05,
c5 and c4, T18, P13), spares.rst (P14x, T19x, c5g, E1x) and release17.rst (E2g, E2x, P15, T20, E2, T21x, P16, T21, E3) and release18.rst (P17, T22, T23, T24, E4, T25), where P15 and P16 are identical to P14x. T8, T9, T11 and T13 rebuilt the partition from a clean checkout,
identical to P9, and T14 and T15 identical to P10; P11 and P12 are identical to P11v. T13's figures are the flow's own at its eco stage, with
hold at FF in functional mode, T13e's hold is shift output hold at FF,
and T14's, T15's, T15e's, T16v's, T16's and T17's hold is shift hold at FF; T17x's figures are the tree stage's for its BUFx16f tree with the SLVT mux. The eco rows of b16m and c4 give the eco stage's own figures on the extracted wires (hold at FF), r05 the tree stage's; c5 stopped in its route stage. P13 is identical to P12, and T18's hold is the worse of functional and shift hold at FF, as is T19x's. P14x and T19x reran the route stage and the stages after it on a copy of T18's build, c5g stopped where its row says, and E1x's figures are its own sign-off run's on T19x's database. The hold figures of T8 to T11e are the worst over both
modes (shift output hold at FF for T8 to T9e, shift input hold at SS for
T11), and the DRC count of T9 is that of the deck's sampled windows. T10's
hold figure is the flow's at global route. E2's row gives the rehearsal's finish stage figures
(hold at FF), and E2x's its sign-off figures. T21x's row gives its finish stage's own figures (hold at FF); T21's and E3's hold is sign-off's worst, shift hold at FF. T22's row gives its finish stage's own figures (hold at FF, functional mode), and T23's setup is its finish stage's, its hold the shift output hold at FF of its stopped sign-off run. T24's, E4's and T25's hold is sign-off's worst, shift hold at FF; T25 signed off T24's layout, and E4 is T25's rehearsal. The records of P17, T22, T23, T24, E4 and T25 are in release18.rst.
