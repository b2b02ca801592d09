==================================================
Runs P7 to P9: partition to GDS and sign-off
==================================================

P7 took the re-pipelined netlist (P6) with the R13 change through the clock
tree, routing and GDS. Its first whole ``signoff run`` failed on items of
the flow, not of the design. The netlist gave the clock root buffer and its
output net the same name (``clock_root_clk_rx``), which Yosys rejects, so
every check that reads the netlist stopped; and the finish stage wrote the
database after extraction, which drops the router's minimum-area patches::

    fail rules/Min_Area/M2: 6468 in .../routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write
    the database and the DEF before it

With both fixed, the second run of P7 passed every check but two. Setup
missed by 10.0 ps on one endpoint (``eq_sym[20]`` to ``fec_sym[26]``), and
15 to 23 scan enable pins were over the 320 ps slew limit, at the end of one
long net driven by a BUFx24::

    fail slew/func/FF: 23 pins over; worst load_slew107/A 0.3637 ns

P8 added a slew and load repair with a 20% margin at global route and a new
eco stage. A full reroute from the guides after a repair on the extracted
database, tried first for the eco stage, ended at -44.0 ps (from -10.1),
so the eco stage only moves cells on the last setup and slew misses to
SLVT, which needs no wire change. The slew miss stayed (the net's driver
was already SLVT), and the flow's worst path was now the partition's
test_mode input into every register through the reset bypass (-23.6 ps),
a path that no sign-off mode has, since both hold test_mode constant.

P9 changed the flow constraints only: test_mode is a false path there, and
repair aims at 250 ps of slew. After routing the flow read -12.8 ps, and
the eco stage's 35 SLVT swaps brought it to -1.7 ps, with no slew miss.
Sign-off then found the patches missing again, because the eco stage
extracts before it writes; it now chooses the swaps in one session and
applies them to the routed database in a second.

==========  =============  ==============  ==============  ===========  ===========
Run         Setup (ps)     Hold SS/FF      Slew misses     Routing      LVS
==========  =============  ==============  ==============  ===========  ===========
P7          -10.0          met             23 pins         clean        clean
P9          met            met             none            patches      2 shapes
==========  =============  ==============  ==============  ===========  ===========

The setup, hold and slew figures are sign-off's, extracted, at SS and FF.
Two M2 shapes of the database are missing from P9's GDS (``gds/wires``),
both at wire ends that the DEF writes with a zero extension.
