.. ----------------------------------------------------------------------------
.. stage_clone.rst  Read-buffer select cloned for stage balance
.. ----------------------------------------------------------------------------

##################################################
Run: read-buffer select cloned for stage balance
##################################################

1 Cause
=======

On the final database of the release build (b553d07) the stage-balance check
failed at 172.2 ps against 140.6 ps. Recovery stages 4 and 2 were the short
groups at 85.6 ps and 111.5 ps, and both worst paths started at
``codeword_buffers.cb_last_q[1]``, the number of the buffer that recovery read
last, which selects the 64 bits of read data returned to it:

::

   331.4 ^ codeword_buffers.cb_last_q[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   467.7 ^ codeword_buffers.cb_last_q[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   fanout 10
   553.1 ^ place8072/Y (BUFx3_ASAP7_75t_L)                                       fanout 22
   617.9 ^ place8070/Y (BUFx10_ASAP7_75t_L)                                      fanout 81
   708.6 v _070502_/Y (NAND2x1_ASAP7_75t_R)
   ...
   1078.0 ^ recovery.difference_s4[4]$_DFF_P_/D                               slack 85.6

The register sits on the ungated tree, clocked at 331.4 ps, and the capture
registers behind the stage clock gate at 279.2 ps. The two placement buffers
and the slow edge they leave at the first gate cost about 220 ps. With the
paths from ``cb_last_q`` set false in a scratch timing session on the same
database, the worst paths of the two groups start at the buffer SRAM's read
data and have 185.7 ps (stage 4) and 227.2 ps (stage 2) of slack.

2 Change
========

The three ``cb_last_q`` bits joined the registers that the placement step
clones by load location (commit 0ac30c2). Nothing else in the flow changed,
apart from a hold relation of ``scan_en`` to ``clk_reg`` in the flow's
constraints, which only adds hold repair on chain 7. The clone report of the
placement gives 22 new clones: 5 of bit 0, 14 of bit 1 and 3 of bit 2, with at
most 22 loads each. In all, 56 of 65 selected registers have 202 clones, and no
driver has more than 23 loads.

3 Placement, clock tree and global route
========================================

The build started from an empty build folder at 0ac30c2. Synthesis gave the
same netlist as before. The stage times were synthesis 304 s, floorplan 210 s,
placement 544 s, clock tree 1,286 s and global route 807 s.

============================  ==========  ==========
Figure                        b553d07     0ac30c2
============================  ==========  ==========
WNS after tree repair         +1.7 ps     +14.1 ps
Hold buffers, tree stage      3,614       3,378
WNS after global route        +4.6 ps     +4.4 ps
Hold buffers, global route    141         100
Global-route overflow         0           0
============================  ==========  ==========

The stage-balance check on each clock-tree database (estimated wires, SS)
gives the following worst slack per group in ps.

=================  ========  ========
Group              b553d07   0ac30c2
=================  ========  ========
recovery:1         286.1     289.8
recovery:2         137.8     210.8
recovery:3         239.5     238.4
recovery:4         157.8     188.3
reencoder:1        250.1     239.0
reencoder:2        232.6     239.8
evu0:1             150.9     184.7
evu0:2             251.2     231.2
evu1:1             234.5     235.9
evu1:2             236.5     228.3
**Spread**         148.3     105.1
=================  ========  ========

The netlist-against-RTL check (``signoff run ... --only rtl``) on the placed
database of this build passed 7 of 7 items in 1,390 s. It proved the next
states of 11,888 of 12,271 registers equal to the RTL, and found no difference
in 64 random runs of 20,000 cycles, where the rest of the compare points rest.
