.. ----------------------------------------------------------------------------
.. release13.rst  Release 1.3 run: ECO 1 in the sources, spare cells
.. ----------------------------------------------------------------------------

##################################################
Run: release 1.3, ECO 1 in the sources and spares
##################################################

1 Build
=======

Release 1.3 is the base for the block's next tape-out. The read restart of
ECO 1 is now the RTL's own behaviour (``rtl/rsd_registers.sv``,
``rtl/rsd_sequencer.sv``, ``rtl/sabang_rsd.sv``), checked by the testbench and
specified in the interface document, and 62 clusters of spare cells let the
next functional fix be made in the metal layers alone (specification, section
7.5).

The database was built from an empty build folder in a clean clone: synthesis
at 23d624b, floorplan and placement at d859048, the clock tree onward at
139810a, whose flow inputs are those of every later commit up to the release
commit. Each restart came from a fault found on the way (section 4), and each
stage that reran was redone from its changed inputs. ``make signoff`` of
8d9b5ad then ran in the same clone, with the views written again and found
equal to the committed ones, the recorded sign-off run and the own checks.
The stage times were:

============  =========  ==========================================
Stage         Time (s)   Note
============  =========  ==========================================
Synthesis     193
Floorplan     99         spare cells placed at its end
Placement     356
Clock tree    581        hold repair with the spare flip-flops open
Global route  361        no overflow
Route         3,093      14 threads, 48 min 10 s in the router
ECO           103        setup +43.5 ps, hold +1.0 ps, no repair
Final         249
GDS           12
============  =========  ==========================================

2 Spare cells
=============

The floorplan's script placed 62 clusters: 44 of the 50 lattice points found a
window within 6 um, and 18 more were added where the rows' samples lay more
than 18 um from every centre. The placement report gives:

::

   # clusters 62: 44 on the lattice of 50 points kept, 18 added
   # worst row sample 17.91 um from a cluster centre, at (132.37, 148.91)

The own check on the final database counted the cells by kind, each 62 times
the specification's table:

=========================  =====  =========================  =====
Cell                       Count  Cell                       Count
=========================  =====  =========================  =====
SDFHx1_ASAP7_75t_L         124    NOR3x1_ASAP7_75t_L         62
XOR2x1_ASAP7_75t_L         248    AND2x2_ASAP7_75t_L         62
XNOR2x1_ASAP7_75t_L        62     AND4x1_ASAP7_75t_L         62
INVx2_ASAP7_75t_L          124    OR2x2_ASAP7_75t_L          62
NAND2x1_ASAP7_75t_L        124    AO21x1_ASAP7_75t_L         124
NOR2x1_ASAP7_75t_L         186    BUFx4_ASAP7_75t_L          124
TIELOx1_ASAP7_75t_L        186
=========================  =====  =========================  =====

::

   clusters: 62, spare cells: 1550, spare area 192.54 um2 of 11444.57 um2 (1.68%)
   worst distance: 17.60 um (_093561_), over 76146 placed cells
   spare flip-flops on 51 leaf nets of the tree, 19 of them clocking no design register or gate
   SPARE CELLS PASS

The 124 spare flip-flops lie in the seven core chains, which are now 1,762,
1,761, 1,762, 1,761, 1,762, 1,761 and 1,762 flip-flops long, with chain 7 at
49. The tree builder gave 19 leaf buffers to spare flip-flops alone, since a
cluster's two flip-flops lie together. Every repair left the spare flip-flops
as placed (``spare_guard: 124 spare flip-flops unchanged and dont_touch``
after the tree and after global routing).

3 Checks before the full build
==============================

Before the release build, the sign-off checks that the spare cells touch ran
on a placed database with them (the working build's placement at 23d624b,
with the first cluster content of 22 cells, of the same kinds), through a
copy of the configuration that points ``files.odb`` at that database
(``signoff run --only structure,equiv,rtl,crossings``, its own ``--out``):

::

   PASS  structure    7 of 7 items passed, 31 s
   PASS  crossings    8 of 8 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  rtl          7 of 7 items passed, 688 s

No spare cell was flagged, so the configuration lists none under
``[[allow]]``: the open outputs are unloaded nets, and the spare flip-flops
feed only the next scan input, which equivalence and the netlist-against-RTL
check compare with ``scan_en`` held at 0. The scan shift simulation passed on
the same database on all eight chains (1,762, 1,761, 1,762, 1,761, 1,762,
1,761, 1,762 and 49 flip-flops, 124 spare flip-flops among them).

4 What failed on the way
========================

Two faults of the spare cells were found before the release build reached
detailed routing, each by a check that stopped a run.

- The CI run of c686e8b failed the floorplan check with 2,480 unconnected
  supply pins, all on the spare cells. They are made dont_touch when they are
  created, and ``global_connect`` leaves dont_touch cells alone. The script
  now connects their supply pins itself (d9731ce).
- The release build's hold repair after the tree stopped with RSZ-3009
  (``insert_buffer failed on drvr_pin 'scan_in_buffer2/Y'``, after
  ``insertBufferBeforeLoads: no loads specified``): the only load of that scan
  net was a dont_touch spare flip-flop. The spare flip-flops now lose
  dont_touch for each timing repair, and the stage fails if a repair changed
  one (``flow/scripts/spare_guard.tcl``, 139810a). In the build every repair
  left all 124 unchanged (``spare_guard: 124 spare flip-flops unchanged and
  dont_touch`` after the tree and after global routing).

5 Route
=======

Global routing ended without overflow (M2 63.9%, M3 43.7%, M4 45.2% of
capacity). Detailed routing ran on 14 threads to the end of the router's
schedule. The following table gives the count after each iteration against the
release 1.1 build, whose route release 1.2 kept.

=========  ===========  ============  ==============================
Iteration  Time         Release 1.3   Release 1.1 (0ac30c2, 12 thr.)
=========  ===========  ============  ==============================
0          15 min 18 s  16,426        15,685 in 32 min 57 s
1          23 min 17 s  1,146         1,029
2          7 min 17 s   380           368
3          2 min 4 s    16            0
4          10 s         0             \-
=========  ===========  ============  ==============================

The first pass left 741 more markers than release 1.1's, 4.7% more. By kind
they are recheck markers on M2 to M4 (4,403, 2,938 and 765 against 4,100,
2,590 and 623) and cut-spacing markers on V3 to V5 (215, a kind that the
release 1.1 breakdown did not list):

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    142      0     43      0     30      0      0      0
   EOL                  0      0    534      0     36      0     46      0      3      0      2      0      0
   Metal Spacing       82      0    354      0    134      0     68      0     56      0    148      0      0
   Recheck             29      0   4403      0   2938      0    765      0     83      0      5      0      0
   Short                0      1    891     12     83      4     35      3     31      3     85      2      2
   eolKeepOut           0      0   4941      0    169      0    201      0     19      0     33      0     10

The spare cells add 1,550 cells and 186 tie nets of 4 to 18 pins to the same
core, so more pins wait for access on M1 and M2. The router cleared the extra
markers in its usual schedule, and its time fell from 1 h 41 min to 48 min,
so nothing was changed for them. The router writes no marker places for its
first pass, so they were counted by kind and layer only, not by region; the
global-route congestion report shows no overflowing tile.

6 Against release 1.2
=====================

The following table compares the release 1.3 database with release 1.2's,
each from its recorded sign-off run (``runs/signoff.csv``), with the route
figures from the flow's logs. Release 1.2 kept release 1.1's route.

=============================  ===========================  =====================
Figure                         Release 1.2 (65370a6)        Release 1.3
=============================  ===========================  =====================
Cells after synthesis          72,223 (patched copy)        72,223
Placed cells                   76,108 (76,006 and 102 ECO)  77,696
Cell area                      11,232.8 um2                 11,444.6 um2
Wire length                    408,661 um                   413,129 um
Setup, SS                      +19.2 ps                     +43.5 ps
Hold, worst corner             +5.4 ps (FF)                 +0.1 ps (FF)
Power, workload at SS          31.54 mW                     32.12 mW
Route, stage time              6,535 s (12 threads)         3,093 s (14 threads)
Router, first-pass markers     15,685                       16,426
=============================  ===========================  =====================

Cell area grew by 211.8 um2, of which the spare cells are 192.5 um2. Power
grew by 0.58 mW. The spare gates do not switch, but the 124 spare
flip-flops' clock pins and the 19 leaf buffers that serve them alone toggle
every cycle, and the placement and tree differ throughout. How the 0.58 mW
splits between these was not measured; the run gives 10.98 mW of clock power
and 2.29 mW of leakage in the total. The worst hold path is the scan input ``scan_in[0]`` into
``input_stage.entry_x[29][1]`` at FF, +0.1 ps: the flow's own extraction read
+1.0 ps after the route, and its ECO stage repairs only a miss, so no margin
was added.

7 Sign-off and own checks
=========================

``make signoff`` of 8d9b5ad in the clone wrote the views again, ran the
recorded sign-off run and the own checks:

::

   PASS  slack        36 of 36 items passed, 190 s
   PASS  routing      6 of 6 items passed, 859 s
   PASS  equiv        6 of 6 items passed, 898 s
   PASS  rtl          7 of 7 items passed, 1410 s
   PASS  faults       8 of 8 items passed, 188 s
           note: 1 faults are planted only at a release
   SIGNOFF PASS sabang_rsd: 30 passed; not applicable: frozen, antenna, levels, record
   own checks: 8 passed, 0 open, 0 failed

The faults of the run include the three new ones: ``restart_drops_event``
fails the bench, its proof fails the read-restart proof, and ``spare_moved``
(one spare cell moved a row up and left PLACED) fails the spare-cell check.
The own checks gave:

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
xprop                  no control output unknown in 200 core cycles after reset
scan_shift             eight chains, 0 wrong bits (1,762, 1,761, ... and 49 flip-flops)
slvt_share             9,939 of 77,696 cells, 12.79% (limit 28%)
stage_balance          spread 103.9 ps, reencoder:2 at 177.4 ps to recovery:1 at
                       281.3 ps (limit 140.6 ps)
clone_loads            201 clones, at most 23 loads (limit 24)
floorplan              outline, macros, keep-out, pins, chains, supply pins
counter_read           read-restart proof on ``rtl/``
spare_cells            62 clusters, 1,550 cells, 1.68% of the cell area, 17.60 um
=====================  ==============================================================

The release run of the same clone and commit (``signoff run
signoff/sabang_rsd.toml --release``, 2,309 s) then passed with every planted
fault caught, the release-only scan-link fault among them:

::

   PASS  faults       9 of 9 items passed, 1036 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sabang_rsd: 31 passed; not applicable: frozen, antenna, levels

The views check passed on the views of the same build, and the abstract is
byte-equal to the committed one and equal pin for pin to release 1.2's
(``lef_compare: 187 and 187 pins, 0 missing, 0 added, 0 changed, rest
equal``). Clock insertion at SS is 259.6 ps on average at the 12,331
``clk_core`` registers (244.2 to 282.6 ps) and 276.9 ps at the SRAM clock
pins.

8 What failed or went unchecked
===============================

- The hold slack at FF is +0.1 ps, on a scan-input path. It meets the bar
  with no margin.
- The first pass of the router rose by 4.7%, and its markers were counted by
  kind only (section 5).
- The spare cells have not yet served a change. The ECO stage still swaps
  thresholds, adds buffers and refills, which are base-layer changes; a
  metal-only mode is left to the first change that uses the spares.
- The stage-slack spread rose from 77.7 ps to 103.9 ps, within its bar, and
  the spare cells' share of it was not separated from that of the new
  placement.
