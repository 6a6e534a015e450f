.. ----------------------------------------------------------------------------
.. eco2.rst  ECO 2 run: failure reports with correction disabled
.. ----------------------------------------------------------------------------

##################################################
Run: ECO 2, failure reports with correction disabled
##################################################

1 Change
========

Release 1.4 is release 1.3 with ECO 2 made in metal alone. With correction
disabled a codeword leaves with its hard decisions, as before, and now with
the decoder's verdict and count, which CORRECTED and FAILURES add up (the
change's own document, sections 2 and 3). The interface document, RTL, model
and bench patches are in ``eco/``, applied by ``make eco2-source`` to a copy
under ``build/eco2/src``. Main's sources stay those of release 1.3, whose
final database is the start of the change.

The patched bench was first run on the release 1.3 RTL (model, cases and
bench patched, RTL not). The ``mode`` run fails at the first disabled-mode
codeword, as the change requires:

::

   ERROR core edge 29369: codeword 1 beat 0 at edge 29370: out_data bf908 fail 0 count 0, expected bf908 fail 0 count 20 (correction off)
   BENCH FAIL mode: codeword 1 beat 0 at edge 29370: out_data bf908 fail 0 count 0, expected bf908 fail 0 count 20 (correction off) (10 errors)

With the RTL patch all twelve runs pass (16 of 16 items, 33 s). With the
planted fault ``tests/faults/eco2_writes_corrections.patch`` on top, which
writes the corrections into the hard-decision fields with correction
disabled, the ``mode`` run fails at the first corrected symbol of a
disabled-mode codeword (``out_data 4de88 ... expected 4df03``).

2 Gate-level design
===================

The change was designed on the release 1.3 netlist before any route, from
queries by register name (the change's document, section 7). The verdict,
count and start of recovery need seven gate inputs moved to the net of a
sibling input. The buffer port needs 44 spare cells: per symbol an OR2 that
gates the hard-field select with the inverted mode and one that makes a
second-field select with the mode, and per second-choice bit a NOR2 mask and
an XOR2 after the inverter that loads the read word. No state bit is added.
``recovery.mode_q`` holds the codeword's mode already.

Before the route, ``signoff run --only equiv`` on the database with the
moved pins (a configuration in ``build/`` pointing at it) proved it equal to
the synthesis of the patched RTL, 6 of 6 items in 81 s.

3 Metal-only stage
==================

``eco/stage.sh`` with ``ECO_METAL_ONLY=1`` runs the change script, whose
only edits are pin moves, and the route passes of ECO 1, and its repair
session then only times the result and stops the stage on a miss. No fill
cell is removed or inserted. ``eco/spare_select.tcl`` takes each spare as the
nearest unused one of its kind to the other pins of the nets it joins, and
prints the distance:

::

   spare_c48_xor2_2   XOR2x1  c48   13.63  second-choice bit 10
   spare_c53_xor2_1   XOR2x1  c53   15.32  second-choice bit 11
   spare_c48_xor2_3   XOR2x1  c48   16.44  second-choice bit 12
   spare_c53_xor2_0   XOR2x1  c53   15.88  second-choice bit 13
   spare_c53_xor2_3   XOR2x1  c53   16.02  second-choice bit 14
   spare_c48_xor2_0   XOR2x1  c48   16.56  second-choice bit 15
   spare_c48_xor2_1   XOR2x1  c48   13.82  second-choice bit 16
   spare_c53_xor2_2   XOR2x1  c53   16.43  second-choice bit 17
   spare_c43_xor2_3   XOR2x1  c43   23.14  second-choice bit 18
   spare_c56_xor2_0   XOR2x1  c56   18.75  second-choice bit 19
   spare_c56_xor2_1   XOR2x1  c56   13.81  second-choice bit 36
   spare_c56_xor2_2   XOR2x1  c56    8.61  second-choice bit 37
   spare_c56_xor2_3   XOR2x1  c56   19.83  second-choice bit 38
   spare_c60_xor2_1   XOR2x1  c60   28.00  second-choice bit 39
   spare_c60_xor2_2   XOR2x1  c60   21.68  second-choice bit 40
   spare_c60_xor2_0   XOR2x1  c60   20.98  second-choice bit 41
   spare_c60_xor2_3   XOR2x1  c60   23.22  second-choice bit 42
   spare_c58_xor2_1   XOR2x1  c58   35.13  second-choice bit 43
   spare_c58_xor2_0   XOR2x1  c58   31.29  second-choice bit 44
   spare_c58_xor2_3   XOR2x1  c58   21.22  second-choice bit 45
   spare_c48_nor2_2   NOR2x1  c48    9.59  second-choice mask 10
   spare_c53_nor2_0   NOR2x1  c53   13.11  second-choice mask 11
   spare_c48_nor2_1   NOR2x1  c48    8.87  second-choice mask 12
   spare_c53_nor2_1   NOR2x1  c53   14.47  second-choice mask 13
   spare_c53_nor2_2   NOR2x1  c53   13.88  second-choice mask 14
   spare_c48_nor2_0   NOR2x1  c48   10.53  second-choice mask 15
   spare_c43_nor2_0   NOR2x1  c43   22.84  second-choice mask 16
   spare_c56_nor2_2   NOR2x1  c56   23.87  second-choice mask 17
   spare_c43_nor2_1   NOR2x1  c43   19.30  second-choice mask 18
   spare_c56_nor2_1   NOR2x1  c56   17.86  second-choice mask 19
   spare_c56_nor2_0   NOR2x1  c56   20.26  second-choice mask 36
   spare_c49_nor2_0   NOR2x1  c49   28.47  second-choice mask 37
   spare_c43_nor2_2   NOR2x1  c43   30.73  second-choice mask 38
   spare_c49_nor2_1   NOR2x1  c49   33.45  second-choice mask 39
   spare_c60_nor2_2   NOR2x1  c60   30.56  second-choice mask 40
   spare_c49_nor2_2   NOR2x1  c49   33.43  second-choice mask 41
   spare_c60_nor2_1   NOR2x1  c60   34.44  second-choice mask 42
   spare_c54_nor2_0   NOR2x1  c54   36.80  second-choice mask 43
   spare_c54_nor2_1   NOR2x1  c54   38.65  second-choice mask 44
   spare_c54_nor2_2   NOR2x1  c54   37.71  second-choice mask 45
   spare_c48_or2_0    OR2x2   c48   15.64  hard-field select of symbol 0
   spare_c53_or2_0    OR2x2   c53   14.34  second-field select of symbol 0
   spare_c43_or2_0    OR2x2   c43   17.14  hard-field select of symbol 1
   spare_c49_or2_0    OR2x2   c49   15.19  second-field select of symbol 1

The spares come from eight clusters around the recovery buffer port, at
8.6 to 38.7 um from their pins, the masks of the second symbol farthest
because the merge values lie between the two symbols' read muxes. The
stage's own lines of the change and the route (8 threads):

::

   eco2: result: _113507_/A (OR3x1) moves from _001941_ to _003527_ of pin B
   eco2: recovery start: _125755_/A1 (OAI22x1) moves from _000368_ to _057062_ of pin A2
   eco2: 135 pins moved, 44 spares used, 102 nets to route, no cell added, removed or moved
   eco: pass 1_1, 24 markers counted, 18 nets to route again, 23 guards added
   eco: pass 1_2, 7 markers counted, 5 nets to route again, 7 guards added
   eco: pass 1_3, 1 markers counted, 1 nets to route again, 1 guards added
   eco: pass 1_4, 0 markers counted, 0 nets to route again, 0 guards added
   eco: round 1, pass 4: the router's checker counts no marker on a rerouted net
   eco: after route, setup 43.4 ps, hold 1.0 ps

Every counted marker was corner spacing, all on M3 but two, as in ECO 1.
One held net, ``_042168_``, met a new wire of ``_003527_`` on M2 and went
through the second pass, so 103 nets were rerouted: the 102 that the change
touches and that one, the bound of the ``nets_rerouted`` goal.

``runs/eco2_region.png`` (``make picture-eco2``) shows the region: the
rerouted nets in green and the used spares highlighted over the cells.

4 Layers and masks
==================

The layers of the touched nets' present wires and of the new wires, with the
number of nets on each (``eco/def_nets.py layers``):

======  ===============  =================
Layer   Before (nets)    After (nets)
======  ===============  =================
M1      58               103
V1      58               103
M2      58               103
V2      58               103
M3      58               103
V3      24               89
M4      24               89
V4      2                26
M5      2                26
======  ===============  =================

44 of the touched nets are new, so only 58 had wires. Two of them reached M5,
so the change needs M1 to M5 and V1 to V4 whatever its own route does, and
the route was held to M5 (``ECO_TOP_LAYER``). The masks that change are M1,
V1, M2, V2, M3, V3, M4, V4 and M5. V0, V5 to V9, M6 to M9 and Pad are listed
under ``[frozen] layers`` and did not change (sign-off's frozen check, each
layer 0 changes).

5 Results
=========

The figures come from one ``make signoff`` of e4c60d2 in a clean clone
(``/var/cache`` build folder, section 6). The table compares the ECO database
with release 1.3's, both from the recorded sign-off runs of that build.

================================  ================  ================
Figure                            Release 1.3       ECO 2
================================  ================  ================
Setup, SS, ``func``               +43.5 ps          +43.4 ps
Hold, FF (``scan_in[0]`` path)    +0.103 ps         +0.127 ps
Hold, SS                          +13.1 ps          +12.5 ps
Power at SS on the workload       32.12 mW          32.13 mW
Wire length                       413,129 um        415,189 um
Vias                              738,729           741,055
Cells, cell area                  77,696, 11,444.6  77,696, 11,444.6
                                  um2               um2
Spares left (XOR2, NOR2, OR2)     248, 186, 62      228, 166, 58
Nets rerouted                     \-                103 (goal 103)
Stage time                        route 3,093 s     912 s (8 threads),
                                  (14 threads)      final report and
                                                    GDS 248 s
================================  ================  ================

The cells added, removed, moved and resized are 0 (goals at most 0), and
the frozen check passes with 17 of 17 items: ports, pins, pin order, outline,
base layers, clock tree and the eleven layers. The spare-cell check on the
ECO database with the used list passes:

::

   left NOR2x1       166, used 20
   left OR2x2         58, used 4
   left XOR2x1       228, used 20
   SPARE CELLS PASS

It fails on a used list that names an unused spare (``spare_c00_nand2_0 is
listed as used, but A is tied``) or a cell that is not a spare, and the
planted fault ``spare_unlisted`` drops one used spare from the list, which
the check then finds driving a net.

6 Build and sign-off
====================

The clone's release 1.3 stages were built by ``make views`` at 7c8daed from an
empty build folder. Their netlist, DEF and views are byte-equal to those of
the release 1.3 build, so the route repeats exactly at its pinned 14 threads.
The commits up to e4c60d2 change no input of those stages, and ``make
signoff`` of e4c60d2 in the same clone kept them and ran the ECO 2 stage
(912 s), its final report and GDS (248 s), both sets of views, the synthesis
of the patched copy, both recorded sign-off runs side by side (7 jobs each)
and both sets of own checks. The stage repeated the scratch build's run line
for line (the same spares, markers, guards and 103 nets), and the release
1.4 views that it wrote equal the committed ones in ``handoff/eco2/``, which
came from the scratch build.

==============================  ====================  ====================
Result                          Release 1.3 config    ECO 2 config
==============================  ====================  ====================
Sign-off run                    SIGNOFF PASS, 30      SIGNOFF PASS, 31
                                checks                checks
Planted faults                  8 of 8                2 of 2
Own checks                      8 of 8                7 of 7
Coverage (lines, branches)      99.7%, 98.8%          99.7%, 98.8%
Mutants (all, control)          28 of 30, 18 of 20    28 of 30, 18 of 20
Static drop (VDD, VSS)          1.78%, 2.28%          1.78%, 2.28%
Stage spread, SLVT, clones      103.9 ps, 12.79%, 23  103.0 ps, 12.79%, 23
==============================  ====================  ====================

The scan shift passes on all eight chains of the ECO database. ``make
eco2-views-check`` in the same clone passed: ``VIEWS CHECK PASS`` (the least
port-budget margin +16.5 ps in the model, on ``reg_wdata[0]`` hold at FF) and
``LEF COMPARE PASS`` against release 1.3's abstract (187 of 187 pins).

The release run, ``signoff run signoff/sabang_rsd_eco2.toml --release`` in
the same clone after the recorded run, took 1,569 s:

::

   PASS  faults       2 of 2 items passed, 96 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sabang_rsd_eco2: 32 passed; not applicable: antenna, levels

7 What failed or went unchecked
===============================

- The first route pass stopped at once: the detailed router no longer takes
  a top layer of its own (DRT-0510), and the layer range now comes from
  ``set_routing_layers`` alone.
- The stage's count of rerouted nets read 107, since names with brackets were
  counted once escaped and once plain. It now counts 103, as sign-off does.
- The bench cannot tell the second-choice writes from no writes at all. They
  change the count only where a root of the kept candidate is also one of
  its flipped test positions, which no case reaches (the change's document,
  section 6). The equivalence check against the patched RTL covers them.
- The abstract's pins are the same, but the supply pins are written first, as
  in release 1.2, since the route passes read the database back from DEF.
