============================================
Runs P2 to P4: partition setup timing
============================================

P2 placed the one-slot partition at 58.8% utilization with a worst slack of
-6.3 ps (``g_slot[0].u_slot.gradient_i[102]``). P3 followed two changes: the
floorplan was widened to bring utilization to the 57% target, and the phase
integrator was made to round (the model's self-check showed that the floored
step drifted the integrator by half an LSB a cycle). P3 placed at -118.2 ps.
Its worst paths are the estimate products, in one stage from the cosine and
weight registers::

    Startpoint: g_slot[0].u_slot.cosine[50]$_SDFF_PN0_
    Endpoint: g_slot[0].u_slot.product_i[129]$_SDFF_PN0_
      ... 32 cells, 20 of them an AO21/OA21 carry chain ...
                            -118.2   slack (VIOLATED)

ABC had mapped the product's final adder as a carry chain, because its delay
target (the full 941 ps period) leaves no room for clock-to-output, setup,
uncertainty and derates. P4 maps the multipliers through Yosys's Booth
generator, whose rows and final add keep a logarithmic depth: cells fell
from 30,422 to 26,463 and the worst slack rose to -95.7 ps. Lowering ABC's
delay target to 700 or 820 ps on top of that gave -88.6 ps, so the target is
not the cause.

The endpoints worse than -40 ps in P4, by register:

===================================  =========
Registers                            Endpoints
===================================  =========
estimate products (14 x 12)          73
error products (9 x 12)              30
weights and their operands           48
fec_sym output ports                 17
integrator, magnitude, phase         20
estimate and gradient sums           10
===================================  =========

Cause: the slot does a 14 x 12 product, a 9 x 12 product, and a weight
update with a variable shift and saturation each in a single 941 ps stage.
Next fix: two-stage estimate products, a registered shifted gradient ahead
of the weight update (the adaptation loop then takes 9 cycles, the limit),
the integrator's rounding as a carry-in, and the lock detector's magnitude
from registered operands, with the reference model changed to the same
register timing.
