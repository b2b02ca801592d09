=============================================
Runs T6a to T6f: designed top clock trees
=============================================

T5 left clk_core at 686 ps insertion and 148 ps skew (limits 350 and 80).
The T6 runs rebuilt only the clock tree stage on a placed top, read the
arrival of every clk_core sink at the slow corner, and changed one cause at
a time. T6a was run on T4's placement (clock gates still inferred), T6b to
T6f on the placement of the current netlist.

1 Pin and mux
=============

The clock mux of clk_core is an AO21x1 behind its wrapper, and placement
had put it 70 um from the pin. The pin's port driver then drove 35 fF
(142 ps), the mux drove the tree builder's root buffer over another long
wire (107 ps), and the builder added four delay buffers to balance its
macro tree::

     1   35.6  122.2  142.1  142.1 ^ clk_core (in)
     2    5.7   93.9  107.6  249.6 ^ _56142_/Y (AO21x1_ASAP7_75t_R)
     ...
     1    2.5   11.9   28.9  327.3 ^ delaybuf_91_clk_core/Y (BUFx12_ASAP7_75t_L)

The mux is now an AO21x2 fixed beside its pin (the builder had also moved
it, by 125 um, when it was only placed), with a BUFx16f beside it and a
second one at the middle of the loads, where the builder starts. The pin
to the tap then takes 117 ps instead of 300.

2 Clock gates
=============

With 103 inferred clock gates the builder puts the gates and the SRAM pins
on a macro tree and the 1,179 ungated registers on another, and balances
the gates' clock pins against the registers. Every gated register then
comes one branch later, and the gate's enable path loses the same time (the
T5 worst path ended at a gate enable). Cloning the gates into clusters of
at most 24 registers within 25 um, each gate driving its registers
directly, and SLVT buffers brought the spread down but not within the
target:

=======================================  ===========  ===========  ==========
T6a step (arrivals in ps, SS)            ungated      gated        gates
=======================================  ===========  ===========  ==========
stock tree, mux at pin                   664 - 752    538 - 753    458 - 678
AO21x2 mux fixed at pin                  562 - 650    468 - 684    388 - 608
trunk, gates cloned (24)                 367 - 455    417 - 544    385 - 451
as above, SLVT tree, clusters by span    312 - 384    336 - 433    321 - 396
two-repeater trunk, BUFx16f root         286 - 356    312 - 425    291 - 391
=======================================  ===========  ===========  ==========

Moving the gates one level up the tree overloaded the upper nets and made
both groups later. The top now infers no clock gates on clk_core (the
synthesis setting is in flow/yosys/nbic_top.tcl). The top grew from 33,373
to 41,133 cells at synthesis, and T6b placed at -1.8 ps.

3 SRAM clock pins and the clk_rx trees
======================================

T6b hung each SRAM clock pin directly on a tree net. Four bin power macros
and a capture buffer landed on one net, whose leaves then came 126 ps late
(clk_core 428 ps, 129 ps skew, 9,616 hold buffers). In T6c every SRAM
clock pin has a buffer of its own. clk_core came to 374 ps and 57 ps, but
four clk_rx trees spread over 157 to 180 ps: the builder's H-tree over a
partition's input registers (south strip) and output registers (north
edge) put a level-3 buffer 110 um east of its input registers, and the
builder did not balance the input registers against the partition's own
insertion (CTS-0179, no path to the partition's clock pin). Larger clk_core
leaves (36 registers within 24 um, T6d) changed nothing (374 ps, 61 ps).

In T6e each clk_rx tree takes its output registers off to a branch of
repeaters up the channel beside the partition, and delay buffers ahead of
the early parts make the three groups arrive together::

    balance clock_branch_clk_rx0     branch 260.2 ps +2, registers 114.9 ps +10, partition 294.6 ps +0

4 Result
========

The figures below are at the slow corner after the clock tree stage, with
setup and hold repair (T6f is the top of revision af7eec9 on the R13
partition's views, in the main build).

===========================  ============  ============  ============  ==========
Figure                       T5            T6c           T6f           Limit
===========================  ============  ============  ============  ==========
clk_core insertion, skew     686, 148      374, 57       370, 57       350, 80
clk_rx insertion             486 - 548     290 - 408     301 - 331     595
clk_rx skew                  19 - 71       36 - 180      28 - 34       100
hold buffers (cell area)     7.54%         4.65%         1.61%         10%
setup WNS (ps)               -102.5        -46.1         -40.0         0
===========================  ============  ============  ============  ==========

clk_core still misses its insertion limit by about 20 ps. Of its 370 ps,
the pin to the tap takes 117 ps (170 um around the keep-out) and the H-tree
over the 440 um wide U of clk_core logic six levels. The SRAM clock pins
came 11 to 34 ps ahead of their drivers instead of the scheduled 50, since
no tree net near the north-west and north-east macros arrives early enough.
The worst setup path is the configuration input into
``u_cfg_engine.valid_q`` (-40.0 ps), whose register is clocked 52 ps ahead
of the clk_core mean. These three stay open.
