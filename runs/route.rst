.. ----------------------------------------------------------------------------
.. route.rst  Supply stack pads and the first pass to GDS
.. ----------------------------------------------------------------------------

############################################
Run: supply stack pads and first pass to GDS
############################################

1 Cause
=======

The two earlier detailed routes (``route_first.rst``) ended their first pass
with 21,317 and 18,127 violations, 798 and 1,283 of them M6 spacing, while M6
and M7 carried almost no signal wire. Each of the 16,539 supply stacks held a
generated M5-M6 via whose pads were 0.046 x 0.054 um on both layers, and an M6
landing of 0.054 x 0.054 um added for minimum area. Both widths lie outside
the layers' width tables and count as wide metal, which needs 0.072 um of
spacing on M5 and M6 instead of 0.024 and 0.032. That closed four or five M5
tracks and three or four M6 tracks round every stack, one stack every 0.54 um
under each strap, so that hardly any M6 track crossed a strap column.

2 Fix
=====

``flow/scripts/pdn_vias.tcl`` runs after the grid is built. It replaces each
such via by the technology's VIA56 (M5 0.024 x 0.054 um, M6 0.046 x 0.032 um)
and meets the minimum area with patches of minimum width in each layer's
routing direction, 0.024 x 0.084 um on M5 and 0.070 x 0.032 um on M6. The M8
straps, the bump feed points and the global-route capacity are unchanged.

.. code-block:: text

   pdn_vias: 16539 M5-M6 cuts on VIA56 with M5 patches, 16539 M6 pads narrowed

3 First pass of the detailed router
===================================

The following table gives the violations after iteration 0 by layer, before
the fix (build of 2c48a28, 8 threads) and after it (build of d48ab8a, 12
threads).

==========  ============  ============
Layer       2c48a28       d48ab8a
==========  ============  ============
M2          12,049        12,196
M3          3,228         3,147
M4          1,009         876
M5          153           146
M6          1,381         237
other       307           255
**Total**   **18,127**    **16,857**
==========  ============  ============

M6 spacing fell from 1,283 to 146 markers. M2 did not change: end-of-line
keep-out (5,412), recheck (4,543) and shorts (1,118) on M2 make up two thirds
of what is left. Iteration 0 took 61 minutes on 12 threads, with a CI run
beside it for part of the time, against 78 minutes on 8 threads before.
The second pass (iteration 1) reroutes every net again and reached 10% in
6 min 54 s, against 3 min 50 s for iteration 0, so a clean route needs several
hours at this rate. The first full pass therefore stops after iteration 0
(``DETAILED_ROUTE_END_ITERATION`` = 0), and post-route antenna repair and the
ECO repair are held off until the route is clean.
