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

=====  =========  ==================  ===========  ==========  =======  ========  =====  ===========  ===========================
Run    Level      Stage reached       WNS (ps)     TNS (ps)    Hold     Overflow  DRC    Area (um2)   Change
=====  =========  ==================  ===========  ==========  =======  ========  =====  ===========  ===========================
P1     nbic_port  synthesis           n/a          n/a         n/a      n/a       n/a    5,667        SLOTS = 2, trial netlist
P2     nbic_port  placement           -6.3         -56         n/a      n/a       n/a    4,442        SLOTS = 1
P3     nbic_port  placement           -118.2       -30,362     n/a      n/a       n/a    4,370        57% utilization, rounded integrator
P4     nbic_port  placement           -95.7        -16,469     n/a      n/a       n/a    3,832        Yosys Booth multipliers
P5     nbic_port  finish, extracted   -136.8       -11,299     +9.1     0         0      4,463        clock tree and routing of P3
P6     nbic_port  placement           -23.8        -1,164      n/a      n/a       n/a    3,597        slot re-pipelined, 57.3%
T1     nbic_top   placement           -202.2       -43,990     n/a      n/a       n/a    6,618        first top placement
T2     nbic_top   placement           -121.1       -1,588      n/a      n/a       n/a    6,185        Goertzel engine pipelined
T3     nbic_top   placement           -17.8        -66         n/a      n/a       n/a    6,137        picker, CORDIC, core registers
T4     nbic_top   placement           -18.6        -20         n/a      n/a       n/a    6,131        I/O registers at their pins
T5     nbic_top   clock tree          -102.5       -1,591      +5.0     0 (GR)    n/a    6,991        routed partition views
=====  =========  ==================  ===========  ==========  =======  ========  =====  ===========  ===========================

The hold figure of P5 is the worse of its two corners (+9.1 ps fast, +25.4
ps slow). The records are in this folder, one per decision: slots.rst (P1,
P2), partition_timing.rst (P2 to P6) and top_timing.rst (T1 to T5).
