.. ----------------------------------------------------------------------------
.. supply_space.rst  M8 spacing at the back-to-back codeword buffers
.. ----------------------------------------------------------------------------

##########################################################
Run: M8 spacing at the back-to-back codeword buffers
##########################################################

1 Finding
=========

The GDS of release 1.7 breaks M8.S.1 (spacing 40 nm between two M8 edges of
80 nm or more) where the codeword buffers stand back to back. The buffers
``g_buffer[1]`` and ``g_buffer[2]`` lie 0.02 um apart (x 48.148 to
48.168 um), and so do ``g_buffer[3]`` and ``g_buffer[4]`` (x 93.616 to
93.636 um), since each macro's lower-left corner is rounded up to a site.
Release 1.7's grid script (``flow/scripts/pdn_mesh.tcl`` at 0421994) draws
each M8 strap over a macro from the macro's west edge to its east edge, and
the two macros of a pair have their supply pins at the same heights, so each
strap over one macro of a pair ends 20 nm from a strap over the other: 36
pairs of 0.4 um ends at each of the two gaps, 72 in all, from y 107.472 um
upward. Sign-off's DRC runs the deck on 61 of the die's 304 windows of
10 um and judges M8.S.1; the recorded runs of release 1.7 passed drc, so
none of the windows that they drew holds a gap.

The same gaps are in the GDS of every release from 1.0 to 1.7. At each
release commit from 1.0 (b2a4eb2) to 1.7 (46a1ddc) the part of
``flow/scripts/pdn_mesh.tcl`` that draws the straps over the macros is
byte-equal (compared with ``git show`` at b2a4eb2, 73a3170, 65370a6,
8d9b5ad, e4c60d2, 1559fc0, 4a914a3 and 46a1ddc), and the macro placement,
floorplan size and grid definition scripts (``macro_place.tcl``,
``floorplan_size.tcl``, ``pdn.tcl``) have not changed since they were first
committed. Releases 1.2 and 1.4 are ECOs on the routed databases of releases
1.1 and 1.3 and keep their grid. The GDS of releases 1.0 to 1.6 were not
measured again with ``checks/supply_space.py``.

2 Change
========

The straps over the macros are now collected first, and straps of one net on
one centre whose ends lie less than 1 um apart (the clearance that the mesh
straps keep from the macros) are joined into one strap. The script stops with
an error if two strap ends over the macros still lie within M8's spacing. The
floorplan stage of 0f8f52a reports 137 straps over the macros where it drew
209 pieces, and 134,420 V8 cuts against 134,060, since the joined straps now
cover the M9 straps that cross the two gaps. Nothing in the signal layout
moved in any figure compared: placed cells (77,436), cell area
(11,219.6 um2), wire length (413,288 um) and the slacks of the recorded runs
equal release 1.7's, and the views written from the new final database
(abstract, SS and FF models and the four mode constraints) are byte-equal to
those of release 1.7 in ``handoff/``.

3 Supply spacing check
======================

``checks/supply_space.py`` reads every M8 and M9 shape of a GDS and measures
every gap under 46 nm in the Euclidean metric with the whole facing edges. The
pair's class comes from the lengths of those edges: 40 nm when both are
80 nm or longer, 43 nm when one is shorter, 46 nm when both are. A gap under
its class's spacing is a violation, and a layer without shapes fails the
check. It runs in ``make own-checks`` on the final GDS.

``tests/space/test_supply_space.py`` (``make supply-space-cases``, in CI's
short group) runs it on seven small layouts: two strap ends 20 nm apart on
M8 and on M9, a 49 nm pad end 41 nm from a strap's side, two pad ends 45 nm
apart, two corners 30 nm apart on the diagonal, each gap at its class's
spacing, and a layout without M9. All seven gave the expected exit status and
violation count in each class.

The table gives the check on three layouts. The two floorplan GDS files were
streamed from the floorplan databases of the two grid scripts: OpenROAD's
``write_def`` of each database, then the flow's ``util/def2stream.py`` with
the flow's ``klayout.lyt`` and the cell GDS of one threshold voltage only.
That leaves M8 and M9 as in the final GDS, since no stage after the floorplan
draws on them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Layout
     - Result
     - Violations
   * - Floorplan of release 1.7's grid script (0421994)
     - FAIL (exit 1); excerpt ``supply_space_unfixed.rpt``
     - M8: 72, all in the 40 nm class, each a 20.0 nm gap between two
       0.4 um strap ends at x 48.148 or 93.616 um; M9: none
   * - Floorplan of 0f8f52a
     - PASS
     - none on M8 (10,596 polygons) or M9 (68 polygons)
   * - Final GDS of release 1.8 (build of 0f8f52a in a clean clone)
     - PASS; report ``supply_space_final.rpt``
     - none on M8 (10,596 polygons) or M9 (68 polygons); no gap under 46 nm
       at all

4 Sign-off's windows
====================

``signoff run signoff/sabang_rsd.toml --only drc --seed 14`` on the final
GDS of release 1.8 ran the deck on 61 of the 304 windows. Its window over
x 39.2 to 50.3 um and y 103.4 to 114.0 um holds the first of the old gaps,
(48.148, 107.472) um. The run gave drc PASS, 3 of 3 items, with 0 judged
markers (25,240 markers in the 19 rule classes that stock blocks break too,
which sign-off does not judge), in 1,043 s. Two more draws on the same GDS
(``--seed 1`` and ``--seed 2``, 61 windows each, whose overlap with the others
was not counted) also gave drc PASS with 0 judged markers, in 1,273 s and
1,307 s.

5 Sign-off of release 1.8
=========================

In the same clean clone, at 87120ba (which changes no input of the flow),
the recipe of ``make signoff`` ran on the new database and its views
(``make -j 3 SIGNOFF_JOBS=10 -o views -o gds signoff-run own-checks
views-check``), in 4,578 s. The figures are those of the recorded runs
(``runs/signoff.csv``, equal to release 1.7's) and of the own checks.

==========================================  ===========================  ===========================
Item                                        1,200 MHz                    1,066.7 MHz
==========================================  ===========================  ===========================
Verdict                                     SIGNOFF PASS, 30 checks,     SIGNOFF PASS, 29 checks
                                            faults 10 of 10
drc (61 of 304 windows)                     PASS, 0 judged markers       PASS, 0 judged markers
Setup at SS, ``func`` and ``shift``         +49.4 ps, +235.2 ps          +153.6 ps, +339.4 ps
Hold at SS and FF                           +26.9 ps, +8.3 ps            +26.9 ps, +8.3 ps
Power at SS on the workload                 29.90 mW                     26.88 mW
Static drop VDD, VSS                        1.69%, 1.97%                 1.52%, 1.77%
Static drop VDD, VSS in release 1.7         1.73%, 1.98%                 1.55%, 1.77%
Mutants, control                            26 of 30, 18 of 20           26 of 30, 18 of 20
Own checks (one run for the layout)         10 of 10                     the same run
Views check                                 PASS                         PASS
Wire length                                 413,288 um                   the same layout
Placed cells, cell area                     77,436, 11,219.6 um2         the same layout
==========================================  ===========================  ===========================

``speed/crossing_hold.tcl`` on the final database with the shift-mode
constraints at FF gave 112 endpoints into ``clk_core`` at least +29.8 ps and
35 into ``clk_reg`` at least +118.4 ps, as in release 1.7.

The CI of 87120ba (``.ci/run`` in a clean clone with an empty HOME, while the
release build ran beside it) passed 9 of 9 steps in 2,043 s of ``make ci``,
and that of 825f9a3, which adds only records, 9 of 9 steps in 1,488 s, beside
the two extra DRC draws.

6 Not done
==========

- The flow's whole deck was not run over the whole die of the final GDS. A
  run of it over the floorplan GDS of 0f8f52a was stopped after 1 h 40 min
  in the M3 rules, with no result. Layers other than M8 and M9 are judged by
  sign-off's windows and by the router's own check only.
- The macros of each back-to-back pair stand 0.02 um apart, with their
  M1 to M4 obstructions reaching their edges. Sign-off treats the macros as
  black boxes with their LEF pins; no rule was measured between the two
  macros' obstructions.
