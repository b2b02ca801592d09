=====================================
Runs P1 and P2: tone slots per port
=====================================

The requirements let the slot count per port be 1 or 2, chosen from the trial
synthesis so that the partition comes nearest to 24,000 cells. P1 synthesized
the partition with two slots, P2 with one, both with the flow's own Yosys
script at the slow corner (``make nbic_port-synth``).

======  ======  ========  =======  ==============
Run     SLOTS   Cells     Flops    Area (um2)
======  ======  ========  =======  ==============
P1      2       47,689    1,766    5,667
P2      1       30,422    1,875    not recorded
======  ======  ========  =======  ==============

A slot costs about 17,000 cells in ASAP7. Its ten 14 x 12 estimate products
take about 11,000 of them and its ten 9 x 12 error products about 7,000, so
no choice of adder mapping brings two slots near 24,000. The package sets
``SLOTS = 1``. The RTL, model and both benches take the count from the
package and still build with two. P2 then placed at 58.8% utilization with
a worst slack of -6.3 ps.

With Yosys's Booth multipliers (P4) the partition synthesizes to 26,463
cells.
