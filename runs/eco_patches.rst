.. ----------------------------------------------------------------------------
.. eco_patches.rst  Router patches lost in the ECO stage's database
.. ----------------------------------------------------------------------------

########################################
Router patches lost in the ECO stage
########################################

Finding
=======

The whole sign-off run on the build of 6234ef8 failed the routing rules with
21,470 minimum-area markers on M2 (and 1,092 on M3, 796 on M4, 286 on M5), and
the DRC deck with 19,517 markers of V1.M2.EN.2 (enclosure of V1 by M2 on one
side, 5 nm) in the 61 windows it ran. The routing check's own note read::

   note: no wire has a patch: extract_parasitics drops them, so write the
   database and the DEF before it

The ECO stage (``flow/scripts/eco.tcl``) ran ``extract_parasitics`` on the
routed database and then wrote that same database as ``6_1_fill.odb``, which
the final stage and the GDS read. The router's patches, which lengthen short
wires and lone via pads to the layer's minimum area, were gone from it. A V1 cut
under a V1-V2 stack with no M2 wire is the typical case: its M2 pad is
0.028 x 0.018 um (504 nm2, against M2's AREA of 666 nm2), with exactly 5 nm of
M2 beyond the cut on either side, which the deck does not count as enclosure.

Fix
===

The extraction runs in a session of its own (``flow/scripts/eco_extract.tcl``),
which writes only the SPEF; the ECO session reads the SPEF for both corners and
writes a database that the extraction never touched.

Check on the same route
=======================

The ECO and final stages were run again with the fix on the routed database of
6234ef8 (detailed route stopped after its first pass), and then
``signoff run signoff/sabang_rsd.toml --only routing,drc -j 6``:

* The ECO stage's database holds 144,290 patches (``RECT`` entries in the
  DEF's nets); the DEF of the earlier final database had none. Setup
  +12.4 ps and hold -11.6 ps, as before.
* Routing rules: every minimum-area item is gone; 35 of 39 items still fail,
  all from the unfinished route (M2 end-of-line keep-out 5,319, M2 shorts
  1,061, 1,050 shorts in all). Corner spacing fell from 674 to 10 on M2, from
  3,878 to 16 on M3 and from 744 to 1 on M4.
* DRC: V1.M2.EN.2 is gone. M2 corner spacing fell from 154 to 1 marker and M3
  from 950 to 5. Twelve rule classes beyond a stock block's remain, none with
  more than 24 markers (spacing on M4, M6 and M7 and of V4, V5 and V6, and
  bends on M4 and M6), all at places where the unfinished route left wires
  against the supply stacks or each other.
* The 24 database wires on M2 that the GDS lacked (item ``gds/wires``) are
  gone too: the item passes with none missing. Why the extracted database
  gave them was not traced further.
