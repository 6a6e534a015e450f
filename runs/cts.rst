.. ----------------------------------------------------------------------------
.. cts.rst  Clock tree stage of the first full pass
.. ----------------------------------------------------------------------------

##################################
Run: clock tree of the first pass
##################################

1 Run
=====

``make cts`` at commit 8bd9832, on the placement of ``make place`` at the same
RTL (0ec2392), eight threads. The stage took 504 s. Slacks are at SS with
placement-estimated wires, in ps.

2 Cause
=======

The clock-tree probe (``cts_probe.rst``) showed the stage clock gates 244 ps
short, because five gates each drove 1,500 to 5,100 registers. The tree
builder then built a deep subtree under each gate and delayed the ungated
registers by five buffers to match it, while the gates' own clock pins sat
near the root. The SRAM clocks, each behind its access gate, set the
insertion target for the whole tree at about 670 ps.

3 Fix
=====

``clock_prepare.tcl`` runs ahead of the tree builder. It splits each stage
gate by recursive bisection of its registers' locations into leaf gates of at
most 24 registers each, with the enable and scan enable of the original, and
places each leaf gate at the centre of its registers. The SRAM access gates
move to their macros' clock pins, are sized from x1 to x4 (the pin alone is
25 fF) and are taken off the clock net. ``clock_attach.tcl`` hangs each access
gate on the leaf net of the nearest register of the ungated core tree once the
tree is built. This run did so for the two EVU memories too, which sit behind
the S2 gate, and equivalence failed on them (``route_first.rst``). From
15d0813 each gate returns to the registers of its own clock source. The tree is built with BUFx12, BUFx8 and BUFx4 at M5's wire
resistance, and routed on M5 to M7.

The following table gives the leaf gates per stage gate.

=============================  =========  ==========
Gate                           Registers  Leaf gates
=============================  =========  ==========
``input_stage.bank_gate``      1,522      64
``input_stage.symbol_gate``    1,887      128
``s1_gate``                    1,599      127
``s2_gate``                    5,076      256
``s3_gate``                    1,555      83
=============================  =========  ==========

4 Result
========

.. code-block:: text

   [INFO CTS-0036]  inserted 17 delay buffers
   Clock clk_core
    459.75 source latency codeword_buffers.g_buffer[0].sram.macro/clk ^
   -308.47 target latency reencoder.product_s2[16]$_DFFE_PP_/CLK ^
    179.28 setup skew
   [INFO RSZ-0032] Inserted 4981 hold buffers.
   worst slack max 3.99

The following table compares the probe with this stage, both before repair
unless stated.

=======================================  ==============  ============
Figure                                   Probe           This run
=======================================  ==============  ============
Delay buffers before ungated registers   5 a register    17 in all
Register latency                         about 650       308 to 361
SRAM clock latency                       669             460 (x4 gate)
Stage-gate enable slack                  -243.8          +4.0 (after
                                                         repair)
Setup WNS after repair                   \-              +4.0
Hold buffers                             8,598 (trial)   4,981
Cells after the stage                    \-              77,323
=======================================  ==============  ============

The leaf gates' enables fan out to up to 256 gates, so repair_design buffers
them after the tree (84 buffers on 10 nets). The SRAM clocks still arrive about
100 ps after the registers, because the nearest ungated register of a codeword
buffer is about 50 um from its macro.
