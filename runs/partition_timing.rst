============================================
Runs P2 to P6: partition setup timing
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

Cause: the slot did a 14 x 12 product, a 9 x 12 product, and a weight
update with a variable shift and saturation each in a single 941 ps stage.

P5 took the P3 netlist through the clock tree, routing and extraction, to
see the rest of the flow before the fix. The tree (BUFx12 on M5) gave 194 ps
mean insertion and 16 ps skew at the slow corner after routing, 209 hold
buffers (0.34% of the cell area) were added after the tree, global routing
had no overflow and detailed routing ended with no marker. Setup after
extraction was -136.8 ps; hold was +25.4 ps slow and +9.1 ps fast.

For P6 the slot was re-pipelined. Both products of a lane and the rounding
constant share one set of Booth rows reduced to a carry-save pair, and the
estimate register takes the final add, so the estimate latency is
unchanged. The error register holds Booth digits, the five-lane gradient
sum is reduced in carry-save form, and the weight update takes a registered
shifted gradient, which makes the adaptation loop 8 cycles of the 9
allowed. The integrator's rounding became a carry-in through the identity
(x + 2^(k-1)) >>> k = (x >>> k) + x[k-1], and the lock detector's magnitude
and release threshold are registered a cycle ahead. The reference model
follows the same register timing and its self-check passes with the loop
defaults unchanged. The floorplan was resized to the smaller slot.

======  ===========  ==========  =========  ============
Run     WNS (ps)     TNS (ps)    Cells      Utilization
======  ===========  ==========  =========  ============
P4      -95.7        -16,469     31,386     55.4%
P6      -23.8        -1,164      28,461     57.3%
======  ===========  ==========  =========  ============

P6 is within the 47 ps of the trial target. Its worst path runs from the
equalizer input (150 ps budget) through the subtract into the residual
register::

    Startpoint: eq_sym[20] (input port clocked by clk_rx)
    Endpoint: fec_sym[26]$_DFF_P_
                             -23.8   slack (VIOLATED)

P6 has not been through the clock tree yet; P5's hold and tree figures are
for the earlier netlist.
