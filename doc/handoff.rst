.. ----------------------------------------------------------------------------
.. handoff.rst  Hand-off report of the decoder block
.. ----------------------------------------------------------------------------

######################################
Sabang-RSD hand-off report
######################################

1 Design
========

Sabang-RSD is a re-encoded low-complexity Chase soft-decision decoder for
RS(458,410) over GF(2^10), hardened as one flat ASAP7 block (sign-off level
``sabang_rsd``). It decodes the stream of one read-channel group at a fixed
latency of 10,950 core cycles and corrects up to 24 symbol errors, plus the
flips of its 256 test vectors. One layout is signed off at two speed grades
of the core clock, 1,066.7 MHz (grade 1066) and 1,200 MHz (grade 1200). The
specification is ``doc/specification.rst``, the ports and registers are in
``doc/interface.rst``, and what the chip must provide is in
``doc/integration.rst``.

The table gives the block's fixed figures, from the specification and the
floorplan.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Die                        189.000 x 151.200 um (28,576.8 um2), 1.25:1
Core                       183.600 x 146.880 um (26,967.2 um2)
Macros                     five ``fakeram_256x64``, one ``fakeram7_128x64``,
                           two ``fakeram7_64x28``
Clocks                     ``clk_core`` 1,066.7 MHz or 1,200 MHz by grade,
                           ``clk_reg`` 200 MHz, asynchronous
Modes                      ``func``, ``shift`` (scan at 100 MHz)
Corners                    SS 0.63 V 100 C with 5% OCV, FF for hold
Layers                     signals M1 to M7, supply M8 and M9
Scan                       eight chains, chain 7 on ``clk_reg``
=========================  ====================================================

The current build is release 1.8, implemented against grade 1200: 72,274
cells after synthesis and 77,436 placed cells with 11,219.6 um2 of cell
area, 1,550 of them spare cells in 62 clusters, and scan chains of 1,760 or
1,761 flip-flops (chains 0 to 6) and 49 (chain 7). These figures come from
its sign-off runs and own checks.

2 Sign-off status
=================

Release 1.8 runs each M8 strap over a back-to-back pair of codeword buffers
unbroken across both macros, where the GDS of every release from 1.0 to 1.7
breaks M8.S.1 at the same 72 places (section 12). Its database was built from
an empty build folder in a clean clone of 0f8f52a through a full detailed
route and the ECO stage, and
at 87120ba the same clone ran the recipe of ``make signoff``: the recorded
runs of ``signoff/sabang_rsd_1200.toml`` and then ``signoff/sabang_rsd.toml``,
the own checks with the stage balance at each grade, and the views check at
both grades (``doc/releases.rst``, section 2.2). The runs gave SIGNOFF PASS
(30 checks, faults 10 of 10) at grade 1200 and SIGNOFF PASS (29 checks) at grade 1066, with
10 of 10 own checks passing and the views check passing. The release run was
not run on release 1.8. ``tb/pending`` is empty. Releases 1.1 to 1.7 passed
sign-off and release 1.0 missed the stage-slack spread
(``runs/clean_release.rst``); the GDS of each of them carries the 72 M8
gaps, so release 1.8 supersedes them all and none is a release to fall back
to (``doc/releases.rst``).

The table gives the targets of the specification that are judged at each
grade, with the figures of the recorded sign-off runs.

=========================  ===========================  ================  ================
Target                     Required                     Grade 1200        Grade 1066
=========================  ===========================  ================  ================
Core period                                             833.3 ps          937.5 ps
Function                   bit-exact against the model  12 of 12 runs     12 of 12 runs
Decode interval            at most 3,600 cycles         2,102 cycles      2,102 cycles
Setup at SS, ``func``      0 ps or more                 +49.4 ps          +153.6 ps
Setup at SS, ``shift``     0 ps or more                 +235.2 ps         +339.4 ps
Hold at SS and FF          0 ps or more, FF +2 ps       +26.9, +8.3 ps    +26.9, +8.3 ps
Routing, DRC, LVS          clean                        pass              pass
Netlist against RTL        every register matched       pass              pass
Static drop                at most 2.5% per rail        1.97% (VSS)       1.77% (VSS)
Power at SS (workload)     at most 32.5 and 28.9 mW     29.90 mW          26.88 mW
Stage-slack spread         at most 125.0 and 140.6 ps   78.5 ps           78.5 ps
Views check                each grade's SDC and budget  pass              pass
=========================  ===========================  ================  ================

The own checks of the layout run once and serve both grades. The table gives
their figures.

=========================  ===========================  ==================================
Target                     Required                     Own checks
=========================  ===========================  ==================================
SLVT share                 at most 28% of cells         9.48%
Clone loads                at most 24 on any copy       23
Scan shift                 every chain                  eight chains pass
Spare cells                every cell within 20 um,     17.71 um, 1.72%
                           at most 2% of the area
M8 and M9 spacing          no gap under its class's     none on the whole die
                           spacing (40, 43, 46 nm)
Abstract                   pin for pin as release 1.5   187 of 187 pins, byte-equal
=========================  ===========================  ==================================

3 Stage-slack spread
====================

The pipeline stages of the re-encoder, recovery and EVU datapaths carry the
register suffix ``_s<n>``, and each group of endpoints with one unit and one
stage is a row. The spread is the difference between the largest and the
smallest worst slack of the groups, and it must stay within 15% of the core
period, 125.0 ps at grade 1200 and 140.6 ps at grade 1066. Every group's
slack moves by the same 104.2 ps between the grades, so the spread is the
same figure at both and the tighter limit of grade 1200 binds (specification,
section 8.3). The tables give each group's worst setup slack at SS on the
extracted final database of release 1.8, and how far it lies above the least
of them. They were written by ``checks/handoff_tables.py``
(``make views-check``).

3.1 Grade 1200
--------------

The table gives the groups at grade 1200 (833.3 ps).

==========  =====  =========  ================  ================  ===============
Unit        Stage  Endpoints  Worst slack (ps)  Above least (ps)  Within 125.0 ps
==========  =====  =========  ================  ================  ===============
Re-encoder  _s1    80         131.0             14.6              yes
Re-encoder  _s2    10         139.1             22.7              yes
Recovery    _s1    57         194.9             78.5              yes
Recovery    _s2    71         118.8             2.4               yes
Recovery    _s3    17         170.1             53.7              yes
Recovery    _s4    11         127.1             10.7              yes
EVU 0       _s1    76         116.4             0.0               yes
EVU 0       _s2    42         180.7             64.3              yes
EVU 1       _s1    76         179.1             62.7              yes
EVU 1       _s2    42         125.0             8.6               yes
==========  =====  =========  ================  ================  ===============

Grade 1200: spread 78.5 ps against 125.0 ps (15% of 833.3 ps): PASS. Source: final database.

3.2 Grade 1066
--------------

The table gives the groups at grade 1066 (937.5 ps).

==========  =====  =========  ================  ================  ===============
Unit        Stage  Endpoints  Worst slack (ps)  Above least (ps)  Within 140.6 ps
==========  =====  =========  ================  ================  ===============
Re-encoder  _s1    80         235.2             14.6              yes
Re-encoder  _s2    10         243.3             22.7              yes
Recovery    _s1    57         299.1             78.5              yes
Recovery    _s2    71         223.0             2.4               yes
Recovery    _s3    17         274.3             53.7              yes
Recovery    _s4    11         231.3             10.7              yes
EVU 0       _s1    76         220.6             0.0               yes
EVU 0       _s2    42         284.9             64.3              yes
EVU 1       _s1    76         283.3             62.7              yes
EVU 1       _s2    42         229.2             8.6               yes
==========  =====  =========  ================  ================  ===============

Grade 1066: spread 78.5 ps against 140.6 ps (15% of 937.5 ps): PASS. Source: final database.

3.3 Earlier releases
--------------------

In releases 1.7 and 1.8 the spread runs from EVU 0 stage 1 to recovery
stage 1, 78.5 ps in both. It was 116.6 ps in release 1.6, from recovery stage 2 to EVU 1 stage 2. In
release 1.5 it was 124.9 ps at grade 1066, from recovery stage 4 to recovery
stage 3, and the same figure at 1,200 MHz on that layout (``runs/speed.rst``,
section 2.3). It was 103.9 ps in release 1.3, from re-encoder stage 2 to
recovery stage 1 (103.0 ps on release 1.4's ECO database), and 77.7 ps in
release 1.1, from EVU 0 stage 1 to recovery stage 1. Recovery stages 2 and 4
gained 110.7 ps and 105.1 ps against the build of b553d07 once the buffer
number that selects the recovery read data (``cb_last_q``) was cloned next to
its loads (``runs/stage_clone.rst``).

4 Register clones
=================

The discrepancy registers of both interpolators, their selection and point
registers, the S2 state and phase flip-flops (``stage2.state_*_q`` and
``stage2.phase_*_q``) and the recovery read-buffer number ``cb_last_q`` are
cloned from placed timing so that no copy drives more than 24 loads. Each clone is placed
at the centre of its loads, named ``<register>_clone<n>``, and joins the scan
chains. The clones belong to the layout, so one list serves both grades. The
table lists every cloned register with its original and its clones, the
loads of each in the final database of release 1.8 (counted through buffers
and inverters) and the centre of each copy in die coordinates. It was
written by ``checks/handoff_tables.py`` from that database and the flow's
clone report.

+----------------------------------------+------------+-------+----------+----------+
| Register                               | Copy       | Loads | x (um)   | y (um)   |
+========================================+============+=======+==========+==========+
| | codeword_buffers.cb_last_q[0]        | | original | | 23  | | 109.97 | | 103.81 |
|                                        | | clone1   | | 23  | | 78.38  | | 104.08 |
|                                        | | clone2   | | 23  | | 113.16 | | 114.08 |
|                                        | | clone3   | | 23  | | 83.83  | | 102.19 |
|                                        | | clone4   | | 23  | | 67.15  | | 101.39 |
|                                        | | clone5   | | 23  | | 67.31  | | 104.89 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[1]        | | original | | 22  | | 109.22 | | 103.28 |
|                                        | | clone1   | | 23  | | 82.48  | | 102.19 |
|                                        | | clone2   | | 15  | | 124.50 | | 120.56 |
|                                        | | clone3   | | 23  | | 79.46  | | 103.55 |
|                                        | | clone4   | | 23  | | 116.07 | | 119.75 |
|                                        | | clone5   | | 23  | | 91.61  | | 103.28 |
|                                        | | clone6   | | 18  | | 68.61  | | 99.77  |
|                                        | | clone7   | | 23  | | 87.89  | | 103.55 |
|                                        | | clone8   | | 23  | | 68.55  | | 105.17 |
|                                        | | clone9   | | 23  | | 96.58  | | 103.00 |
|                                        | | clone10  | | 23  | | 60.56  | | 103.81 |
|                                        | | clone11  | | 23  | | 85.45  | | 102.73 |
|                                        | | clone12  | | 23  | | 105.22 | | 104.08 |
|                                        | | clone13  | | 23  | | 75.73  | | 104.08 |
|                                        | | clone14  | | 23  | | 51.81  | | 103.81 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[2]        | | original | | 16  | | 112.02 | | 102.47 |
|                                        | | clone1   | | 23  | | 86.97  | | 103.28 |
|                                        | | clone2   | | 15  | | 113.75 | | 120.02 |
|                                        | | clone3   | | 22  | | 98.63  | | 103.81 |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[0]  | | original | | 21  | | 111.00 | | 38.48  |
|                                        | | clone1   | | 23  | | 66.99  | | 51.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[1]  | | original | | 20  | | 114.72 | | 40.09  |
|                                        | | clone1   | | 23  | | 63.69  | | 52.52  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[2]  | | original | | 15  | | 115.69 | | 38.48  |
|                                        | | clone1   | | 20  | | 74.28  | | 51.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[3]  | | original | | 23  | | 114.29 | | 38.74  |
|                                        | | clone1   | | 21  | | 66.28  | | 51.98  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[4]  | | original | | 23  | | 123.20 | | 39.55  |
|                                        | | clone1   | | 21  | | 65.20  | | 52.24  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[5]  | | original | | 21  | | 113.53 | | 38.20  |
|                                        | | clone1   | | 18  | | 63.10  | | 53.87  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[6]  | | original | | 12  | | 119.69 | | 40.91  |
|                                        | | clone1   | | 23  | | 62.61  | | 52.24  |
|                                        | | clone2   | | 14  | | 92.42  | | 44.15  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[7]  | | original | | 23  | | 106.14 | | 41.45  |
|                                        | | clone1   | | 22  | | 65.58  | | 51.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[8]  | | original | | 22  | | 106.52 | | 40.91  |
|                                        | | clone1   | | 12  | | 64.50  | | 50.90  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[9]  | | original | | 23  | | 120.72 | | 38.48  |
|                                        | | clone1   | | 17  | | 74.55  | | 51.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_other_q[9] | | original | | 15  | | 119.96 | | 39.02  |
|                                        | | clone1   | | 11  | | 79.84  | | 52.78  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.select_q        | | original | | 23  | | 122.77 | | 42.52  |
|                                        | | clone1   | | 23  | | 56.46  | | 61.97  |
|                                        | | clone2   | | 23  | | 93.88  | | 56.56  |
|                                        | | clone3   | | 23  | | 79.73  | | 65.47  |
|                                        | | clone4   | | 23  | | 102.57 | | 42.26  |
|                                        | | clone5   | | 23  | | 62.94  | | 52.78  |
|                                        | | clone6   | | 23  | | 108.24 | | 52.52  |
|                                        | | clone7   | | 20  | | 68.12  | | 58.99  |
|                                        | | clone8   | | 23  | | 89.78  | | 66.83  |
|                                        | | clone9   | | 23  | | 91.94  | | 50.09  |
|                                        | | clone10  | | 23  | | 69.80  | | 66.56  |
|                                        | | clone11  | | 17  | | 115.69 | | 46.30  |
|                                        | | clone12  | | 23  | | 101.82 | | 57.65  |
|                                        | | clone13  | | 23  | | 101.49 | | 50.09  |
|                                        | | clone14  | | 23  | | 91.07  | | 62.77  |
|                                        | | clone15  | | 23  | | 121.42 | | 49.01  |
|                                        | | clone16  | | 23  | | 76.76  | | 60.34  |
|                                        | | clone17  | | 23  | | 98.52  | | 60.88  |
|                                        | | clone18  | | 23  | | 58.78  | | 52.52  |
|                                        | | clone19  | | 23  | | 72.82  | | 65.75  |
|                                        | | clone20  | | 23  | | 61.80  | | 62.77  |
|                                        | | clone21  | | 23  | | 104.03 | | 47.12  |
|                                        | | clone22  | | 23  | | 120.72 | | 46.30  |
|                                        | | clone23  | | 23  | | 118.72 | | 42.52  |
|                                        | | clone24  | | 21  | | 99.50  | | 46.58  |
|                                        | | clone25  | | 23  | | 93.83  | | 52.52  |
|                                        | | clone26  | | 23  | | 91.34  | | 54.95  |
|                                        | | clone27  | | 23  | | 83.56  | | 67.36  |
|                                        | | clone28  | | 23  | | 106.62 | | 56.30  |
|                                        | | clone29  | | 23  | | 55.65  | | 58.99  |
|                                        | | clone30  | | 23  | | 67.36  | | 65.75  |
|                                        | | clone31  | | 23  | | 61.91  | | 56.84  |
|                                        | | clone32  | | 23  | | 120.02 | | 44.69  |
|                                        | | clone33  | | 23  | | 75.57  | | 64.12  |
|                                        | | clone34  | | 23  | | 59.32  | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[0]         | | original | | 22  | | 105.60 | | 43.06  |
|                                        | | clone1   | | 22  | | 72.71  | | 60.08  |
|                                        | | clone2   | | 20  | | 88.32  | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[1]         | | original | | 21  | | 108.03 | | 44.41  |
|                                        | | clone1   | | 23  | | 70.23  | | 58.73  |
|                                        | | clone2   | | 22  | | 92.80  | | 59.27  |
|                                        | | clone3   | | 22  | | 78.60  | | 62.51  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[2]         | | original | | 23  | | 103.81 | | 45.23  |
|                                        | | clone1   | | 14  | | 85.13  | | 57.65  |
|                                        | | clone2   | | 23  | | 69.47  | | 58.99  |
|                                        | | clone3   | | 23  | | 88.37  | | 62.77  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[3]         | | original | | 23  | | 106.41 | | 50.62  |
|                                        | | clone1   | | 23  | | 69.85  | | 60.08  |
|                                        | | clone2   | | 23  | | 89.78  | | 61.16  |
|                                        | | clone3   | | 21  | | 80.33  | | 56.56  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[4]         | | original | | 23  | | 106.25 | | 43.34  |
|                                        | | clone1   | | 23  | | 69.09  | | 60.62  |
|                                        | | clone2   | | 23  | | 86.97  | | 61.70  |
|                                        | | clone3   | | 19  | | 89.07  | | 53.87  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[5]         | | original | | 12  | | 108.41 | | 43.06  |
|                                        | | clone1   | | 23  | | 71.85  | | 62.23  |
|                                        | | clone2   | | 23  | | 88.10  | | 61.16  |
|                                        | | clone3   | | 19  | | 98.58  | | 54.67  |
|                                        | | clone4   | | 17  | | 68.82  | | 56.02  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[6]         | | original | | 23  | | 97.28  | | 50.62  |
|                                        | | clone1   | | 23  | | 103.44 | | 53.33  |
|                                        | | clone2   | | 23  | | 67.69  | | 60.08  |
|                                        | | clone3   | | 23  | | 83.24  | | 62.51  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[7]         | | original | | 23  | | 104.30 | | 50.09  |
|                                        | | clone1   | | 20  | | 96.90  | | 56.30  |
|                                        | | clone2   | | 17  | | 68.34  | | 62.51  |
|                                        | | clone3   | | 23  | | 85.19  | | 63.05  |
|                                        | | clone4   | | 17  | | 67.26  | | 56.30  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[8]         | | original | | 23  | | 107.70 | | 44.69  |
|                                        | | clone1   | | 23  | | 91.67  | | 56.56  |
|                                        | | clone2   | | 23  | | 67.58  | | 57.91  |
|                                        | | clone3   | | 23  | | 79.41  | | 63.85  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[9]         | | original | | 20  | | 107.33 | | 49.55  |
|                                        | | clone1   | | 19  | | 96.90  | | 56.56  |
|                                        | | clone2   | | 23  | | 67.26  | | 62.23  |
|                                        | | clone3   | | 23  | | 85.08  | | 62.23  |
|                                        | | clone4   | | 15  | | 67.26  | | 55.48  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[0]  | | original | | 22  | | 176.72 | | 36.05  |
|                                        | | clone1   | | 21  | | 179.74 | | 87.89  |
|                                        | | clone2   | | 21  | | 180.33 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[1]  | | original | | 22  | | 172.34 | | 38.20  |
|                                        | | clone1   | | 21  | | 178.98 | | 88.42  |
|                                        | | clone2   | | 21  | | 179.69 | | 63.31  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[2]  | | original | | 23  | | 175.31 | | 37.12  |
|                                        | | clone1   | | 22  | | 180.33 | | 88.42  |
|                                        | | clone2   | | 21  | | 181.68 | | 63.85  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[3]  | | original | | 22  | | 175.74 | | 36.31  |
|                                        | | clone1   | | 21  | | 178.82 | | 88.69  |
|                                        | | clone2   | | 21  | | 179.69 | | 64.94  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[4]  | | original | | 20  | | 174.88 | | 33.88  |
|                                        | | clone1   | | 22  | | 178.28 | | 87.89  |
|                                        | | clone2   | | 22  | | 181.90 | | 62.51  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[5]  | | original | | 23  | | 176.07 | | 36.85  |
|                                        | | clone1   | | 21  | | 179.15 | | 88.97  |
|                                        | | clone2   | | 20  | | 179.74 | | 65.20  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[6]  | | original | | 23  | | 176.50 | | 35.23  |
|                                        | | clone1   | | 21  | | 180.33 | | 88.16  |
|                                        | | clone2   | | 20  | | 180.71 | | 64.39  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[7]  | | original | | 22  | | 176.34 | | 37.94  |
|                                        | | clone1   | | 23  | | 179.52 | | 86.00  |
|                                        | | clone2   | | 19  | | 181.31 | | 62.77  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[8]  | | original | | 22  | | 176.82 | | 34.97  |
|                                        | | clone1   | | 22  | | 179.69 | | 85.45  |
|                                        | | clone2   | | 20  | | 181.14 | | 63.31  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[9]  | | original | | 17  | | 174.82 | | 38.20  |
|                                        | | clone1   | | 23  | | 178.44 | | 86.53  |
|                                        | | clone2   | | 14  | | 177.63 | | 69.53  |
|                                        | | clone3   | | 19  | | 178.66 | | 53.59  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[0] | | original | | 22  | | 175.42 | | 34.70  |
|                                        | | clone1   | | 21  | | 179.04 | | 86.27  |
|                                        | | clone2   | | 21  | | 179.74 | | 62.51  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[1] | | original | | 22  | | 177.31 | | 34.42  |
|                                        | | clone1   | | 21  | | 179.90 | | 87.34  |
|                                        | | clone2   | | 21  | | 180.01 | | 61.97  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[2] | | original | | 23  | | 173.69 | | 46.58  |
|                                        | | clone1   | | 20  | | 178.66 | | 88.16  |
|                                        | | clone2   | | 19  | | 179.96 | | 62.77  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[3] | | original | | 22  | | 176.66 | | 35.77  |
|                                        | | clone1   | | 21  | | 180.60 | | 87.08  |
|                                        | | clone2   | | 21  | | 181.47 | | 64.12  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[4] | | original | | 23  | | 175.96 | | 34.42  |
|                                        | | clone1   | | 21  | | 179.09 | | 87.08  |
|                                        | | clone2   | | 20  | | 179.90 | | 63.85  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[5] | | original | | 23  | | 173.15 | | 36.31  |
|                                        | | clone1   | | 22  | | 178.55 | | 87.34  |
|                                        | | clone2   | | 19  | | 178.98 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[6] | | original | | 23  | | 176.39 | | 37.40  |
|                                        | | clone1   | | 21  | | 178.88 | | 86.81  |
|                                        | | clone2   | | 20  | | 179.79 | | 64.12  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[7] | | original | | 23  | | 175.04 | | 37.40  |
|                                        | | clone1   | | 21  | | 179.79 | | 86.53  |
|                                        | | clone2   | | 20  | | 179.90 | | 64.67  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[8] | | original | | 23  | | 174.01 | | 38.48  |
|                                        | | clone1   | | 21  | | 179.15 | | 85.72  |
|                                        | | clone2   | | 20  | | 178.55 | | 63.85  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[9] | | original | | 23  | | 174.77 | | 37.94  |
|                                        | | clone1   | | 22  | | 177.36 | | 83.56  |
|                                        | | clone2   | | 23  | | 177.63 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.select_q        | | original | | 23  | | 166.46 | | 36.59  |
|                                        | | clone1   | | 23  | | 172.72 | | 95.17  |
|                                        | | clone2   | | 23  | | 179.41 | | 62.23  |
|                                        | | clone3   | | 23  | | 166.19 | | 71.14  |
|                                        | | clone4   | | 23  | | 164.89 | | 50.62  |
|                                        | | clone5   | | 23  | | 174.39 | | 80.33  |
|                                        | | clone6   | | 23  | | 166.62 | | 90.05  |
|                                        | | clone7   | | 23  | | 168.99 | | 63.85  |
|                                        | | clone8   | | 23  | | 164.73 | | 42.80  |
|                                        | | clone9   | | 23  | | 176.66 | | 61.16  |
|                                        | | clone10  | | 23  | | 172.72 | | 85.19  |
|                                        | | clone11  | | 23  | | 171.59 | | 75.19  |
|                                        | | clone12  | | 23  | | 165.27 | | 58.99  |
|                                        | | clone13  | | 23  | | 170.78 | | 80.86  |
|                                        | | clone14  | | 23  | | 165.54 | | 44.69  |
|                                        | | clone15  | | 23  | | 175.53 | | 83.83  |
|                                        | | clone16  | | 20  | | 171.69 | | 90.05  |
|                                        | | clone17  | | 23  | | 166.29 | | 48.47  |
|                                        | | clone18  | | 23  | | 168.94 | | 38.48  |
|                                        | | clone19  | | 23  | | 165.81 | | 40.91  |
|                                        | | clone20  | | 23  | | 167.53 | | 69.25  |
|                                        | | clone21  | | 23  | | 175.91 | | 63.59  |
|                                        | | clone22  | | 23  | | 172.34 | | 77.36  |
|                                        | | clone23  | | 23  | | 166.94 | | 57.91  |
|                                        | | clone24  | | 23  | | 173.53 | | 62.77  |
|                                        | | clone25  | | 23  | | 168.40 | | 91.39  |
|                                        | | clone26  | | 23  | | 171.64 | | 83.56  |
|                                        | | clone27  | | 23  | | 171.21 | | 71.42  |
|                                        | | clone28  | | 23  | | 165.97 | | 53.59  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[0]         | | original | | 23  | | 167.70 | | 47.12  |
|                                        | | clone1   | | 22  | | 175.96 | | 78.70  |
|                                        | | clone2   | | 19  | | 170.18 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[1]         | | original | | 23  | | 169.32 | | 46.58  |
|                                        | | clone1   | | 23  | | 176.12 | | 78.17  |
|                                        | | clone2   | | 18  | | 171.85 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[2]         | | original | | 23  | | 167.16 | | 41.72  |
|                                        | | clone1   | | 22  | | 174.39 | | 79.25  |
|                                        | | clone2   | | 16  | | 171.48 | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[3]         | | original | | 23  | | 166.40 | | 46.84  |
|                                        | | clone1   | | 23  | | 175.37 | | 80.06  |
|                                        | | clone2   | | 18  | | 172.72 | | 63.59  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[4]         | | original | | 23  | | 160.95 | | 44.41  |
|                                        | | clone1   | | 23  | | 176.66 | | 80.59  |
|                                        | | clone2   | | 18  | | 172.56 | | 61.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[5]         | | original | | 23  | | 160.25 | | 45.23  |
|                                        | | clone1   | | 23  | | 176.01 | | 78.44  |
|                                        | | clone2   | | 18  | | 172.12 | | 63.31  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[6]         | | original | | 23  | | 166.94 | | 45.23  |
|                                        | | clone1   | | 23  | | 176.50 | | 80.33  |
|                                        | | clone2   | | 18  | | 172.83 | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[7]         | | original | | 23  | | 170.13 | | 44.15  |
|                                        | | clone1   | | 21  | | 175.91 | | 82.22  |
|                                        | | clone2   | | 20  | | 170.67 | | 62.77  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[8]         | | original | | 22  | | 164.89 | | 41.72  |
|                                        | | clone1   | | 23  | | 176.77 | | 80.86  |
|                                        | | clone2   | | 19  | | 172.02 | | 62.77  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[9]         | | original | | 23  | | 167.26 | | 39.28  |
|                                        | | clone1   | | 23  | | 176.55 | | 81.14  |
|                                        | | clone2   | | 21  | | 170.56 | | 61.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.state_select_q                | | original | | 10  | | 119.64 | | 34.70  |
|                                        | | clone1   | | 23  | | 125.69 | | 28.21  |
|                                        | | clone2   | | 23  | | 85.51  | | 35.23  |
|                                        | | clone3   | | 23  | | 130.00 | | 28.48  |
|                                        | | clone4   | | 23  | | 119.85 | | 28.48  |
+----------------------------------------+------------+-------+----------+----------+

57 registers with 193 clones, at most 23 loads on a copy (limit 24): PASS. Source: final database.

5 Worst paths
=============

The paths below are the worst of each grade on the extracted final database
of release 1.7, setup in each mode at SS and hold at FF, in the timing
report's own lines (the path of least slack in ``setup.rpt`` or ``hold.rpt``
of ``build/signoff/<configuration>/timing/<mode>/<corner>/`` of the recorded
sign-off runs). Every line of them stands unchanged in the reports of
release 1.8's recorded runs. Times are in ns. Figures through an SRAM rest on its
typical-only timing and are estimates.

5.1 Grade 1200
--------------

The worst setup path in functional mode at SS:

::

   Startpoint: input_stage.step1_q$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: input_stage.entry_x[43][6]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.1405    0.0506    0.0268    0.0268 ^ clk_core (in)
        1    1.5322    0.0130    0.0359    0.0627 ^ clkbuf_regs_0_/Y (BUFx12_ASAP7_75t_L)
        2   10.1083    0.0205    0.0293    0.0920 ^ clkbuf_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
        2    7.3436    0.0207    0.0345    0.1265 ^ clkbuf_1_0_0_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
        3   23.6578    0.0470    0.0411    0.1676 ^ clkbuf_2_1_0_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
        7   28.2976    0.0427    0.0587    0.2263 ^ clkbuf_3_2__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
        5    5.6664    0.0165    0.0483    0.2745 ^ clkbuf_leaf_14_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0165    0.0006    0.2751 ^ input_stage.step1_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.0393    0.0457    0.0757    0.3508 v input_stage.step1_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       21   27.1189    0.0492    0.0400    0.3908 v place8951/Y (BUFx6f_ASAP7_75t_L)
        2    1.7466    0.0179    0.0672    0.4580 v _101061_/Y (AND2x2_ASAP7_75t_SL)
        2    3.5572    0.0602    0.0250    0.4830 ^ _101062_/Y (AOI21x1_ASAP7_75t_SL)
        4    5.6487    0.0296    0.0386    0.5215 ^ place7703/Y (BUFx3_ASAP7_75t_L)
       43   50.7888    0.0591    0.0340    0.5556 ^ place7699/Y (BUFx10_ASAP7_75t_L)
        1    0.4948    0.0214    0.1653    0.7208 ^ _102469_/Y (OA22x2_ASAP7_75t_R)
        2    1.6884    0.0336    0.0282    0.7490 ^ _102470_/Y (AO22x1_ASAP7_75t_SL)
       17   13.1640    0.0782    0.0525    0.8015 ^ _102471_/Y (MAJx2_ASAP7_75t_SL)
       25   19.9704    0.1140    0.0691    0.8707 ^ _102873_/Y (AND2x2_ASAP7_75t_SL)
        1    0.6579    0.0191    0.0585    0.9292 ^ _104556_/Y (AO21x1_ASAP7_75t_R)
        1    0.7286    0.0195    0.0260    0.9552 ^ _104557_/Y (AO21x1_ASAP7_75t_R)
        1    0.6657    0.0139    0.0205    0.9757 ^ _104558_/Y (OA21x2_ASAP7_75t_SL)
                       0.0139    0.0001    0.9757 ^ input_stage.entry_x[43][6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           0.9757   data arrival time

                                 0.8333    0.8333   clock clk_core (rise edge)
                                 0.0000    0.8333   clock source latency
        2    9.5555    0.0480    0.0229    0.8562 ^ clk_core (in)
        2   10.1471    0.0220    0.0362    0.8924 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4    9.4704    0.0247    0.0331    0.9255 ^ clkbuf_1_0_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    6.9547    0.0203    0.0335    0.9590 ^ clkbuf_3_1_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       11   23.3536    0.0351    0.0360    0.9950 ^ clkbuf_4_2__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   13.4570    0.0239    0.0377    1.0327 ^ clkbuf_leaf_162_clk_core/Y (BUFx12_ASAP7_75t_L)
       15    7.9499    0.0331    0.0420    1.0747 ^ input_stage.symbol_gate.gate_leaf79/GCLK (ICGx5_ASAP7_75t_R)
                       0.0332    0.0009    1.0756 ^ input_stage.entry_x[43][6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.0476   clock uncertainty
                                 0.0000    1.0476   clock reconvergence pessimism
                                -0.0225    1.0251   library setup time
                                           1.0251   data required time
   -------------------------------------------------------------------------------------
                                           1.0251   data required time
                                          -0.9757   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0494   slack (MET)

The worst setup path in shift mode at SS:

::

   Startpoint: registers.op_select_q[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_reg)
   Endpoint: registers.corrected_q[0]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0190    0.0000    0.0000 ^ registers.op_select_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.3535    0.0306    0.0643    0.0643 v registers.op_select_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6587    0.0113    0.0359    0.1003 v hold9588/Y (BUFx2_ASAP7_75t_R)
        1    0.6751    0.0111    0.0288    0.1290 v hold9535/Y (BUFx2_ASAP7_75t_R)
        1    0.7228    0.0113    0.0288    0.1579 v hold9510/Y (BUFx2_ASAP7_75t_R)
        1    0.5882    0.0107    0.0285    0.1864 v hold9536/Y (BUFx2_ASAP7_75t_R)
        1    0.8972    0.0121    0.0293    0.2156 v hold9507/Y (BUFx2_ASAP7_75t_R)
        1    0.5999    0.0107    0.0289    0.2445 v hold9537/Y (BUFx2_ASAP7_75t_R)
       10    9.3412    0.0567    0.0529    0.2974 v hold9511/Y (BUFx2_ASAP7_75t_R)
        2    3.0931    0.0573    0.0469    0.3443 ^ _083009_/Y (INVx1_ASAP7_75t_R)
       18   14.5497    0.1595    0.0917    0.4360 ^ _083013_/Y (AND3x1_ASAP7_75t_SL)
        1    0.5695    0.0173    0.0556    0.4916 ^ _083081_/Y (OR3x1_ASAP7_75t_R)
        1    0.6988    0.0194    0.0288    0.5204 ^ _083083_/Y (AO21x1_ASAP7_75t_R)
        1    0.5945    0.0164    0.0275    0.5478 ^ _083085_/Y (AND4x1_ASAP7_75t_SL)
        1    0.5480    0.0106    0.0266    0.5745 ^ hold9514/Y (BUFx2_ASAP7_75t_R)
                       0.0106    0.0000    0.5745 ^ registers.corrected_q[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                           0.5745   data arrival time

                                 0.8333    0.8333   max_delay
                                -0.0236    0.8097   library setup time
                                           0.8097   data required time
   -------------------------------------------------------------------------------------
                                           0.8097   data required time
                                          -0.5745   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2352   slack (MET)

The worst hold path at FF, in functional mode:

::

   Startpoint: stage2.evu1.result_s2[14]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: stage2.evu1.memory.macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.0303    0.0221    0.0132    0.0132 ^ clk_core (in)
        2   10.4621    0.0122    0.0196    0.0328 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   11.0795    0.0143    0.0194    0.0522 ^ clkbuf_1_1_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    6.3945    0.0103    0.0204    0.0726 ^ clkbuf_3_5_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       15   35.7430    0.0262    0.0224    0.0951 ^ clkbuf_4_10__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   18.7695    0.0168    0.0260    0.1210 ^ clkbuf_leaf_135_clk_core/Y (BUFx12_ASAP7_75t_L)
       20   12.0792    0.0125    0.0178    0.1389 ^ s2_gate.gate_leaf129/GCLK (ICGx8DC_ASAP7_75t_R)
                       0.0127    0.0008    0.1397 ^ stage2.evu1.result_s2[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.7084    0.0167    0.0322    0.1719 ^ stage2.evu1.result_s2[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       25   24.6721    0.0514    0.0259    0.1978 ^ place8423/Y (BUFx3_ASAP7_75t_L)
        1    0.6182    0.0090    0.0120    0.2098 v _078110_/Y (AOI22x1_ASAP7_75t_R)
        1    6.9055    0.0185    0.0137    0.2235 v _078111_/Y (OA21x2_ASAP7_75t_SL)
                       0.0146    0.0021    0.2256 v stage2.evu1.memory.macro/wd_in[14] (fakeram7_64x28)
                                           0.2256   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.6005    0.0231    0.0154    0.0154 ^ clk_core (in)
        2   10.8514    0.0125    0.0222    0.0376 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   11.8580    0.0147    0.0218    0.0594 ^ clkbuf_1_1_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    8.6832    0.0124    0.0234    0.0828 ^ clkbuf_3_4_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        9   28.9612    0.0214    0.0234    0.1061 ^ clkbuf_4_8__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        1    2.4056    0.0055    0.0264    0.1325 ^ s2_gate.gate_stage2.evu1.memory.clock_gate.gate/GCLK (ICGx8DC_ASAP7_75t_R)
        1   25.5262    0.0454    0.0295    0.1621 ^ stage2.evu1.memory.clock_gate.gate/GCLK (ICGx4_ASAP7_75t_R)
                       0.0350    0.0043    0.1664 ^ stage2.evu1.memory.macro/clk (fakeram7_64x28)
                                 0.0080    0.1744   clock uncertainty
                                -0.0072    0.1673   clock reconvergence pessimism
                                 0.0500    0.2173   library hold time
                                           0.2173   data required time
   -------------------------------------------------------------------------------------
                                           0.2173   data required time
                                          -0.2256   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0083   slack (MET)

5.2 Grade 1066
--------------

The worst setup path in functional mode at SS:

::

   Startpoint: input_stage.step1_q$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: input_stage.entry_x[43][6]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.1405    0.0506    0.0268    0.0268 ^ clk_core (in)
        1    1.5322    0.0130    0.0359    0.0627 ^ clkbuf_regs_0_/Y (BUFx12_ASAP7_75t_L)
        2   10.1083    0.0205    0.0293    0.0920 ^ clkbuf_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
        2    7.3436    0.0207    0.0345    0.1265 ^ clkbuf_1_0_0_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
        3   23.6578    0.0470    0.0411    0.1676 ^ clkbuf_2_1_0_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
        7   28.2976    0.0427    0.0587    0.2263 ^ clkbuf_3_2__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
        5    5.6664    0.0165    0.0483    0.2745 ^ clkbuf_leaf_14_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0165    0.0006    0.2751 ^ input_stage.step1_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.0393    0.0457    0.0757    0.3508 v input_stage.step1_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       21   27.1189    0.0492    0.0400    0.3908 v place8951/Y (BUFx6f_ASAP7_75t_L)
        2    1.7466    0.0179    0.0672    0.4580 v _101061_/Y (AND2x2_ASAP7_75t_SL)
        2    3.5572    0.0602    0.0250    0.4830 ^ _101062_/Y (AOI21x1_ASAP7_75t_SL)
        4    5.6487    0.0296    0.0386    0.5215 ^ place7703/Y (BUFx3_ASAP7_75t_L)
       43   50.7888    0.0591    0.0340    0.5556 ^ place7699/Y (BUFx10_ASAP7_75t_L)
        1    0.4948    0.0214    0.1653    0.7208 ^ _102469_/Y (OA22x2_ASAP7_75t_R)
        2    1.6884    0.0336    0.0282    0.7490 ^ _102470_/Y (AO22x1_ASAP7_75t_SL)
       17   13.1640    0.0782    0.0525    0.8015 ^ _102471_/Y (MAJx2_ASAP7_75t_SL)
       25   19.9704    0.1140    0.0691    0.8707 ^ _102873_/Y (AND2x2_ASAP7_75t_SL)
        1    0.6579    0.0191    0.0585    0.9292 ^ _104556_/Y (AO21x1_ASAP7_75t_R)
        1    0.7286    0.0195    0.0260    0.9552 ^ _104557_/Y (AO21x1_ASAP7_75t_R)
        1    0.6657    0.0139    0.0205    0.9757 ^ _104558_/Y (OA21x2_ASAP7_75t_SL)
                       0.0139    0.0001    0.9757 ^ input_stage.entry_x[43][6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           0.9757   data arrival time

                                 0.9375    0.9375   clock clk_core (rise edge)
                                 0.0000    0.9375   clock source latency
        2    9.5555    0.0480    0.0229    0.9604 ^ clk_core (in)
        2   10.1471    0.0220    0.0362    0.9966 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4    9.4704    0.0247    0.0331    1.0297 ^ clkbuf_1_0_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    6.9547    0.0203    0.0335    1.0632 ^ clkbuf_3_1_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       11   23.3536    0.0351    0.0360    1.0992 ^ clkbuf_4_2__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   13.4570    0.0239    0.0377    1.1369 ^ clkbuf_leaf_162_clk_core/Y (BUFx12_ASAP7_75t_L)
       15    7.9499    0.0331    0.0420    1.1789 ^ input_stage.symbol_gate.gate_leaf79/GCLK (ICGx5_ASAP7_75t_R)
                       0.0332    0.0009    1.1798 ^ input_stage.entry_x[43][6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.1518   clock uncertainty
                                 0.0000    1.1518   clock reconvergence pessimism
                                -0.0225    1.1293   library setup time
                                           1.1293   data required time
   -------------------------------------------------------------------------------------
                                           1.1293   data required time
                                          -0.9757   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1536   slack (MET)

The worst setup path in shift mode at SS:

::

   Startpoint: registers.op_select_q[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_reg)
   Endpoint: registers.corrected_q[0]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0190    0.0000    0.0000 ^ registers.op_select_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.3535    0.0306    0.0643    0.0643 v registers.op_select_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6587    0.0113    0.0359    0.1003 v hold9588/Y (BUFx2_ASAP7_75t_R)
        1    0.6751    0.0111    0.0288    0.1290 v hold9535/Y (BUFx2_ASAP7_75t_R)
        1    0.7228    0.0113    0.0288    0.1579 v hold9510/Y (BUFx2_ASAP7_75t_R)
        1    0.5882    0.0107    0.0285    0.1864 v hold9536/Y (BUFx2_ASAP7_75t_R)
        1    0.8972    0.0121    0.0293    0.2156 v hold9507/Y (BUFx2_ASAP7_75t_R)
        1    0.5999    0.0107    0.0289    0.2445 v hold9537/Y (BUFx2_ASAP7_75t_R)
       10    9.3412    0.0567    0.0529    0.2974 v hold9511/Y (BUFx2_ASAP7_75t_R)
        2    3.0931    0.0573    0.0469    0.3443 ^ _083009_/Y (INVx1_ASAP7_75t_R)
       18   14.5497    0.1595    0.0917    0.4360 ^ _083013_/Y (AND3x1_ASAP7_75t_SL)
        1    0.5695    0.0173    0.0556    0.4916 ^ _083081_/Y (OR3x1_ASAP7_75t_R)
        1    0.6988    0.0194    0.0288    0.5204 ^ _083083_/Y (AO21x1_ASAP7_75t_R)
        1    0.5945    0.0164    0.0275    0.5478 ^ _083085_/Y (AND4x1_ASAP7_75t_SL)
        1    0.5480    0.0106    0.0266    0.5745 ^ hold9514/Y (BUFx2_ASAP7_75t_R)
                       0.0106    0.0000    0.5745 ^ registers.corrected_q[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                           0.5745   data arrival time

                                 0.9375    0.9375   max_delay
                                -0.0236    0.9139   library setup time
                                           0.9139   data required time
   -------------------------------------------------------------------------------------
                                           0.9139   data required time
                                          -0.5745   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3394   slack (MET)

The worst hold path at FF, in functional mode:

::

   Startpoint: stage2.evu1.result_s2[14]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: stage2.evu1.memory.macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.0303    0.0221    0.0132    0.0132 ^ clk_core (in)
        2   10.4621    0.0122    0.0196    0.0328 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   11.0795    0.0143    0.0194    0.0522 ^ clkbuf_1_1_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    6.3945    0.0103    0.0204    0.0726 ^ clkbuf_3_5_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       15   35.7430    0.0262    0.0224    0.0951 ^ clkbuf_4_10__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   18.7695    0.0168    0.0260    0.1210 ^ clkbuf_leaf_135_clk_core/Y (BUFx12_ASAP7_75t_L)
       20   12.0792    0.0125    0.0178    0.1389 ^ s2_gate.gate_leaf129/GCLK (ICGx8DC_ASAP7_75t_R)
                       0.0127    0.0008    0.1397 ^ stage2.evu1.result_s2[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.7084    0.0167    0.0322    0.1719 ^ stage2.evu1.result_s2[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       25   24.6721    0.0514    0.0259    0.1978 ^ place8423/Y (BUFx3_ASAP7_75t_L)
        1    0.6182    0.0090    0.0120    0.2098 v _078110_/Y (AOI22x1_ASAP7_75t_R)
        1    6.9055    0.0185    0.0137    0.2235 v _078111_/Y (OA21x2_ASAP7_75t_SL)
                       0.0146    0.0021    0.2256 v stage2.evu1.memory.macro/wd_in[14] (fakeram7_64x28)
                                           0.2256   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.6005    0.0231    0.0154    0.0154 ^ clk_core (in)
        2   10.8514    0.0125    0.0222    0.0376 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   11.8580    0.0147    0.0218    0.0594 ^ clkbuf_1_1_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    8.6832    0.0124    0.0234    0.0828 ^ clkbuf_3_4_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        9   28.9612    0.0214    0.0234    0.1061 ^ clkbuf_4_8__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        1    2.4056    0.0055    0.0264    0.1325 ^ s2_gate.gate_stage2.evu1.memory.clock_gate.gate/GCLK (ICGx8DC_ASAP7_75t_R)
        1   25.5262    0.0454    0.0295    0.1621 ^ stage2.evu1.memory.clock_gate.gate/GCLK (ICGx4_ASAP7_75t_R)
                       0.0350    0.0043    0.1664 ^ stage2.evu1.memory.macro/clk (fakeram7_64x28)
                                 0.0080    0.1744   clock uncertainty
                                -0.0072    0.1673   clock reconvergence pessimism
                                 0.0500    0.2173   library hold time
                                           0.2173   data required time
   -------------------------------------------------------------------------------------
                                           0.2173   data required time
                                          -0.2256   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0083   slack (MET)

6 Release 1.2
=============

Release 1.2 is release 1.1 with one functional change made as an ECO on its
routed database: a read of CORRECTED, FAILURES or DECODE_INTERVAL returns the
value and restarts the register in the core cycle that serves it (the ECO's
own document, sections 2 and 3). A write still clears, as before. Ports, pins,
outline, latency, the output beats, the other registers and the reset values
are those of release 1.1, and every placed cell, the clock tree and the scan
chains of release 1.1 are where they were (sign-off's frozen check, 6 of 6).

The ECO adds 102 gates in front of the 76 counter flip-flops and reroutes 210
nets: the 207 that the change touches and three held nets on M2 that the
router's checker found at a convex corner of new wires. Its views are in
``handoff/eco1/`` at 65370a6: the abstract has the same 187 pins, shapes and obstructions
as release 1.1's, with the supply pins listed first, and the timing models and
mode constraints were written again from the ECO database. Section 11 of the
integration notes says what changes for the chip, and ``runs/eco1.rst`` gives
the ECO's run and sign-off. One ``make signoff`` of 65370a6 gave SIGNOFF PASS
on the ECO configuration (31 checks) and on release 1.1's (30 checks), with
the own checks passing on both databases, and the release run of the ECO
configuration passed with every planted fault caught and the record matched.

7 Release 1.3
=============

Release 1.3 is the base for the block's next tape-out, built anew from its
sources. The read restart of release 1.2 is now part of the RTL, the testbench
and the interface document, and 62 clusters of spare cells are placed so that
the next functional fix can be made in the metal layers alone (specification,
section 7.5). Every placed standard cell lies within 17.60 um of a cluster
centre, and the spare cells take 1.68% of the cell area. The placement, the
clock tree and the routing were new, so the figures of sections 1 to 4 were
then release 1.3's.

For the chip, the abstract is byte-equal to release 1.1's and equal pin for
pin to release 1.2's (``checks/lef_compare.py``). The timing models and mode
constraints were written again, and the scan chains are longer by the spare
flip-flops, so test patterns must be generated again. Section 12 of the
integration notes gives the details. One ``make signoff`` of 8d9b5ad gave
SIGNOFF PASS with 30 checks and all eight own checks passing.

8 Release 1.4
=============

Release 1.4 is release 1.3 with one functional change made in metal alone:
with correction disabled a codeword still leaves with the hard decisions, and
now also with the decoder's verdict and count, which CORRECTED and FAILURES
add up (ECO 2, the change's own document). Every cell of release 1.3, fill
included, keeps its master and its place, and 44 of its spare cells (20 XOR2,
20 NOR2, 4 OR2) join the logic. The route of the 103 rerouted nets was held
to M5, so the masks of M1 to M5 and V1 to V4 change, and V0 and every layer
from V5 up are those of release 1.3 (sign-off's frozen check).

The views are in ``handoff/eco2/``. The abstract has the same 187 pins with
the same shapes and obstructions as release 1.3's, with the supply pins
written first, and the mode constraints are byte-equal. The timing models
were written again from the ECO database. Section 13 of the integration
notes says what changes for the chip, and ``runs/eco2.rst`` gives the run and
its sign-off. One ``make signoff`` of e4c60d2 gave SIGNOFF PASS on the ECO
configuration (31 checks) and on release 1.3's (30 checks), with the own
checks passing on both databases, and the release run of the ECO
configuration passed with both planted faults caught and the record matched.

9 Release 1.5
=============

Release 1.5 is a new base with release 1.4's function and less power. ECO 2
is now in the RTL, and with correction disabled stage 3 writes nothing into
the codeword buffer, which changes no output (specification, section 3.7).
The tree builder builds trees for the two clock ports only, so each of the
681 leaf clock gates drives its registers directly (ICGx3, ICGx5 or ICGx8DC
by register count), and the tree has no dummy loads. Power at SS on the
workload is 27.14 mW against 32.13 mW for release 1.4 and the target of
28.9 mW (``runs/power.rst``). Setup at SS is +50.6 ps and hold +6.6 ps, the
worst over both corners and both modes, against +43.4 and +0.1 ps for
release 1.4.

The abstract holds the same 187 pins, shapes and obstructions as release
1.4's, and the views check compared it pin for pin with release 1.4's. It is
not byte-equal to release 1.4's, which lists the supply pins first, and it is
byte-equal to release 1.3's. The timing models now give VDD and VSS as
pg_pin groups with the corner's voltage map (0.63 V at SS, 0.77 V at FF) and
the die area, 28,576.8 um2, as the cell's area. Until release 1.4 the writer
listed the supplies as signal inputs and summed the cell areas in an order
that moved the figure by 1.07 um2 between releases 1.3 and 1.4. Section 14
of the integration notes says what changes for the chip.

One ``make signoff`` of 1559fc0 in a clean clone gave SIGNOFF PASS with 30
checks, 8 of 8 own checks and the views check passing, and the release run
passed with 31 checks, 10 of 10 planted faults caught and 16 of 16 figures
matching the record. Its stage-slack spread was 124.9 ps against 140.6 ps,
and its 57 cloned registers had 191 clones with at most 23 loads on a copy.

10 Release 1.6
==============

Release 1.6 adds grade 1200 (1,200 MHz, for a read channel at 150 Msymbol/s)
to grade 1066 on one layout, which is implemented against grade 1200. The RTL,
the function, the latency and every cycle count are those of release 1.5.
Release 1.5's layout missed setup at 1,200 MHz by 53.6 ps on 63 endpoints, and
its VSS drop at the grade's macro power was 2.51% (``runs/speed.rst``).
Release 1.6 gives the split stage gates' enables buffer trees by location,
with the core reset's branch into them starting at the reset register, repairs
setup to a margin of 15 ps, keeps the hold margin at 15 ps on a derivation
from the route's measured loss (specification, section 8.2), and changes the
M8 grid between the macros (specification, section 7.3, VSS drop 1.99% at
grade 1200). The ECO stage also repairs slew on the extracted routed
database, which in the release build sized up one SRAM write-data inverter
and buffered eight scan-enable pins.

The views are one abstract, one pair of timing models for both grades, and
four mode constraints. ``sabang_rsd_func.sdc`` and ``sabang_rsd_shift.sdc``
hold grade 1066 under the names of earlier releases, and
``sabang_rsd_1200_func.sdc`` and ``sabang_rsd_1200_shift.sdc`` hold grade
1200. The views check compares the abstract pin for pin with release 1.5's
(``handoff/release_1.5/sabang_rsd.lef``) and found 187 of 187 pins equal,
and the file is byte-equal to it. Section 15 of the integration notes says
what changes for the chip, and section 2 gives the sign-off.

11 Release 1.7
==============

Release 1.7 is a new layout of release 1.6's function. The S2 state and phase
are scalar one-hot flip-flops that keep their RTL names, and the state bit
that selects the interpolators' operands (``state_select_q``, about 95 loads)
is cloned from placed timing into four copies of at most 23 loads, listed in
section 4; the netlist-against-RTL check pairs them. The shift-mode
constraints of both grades check hold between the ``clk_core`` and
``clk_reg`` registers, which the flow repairs: at FF, 112 endpoints into the
``clk_core`` domain have at least +29.8 ps and 35 into the ``clk_reg`` domain
at least +118.4 ps (``speed/crossing_hold.tcl``, ``runs/clone_crossing.rst``).
The abstract is byte-equal to release 1.5's. Section 16 of the integration
notes says what changes for the chip, and section 2 gives the sign-off.

12 Release 1.8
==============

Release 1.8 changes the supply grid of release 1.7 alone. The codeword
buffers stand back to back in two pairs 0.02 um apart, and each M8 strap
over a pair runs unbroken across both macros. The GDS of every release from
1.0 to 1.7, whose straps end at each macro's edge, breaks M8.S.1 at the same
72 places there (two strap ends 20 nm apart, under 40 nm), and release 1.8
supersedes them. The own check ``checks/supply_space.py``
measures every M8 and M9 gap of the final GDS over the whole die and found
none under its spacing. The placement and signal routing equal release
1.7's in every figure compared (cells, cell area, wire length, slacks, the
tables of sections 3 and 4), and the abstract, the SS and FF models and the
mode constraints written from the new database are byte-equal to release
1.7's, so ``handoff/`` is unchanged and the chip needs no new views. The record is
``runs/supply_space.rst``.
