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

4 Detailed route and ECO
========================

Detailed routing ran on 12 threads to the end of the router's schedule and
left no violation. The stage took 6,535 s, 1 h 41 min of it in the router, with
a peak of 27.4 GB. The following table gives the count after each iteration.

=========  ===========  ==========  ==========================
Iteration  Time         This build  Release build (b553d07)
=========  ===========  ==========  ==========================
0          32 min 57 s  15,685      15,518
1          45 min 41 s  1,029       1,075
2          17 min 24 s  368         376
3          5 min 40 s   0           2, then 0
=========  ===========  ==========  ==========================

After iteration 0 the router gave this breakdown of the main kinds:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0    502      0     48      0     45      0      4      0      2      0      2
   Metal Spacing       92    321      0    131      0     72      0     48      0    152      0      3
   Recheck             18   4100      0   2590      0    623      0     74      0     19      0      3
   Short                0    868     22     82      2     53      7     30      2     79      2      2
   eolKeepOut           0   4908      0    219      0    254      0     30      0     31      0     16

The ECO stage extracted the routed database and timed it at both corners:
setup +19.2 ps at SS and hold -0.65 ps. Its first run stopped. After 12
regular-Vt swaps its timing read -769 ps of setup slack, which sent it to the
buffer branch, and the reroute then failed on a layer option that the router no
longer accepts:

::

   eco: swap recovery.cb_addr\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   worst slack max -769.19
   worst slack min 5.42
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

A scratch session on the same database and SPEF, with the same 12 swaps made
at once, read +19.17 ps of setup and +2.30 ps of hold, and the repair's own
setup pass had found no violation either. The loop's incremental timing after
several rounds of swaps was wrong. Since f881413 the stage recomputes the
delays in full after each round, and the reroute takes its layers from
``set_routing_layers``. The second run made the same 12 swaps (11 LVT buffers
and the flip-flop ``recovery.cb_addr[0]``), read +19.2 ps of setup and +2.3 ps
of hold, and wrote the database with no wire changed, in 278 s. The buffer and
reroute branch has still not run to its end.

5 Sign-off
==========

``make signoff`` at 7a70dc7 found every flow stage's inputs unchanged, wrote
the views, and ran ``signoff run signoff/sabang_rsd.toml -j 11 --record`` in
2,336 s. The views had been released into ``handoff/`` from the same database
before, and the rebuilt check found all five equal. The run ended as follows:

::

   PASS  slack        36 of 36 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 2050 s
   PASS  faults       5 of 5 items passed, 285 s
   SIGNOFF PASS sabang_rsd: 30 passed; not applicable: frozen, antenna, levels, record

The following table gives the main figures against those of the release build.

============================  =======================  =======================
Figure                        b553d07 (release 1.0)    this build
============================  =======================  =======================
Setup, func SS                +23.6 ps                 +19.2 ps
Setup, shift SS               +474.9 ps                +473.7 ps
Hold, FF                      +1.6 ps                  +5.4 ps
Hold, SS                      +13.2 ps                 +24.8 ps
Clock slew                    37.9 ps                  23.2 ps
Static drop VDD, VSS          1.77%, 2.28%             1.78%, 2.27%
Power, workload at SS         31.65 mW                 31.64 mW
Placed cells, cell area       76,275, 11,238.2 um2     76,006, 11,223.3 um2
Mutants, default draw         27/30, 18/20             26/30 (one more proved
                                                       equivalent), 18/20
Result                        SIGNOFF FAIL, stage      SIGNOFF PASS
                              balance pending
============================  =======================  =======================

The release run (``make signoff-release``) on the same database at 73a3170
took 3,625 s and ended in SIGNOFF PASS with 31 checks passed. Its faults check
caught all 6 planted faults, the release fault among them, and its record
check matched 16 of 16 figures.

The RTL and the bench's reach into it are the same for both mutant figures.
The default draw's survivors differ between the two runs because the command's
equivalence proofs depend on machine load.

The worst setup path at SS runs from ``input_stage.bw_en`` to the write enable
of codeword buffer 1, as on the release build. The worst hold path at FF runs
from the recovery write data into codeword buffer 4:

::

   0.1543 ^ recovery.cb_wdata[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.1834 ^ recovery.cb_wdata[41]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.1979 ^ hold8944/Y (BUFx2_ASAP7_75t_R)
   0.2418 v codeword_buffers.g_buffer[4].sram.macro/wd_in[41] (fakeram_256x64)
   0.1880 ^ codeword_buffers.g_buffer[4].sram.macro/clk (fakeram_256x64)
   0.0054   slack (MET)

6 Own checks
============

The stage-balance check on the extracted final database passed with a spread
of 77.7 ps. The following table gives each group after route in ps of worst
slack against the release build.

=================  ========  ========
Group              b553d07   0ac30c2
=================  ========  ========
recovery:1         239.2     261.4
recovery:2         111.5     222.2
recovery:3         241.8     245.7
recovery:4         85.6      190.7
reencoder:1        257.7     245.4
reencoder:2        217.0     216.8
evu0:1             160.7     183.7
evu0:2             251.2     245.5
evu1:1             208.2     214.3
evu1:2             235.8     241.7
**Spread**         172.2     77.7
=================  ========  ========

``make own-checks`` then passed all six checks (``own checks: 6 passed, 0
open, 0 failed``): reset propagation, the shift simulation of all eight chains
(seven of 1,744 flip-flops and one of 49, no bit wrong), the SLVT share
(8,200 of 76,006 cells, 10.79%), the stage balance, the clone loads (202
clones, at most 23 loads on a driver) and the floorplan check.

The views check passed, with the least budget margin +15.8 ps from the model
and +12.7 ps from the layout (FF ``reg_addr[2]`` hold). Its three steps were run
one by one on the built views, since ``make views-check`` writes the views
again first. The clock insertion at SS is 260.4 ps mean at the registers and
275.1 ps at the SRAM clock pins, and at FF 157.0 ps and 160.0 ps.

7 Not run or open
=================

* The ECO's buffer and reroute branch to its end.
* The build is not one uninterrupted ``make signoff``: placement to global route
  ran in a side build folder that was then moved into place, and the ECO stage
  was fixed and run again on the routed database.
* The router's first-pass violations were counted by kind only, not by region.
