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

The current build is release 1.6, implemented against grade 1200: 72,304
cells after synthesis and 77,584 placed cells with 11,225.5 um2 of cell
area, 1,550 of them spare cells in 62 clusters, and scan chains of 1,760 or
1,761 flip-flops (chains 0 to 6) and 49 (chain 7). These figures come from
its sign-off runs and own checks.

2 Sign-off status
=================

Release 1.6 adds grade 1200 to grade 1066 on one layout. Its database was
built from an empty build folder in a clean clone through a full detailed
route and the ECO stage, and one ``make signoff`` of 4a914a3 judged it with
``signoff/sabang_rsd_1200.toml`` and then ``signoff/sabang_rsd.toml``, ran
the own checks with the stage balance at each grade, and ran the views check
at both grades. It gave SIGNOFF PASS at grade 1200 (30 checks) and at grade
1066 (29 checks), with 9 of 9 own checks passing and the views check
passing. The release run of the grade 1200 configuration gave SIGNOFF PASS with 31 checks, 10 of 10 planted faults caught and 16 of 16 figures matching the record (about 55 minutes, beside the recorded run of the base grade).
``tb/pending`` is empty. Releases 1.1 to 1.5 were signed off before it
(``doc/releases.rst``). Release 1.0 was an earlier build that missed the
stage-slack spread (``runs/clean_release.rst``).

The table gives the targets of the specification that are judged at each
grade, with the figures of the recorded sign-off runs.

=========================  ===========================  ================  ================
Target                     Required                     Grade 1200        Grade 1066
=========================  ===========================  ================  ================
Core period                                             833.3 ps          937.5 ps
Function                   bit-exact against the model  12 of 12 runs     12 of 12 runs
Decode interval            at most 3,600 cycles         2,102 cycles      2,102 cycles
Setup at SS, ``func``      0 ps or more                 +36.3 ps          +140.5 ps
Setup at SS, ``shift``     0 ps or more                 +353.8 ps         +458.0 ps
Hold at SS and FF          0 ps or more, FF +2 ps       +27.1, +6.3 ps    +27.1, +6.3 ps
Routing, DRC, LVS          clean                        pass              pass
Netlist against RTL        every register matched       pass              pass
Static drop                at most 2.5% per rail        1.99% (VSS)       1.78% (VSS)
Power at SS (workload)     at most 32.5 and 28.9 mW     30.18 mW          27.15 mW
Stage-slack spread         at most 125.0 and 140.6 ps   116.6 ps          116.6 ps
Views check                each grade's SDC and budget  pass              pass
=========================  ===========================  ================  ================

The own checks of the layout run once and serve both grades. The table gives
their figures.

=========================  ===========================  ==================================
Target                     Required                     Own checks
=========================  ===========================  ==================================
SLVT share                 at most 28% of cells         14.27%
Clone loads                at most 24 on any copy       23
Scan shift                 every chain                  eight chains pass
Spare cells                every cell within 20 um,     17.68 um, 1.72%
                           at most 2% of the area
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
extracted final database of release 1.6, and how far it lies above the least
of them. They were written by ``checks/handoff_tables.py``
(``make views-check``).

3.1 Grade 1200
--------------

The table gives the groups at grade 1200 (833.3 ps).

==========  =====  =========  ================  ================  ===============
Unit        Stage  Endpoints  Worst slack (ps)  Above least (ps)  Within 125.0 ps
==========  =====  =========  ================  ================  ===============
Re-encoder  _s1           80             155.1              62.2  yes
Re-encoder  _s2           10             125.8              32.9  yes
Recovery    _s1           57             170.2              77.3  yes
Recovery    _s2           71              92.9               0.0  yes
Recovery    _s3           17             195.3             102.4  yes
Recovery    _s4           11              96.0               3.1  yes
EVU 0       _s1           76             154.6              61.7  yes
EVU 0       _s2           42             134.9              42.0  yes
EVU 1       _s1           76             141.3              48.4  yes
EVU 1       _s2           42             209.5             116.6  yes
==========  =====  =========  ================  ================  ===============

Grade 1200: spread 116.6 ps against 125.0 ps (15% of 833.3 ps): PASS. Source: final database.

3.2 Grade 1066
--------------

The table gives the groups at grade 1066 (937.5 ps).

==========  =====  =========  ================  ================  ===============
Unit        Stage  Endpoints  Worst slack (ps)  Above least (ps)  Within 140.6 ps
==========  =====  =========  ================  ================  ===============
Re-encoder  _s1           80             259.3              62.2  yes
Re-encoder  _s2           10             230.0              32.9  yes
Recovery    _s1           57             274.4              77.3  yes
Recovery    _s2           71             197.1               0.0  yes
Recovery    _s3           17             299.5             102.4  yes
Recovery    _s4           11             200.2               3.1  yes
EVU 0       _s1           76             258.8              61.7  yes
EVU 0       _s2           42             239.1              42.0  yes
EVU 1       _s1           76             245.5              48.4  yes
EVU 1       _s2           42             313.7             116.6  yes
==========  =====  =========  ================  ================  ===============

Grade 1066: spread 116.6 ps against 140.6 ps (15% of 937.5 ps): PASS. Source: final database.

3.3 Earlier releases
--------------------

In release 1.6 the spread runs from recovery stage 2 to EVU 1 stage 2. In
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
registers, and the recovery read-buffer number ``cb_last_q`` are cloned from
placed timing so that no copy drives more than 24 loads. Each clone is placed
at the centre of its loads, named ``<register>_clone<n>``, and joins the scan
chains. The clones belong to the layout, so one list serves both grades. The
table lists every cloned register with its original and its clones, the
loads of each in the final database of release 1.6 (counted through buffers
and inverters) and the centre of each copy in die coordinates. It was
written by ``checks/handoff_tables.py`` from that database and the flow's
clone report.

+----------------------------------------+------------+-------+----------+----------+
| Register                               | Copy       | Loads | x (um)   | y (um)   |
+========================================+============+=======+==========+==========+
| | codeword_buffers.cb_last_q[0]        | | original | | 22  | | 111.64 | | 103.00 |
|                                        | | clone1   | | 23  | | 67.26  | | 100.84 |
|                                        | | clone2   | | 23  | | 89.83  | | 103.28 |
|                                        | | clone3   | | 23  | | 70.71  | | 104.89 |
|                                        | | clone4   | | 23  | | 80.59  | | 103.55 |
|                                        | | clone5   | | 23  | | 75.41  | | 101.39 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[1]        | | original | | 22  | | 111.05 | | 102.73 |
|                                        | | clone1   | | 21  | | 89.02  | | 103.00 |
|                                        | | clone2   | | 23  | | 57.70  | | 102.19 |
|                                        | | clone3   | | 23  | | 78.00  | | 101.92 |
|                                        | | clone4   | | 23  | | 66.23  | | 104.36 |
|                                        | | clone5   | | 23  | | 95.93  | | 103.55 |
|                                        | | clone6   | | 21  | | 51.70  | | 103.55 |
|                                        | | clone7   | | 23  | | 73.74  | | 103.81 |
|                                        | | clone8   | | 23  | | 84.16  | | 103.28 |
|                                        | | clone9   | | 23  | | 68.44  | | 105.70 |
|                                        | | clone10  | | 23  | | 67.04  | | 98.69  |
|                                        | | clone11  | | 23  | | 70.98  | | 100.03 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[2]        | | original | | 18  | | 112.72 | | 102.73 |
|                                        | | clone1   | | 23  | | 72.12  | | 103.55 |
|                                        | | clone2   | | 10  | | 92.53  | | 103.00 |
|                                        | | clone3   | | 23  | | 81.35  | | 102.47 |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[0]  | | original | | 22  | | 114.61 | | 43.06  |
|                                        | | clone1   | | 20  | | 63.91  | | 48.73  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[1]  | | original | | 20  | | 110.89 | | 42.52  |
|                                        | | clone1   | | 19  | | 66.07  | | 49.27  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[2]  | | original | | 23  | | 113.53 | | 41.72  |
|                                        | | clone1   | | 22  | | 68.72  | | 49.55  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[3]  | | original | | 23  | | 117.69 | | 41.45  |
|                                        | | clone1   | | 20  | | 62.94  | | 49.27  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[4]  | | original | | 23  | | 112.02 | | 43.06  |
|                                        | | clone1   | | 17  | | 63.48  | | 48.47  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[5]  | | original | | 22  | | 107.70 | | 41.45  |
|                                        | | clone1   | | 14  | | 61.37  | | 49.55  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[6]  | | original | | 19  | | 106.84 | | 43.34  |
|                                        | | clone1   | | 12  | | 52.68  | | 51.98  |
|                                        | | clone2   | | 17  | | 82.32  | | 47.66  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[7]  | | original | | 23  | | 107.92 | | 43.88  |
|                                        | | clone1   | | 23  | | 65.04  | | 49.01  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[8]  | | original | | 23  | | 120.02 | | 42.52  |
|                                        | | clone1   | | 13  | | 57.21  | | 51.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[9]  | | original | | 17  | | 115.80 | | 42.80  |
|                                        | | clone1   | | 15  | | 61.37  | | 49.81  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_other_q[2] | | original | | 15  | | 113.81 | | 41.45  |
|                                        | | clone1   | | 11  | | 71.90  | | 54.95  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_other_q[9] | | original | | 16  | | 116.50 | | 41.72  |
|                                        | | clone1   | | 11  | | 75.68  | | 53.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.select_q        | | original | | 23  | | 116.67 | | 43.06  |
|                                        | | clone1   | | 23  | | 53.87  | | 61.70  |
|                                        | | clone2   | | 23  | | 93.07  | | 61.70  |
|                                        | | clone3   | | 23  | | 61.70  | | 50.35  |
|                                        | | clone4   | | 23  | | 105.97 | | 54.95  |
|                                        | | clone5   | | 23  | | 77.84  | | 65.75  |
|                                        | | clone6   | | 23  | | 52.68  | | 50.35  |
|                                        | | clone7   | | 23  | | 60.62  | | 52.24  |
|                                        | | clone8   | | 23  | | 121.42 | | 51.98  |
|                                        | | clone9   | | 23  | | 63.10  | | 65.75  |
|                                        | | clone10  | | 23  | | 89.07  | | 52.24  |
|                                        | | clone11  | | 23  | | 103.55 | | 60.34  |
|                                        | | clone12  | | 23  | | 57.38  | | 53.59  |
|                                        | | clone13  | | 23  | | 65.20  | | 65.75  |
|                                        | | clone14  | | 23  | | 111.05 | | 47.38  |
|                                        | | clone15  | | 23  | | 89.34  | | 64.67  |
|                                        | | clone16  | | 23  | | 55.43  | | 56.02  |
|                                        | | clone17  | | 23  | | 121.58 | | 46.58  |
|                                        | | clone18  | | 23  | | 69.09  | | 65.47  |
|                                        | | clone19  | | 23  | | 119.26 | | 50.35  |
|                                        | | clone20  | | 23  | | 101.82 | | 54.41  |
|                                        | | clone21  | | 23  | | 76.38  | | 52.52  |
|                                        | | clone22  | | 23  | | 58.78  | | 62.77  |
|                                        | | clone23  | | 23  | | 55.11  | | 49.81  |
|                                        | | clone24  | | 23  | | 85.45  | | 58.73  |
|                                        | | clone25  | | 23  | | 79.03  | | 50.09  |
|                                        | | clone26  | | 23  | | 54.24  | | 55.22  |
|                                        | | clone27  | | 23  | | 88.05  | | 59.27  |
|                                        | | clone28  | | 23  | | 108.35 | | 58.99  |
|                                        | | clone29  | | 23  | | 93.93  | | 53.59  |
|                                        | | clone30  | | 23  | | 120.93 | | 48.20  |
|                                        | | clone31  | | 23  | | 104.14 | | 51.16  |
|                                        | | clone32  | | 23  | | 83.56  | | 65.75  |
|                                        | | clone33  | | 23  | | 79.30  | | 58.99  |
|                                        | | clone34  | | 21  | | 62.94  | | 59.27  |
|                                        | | clone35  | | 23  | | 76.38  | | 56.30  |
|                                        | | clone36  | | 23  | | 103.98 | | 47.38  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[0]         | | original | | 23  | | 94.09  | | 52.24  |
|                                        | | clone1   | | 17  | | 85.13  | | 55.76  |
|                                        | | clone2   | | 23  | | 68.93  | | 59.53  |
|                                        | | clone3   | | 23  | | 74.87  | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[1]         | | original | | 20  | | 95.93  | | 53.59  |
|                                        | | clone1   | | 23  | | 65.15  | | 57.65  |
|                                        | | clone2   | | 11  | | 111.32 | | 54.95  |
|                                        | | clone3   | | 17  | | 81.51  | | 62.23  |
|                                        | | clone4   | | 23  | | 72.12  | | 60.34  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[2]         | | original | | 18  | | 94.04  | | 55.22  |
|                                        | | clone1   | | 23  | | 67.09  | | 59.27  |
|                                        | | clone2   | | 17  | | 109.05 | | 56.30  |
|                                        | | clone3   | | 23  | | 76.06  | | 60.88  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[3]         | | original | | 20  | | 92.15  | | 57.38  |
|                                        | | clone1   | | 23  | | 99.93  | | 57.38  |
|                                        | | clone2   | | 23  | | 64.18  | | 59.80  |
|                                        | | clone3   | | 23  | | 73.47  | | 60.34  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[4]         | | original | | 23  | | 97.61  | | 53.87  |
|                                        | | clone1   | | 23  | | 65.31  | | 58.99  |
|                                        | | clone2   | | 23  | | 73.14  | | 61.16  |
|                                        | | clone3   | | 20  | | 89.45  | | 58.99  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[5]         | | original | | 23  | | 94.42  | | 54.67  |
|                                        | | clone1   | | 23  | | 63.53  | | 59.53  |
|                                        | | clone2   | | 20  | | 88.16  | | 57.65  |
|                                        | | clone3   | | 23  | | 75.30  | | 60.62  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[6]         | | original | | 19  | | 94.74  | | 52.78  |
|                                        | | clone1   | | 23  | | 62.29  | | 58.73  |
|                                        | | clone2   | | 23  | | 101.22 | | 56.56  |
|                                        | | clone3   | | 23  | | 76.33  | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[7]         | | original | | 22  | | 92.10  | | 54.13  |
|                                        | | clone1   | | 23  | | 62.77  | | 59.80  |
|                                        | | clone2   | | 23  | | 101.33 | | 56.30  |
|                                        | | clone3   | | 23  | | 71.58  | | 60.08  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[8]         | | original | | 22  | | 95.77  | | 54.41  |
|                                        | | clone1   | | 23  | | 63.64  | | 60.88  |
|                                        | | clone2   | | 23  | | 70.66  | | 58.99  |
|                                        | | clone3   | | 23  | | 102.68 | | 57.38  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[9]         | | original | | 23  | | 94.42  | | 55.48  |
|                                        | | clone1   | | 23  | | 63.10  | | 58.99  |
|                                        | | clone2   | | 18  | | 105.60 | | 55.76  |
|                                        | | clone3   | | 23  | | 75.30  | | 60.08  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[0]  | | original | | 22  | | 173.37 | | 35.77  |
|                                        | | clone1   | | 21  | | 181.09 | | 84.92  |
|                                        | | clone2   | | 21  | | 174.82 | | 62.51  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[1]  | | original | | 22  | | 167.32 | | 34.16  |
|                                        | | clone1   | | 21  | | 180.82 | | 86.00  |
|                                        | | clone2   | | 21  | | 174.82 | | 62.23  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[2]  | | original | | 23  | | 168.51 | | 39.55  |
|                                        | | clone1   | | 23  | | 181.90 | | 85.45  |
|                                        | | clone2   | | 23  | | 177.20 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[3]  | | original | | 22  | | 167.21 | | 38.74  |
|                                        | | clone1   | | 21  | | 182.12 | | 85.72  |
|                                        | | clone2   | | 21  | | 176.61 | | 63.59  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[4]  | | original | | 22  | | 164.89 | | 36.31  |
|                                        | | clone1   | | 19  | | 180.22 | | 87.34  |
|                                        | | clone2   | | 23  | | 176.99 | | 65.20  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[5]  | | original | | 22  | | 171.91 | | 38.20  |
|                                        | | clone1   | | 21  | | 181.84 | | 85.19  |
|                                        | | clone2   | | 21  | | 176.66 | | 64.39  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[6]  | | original | | 22  | | 169.64 | | 35.51  |
|                                        | | clone1   | | 21  | | 178.55 | | 84.38  |
|                                        | | clone2   | | 21  | | 176.66 | | 63.85  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[7]  | | original | | 22  | | 171.91 | | 37.12  |
|                                        | | clone1   | | 21  | | 180.71 | | 84.11  |
|                                        | | clone2   | | 21  | | 176.44 | | 64.12  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[8]  | | original | | 22  | | 173.21 | | 35.51  |
|                                        | | clone1   | | 21  | | 180.39 | | 85.72  |
|                                        | | clone2   | | 21  | | 178.12 | | 63.85  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[9]  | | original | | 22  | | 171.42 | | 35.77  |
|                                        | | clone1   | | 16  | | 179.25 | | 89.78  |
|                                        | | clone2   | | 15  | | 171.42 | | 62.77  |
|                                        | | clone3   | | 22  | | 182.33 | | 70.61  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[0] | | original | | 22  | | 170.83 | | 36.85  |
|                                        | | clone1   | | 21  | | 181.31 | | 83.56  |
|                                        | | clone2   | | 21  | | 174.39 | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[1] | | original | | 22  | | 172.12 | | 36.31  |
|                                        | | clone1   | | 21  | | 180.82 | | 84.64  |
|                                        | | clone2   | | 21  | | 175.53 | | 61.42  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[2] | | original | | 22  | | 167.05 | | 38.48  |
|                                        | | clone1   | | 19  | | 180.50 | | 85.19  |
|                                        | | clone2   | | 19  | | 175.20 | | 62.77  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[3] | | original | | 22  | | 168.45 | | 39.28  |
|                                        | | clone1   | | 21  | | 181.36 | | 83.30  |
|                                        | | clone2   | | 21  | | 176.18 | | 62.23  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[4] | | original | | 22  | | 167.16 | | 36.59  |
|                                        | | clone1   | | 22  | | 181.09 | | 83.83  |
|                                        | | clone2   | | 20  | | 176.34 | | 61.97  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[5] | | original | | 23  | | 168.45 | | 37.94  |
|                                        | | clone1   | | 18  | | 178.50 | | 87.08  |
|                                        | | clone2   | | 23  | | 178.34 | | 65.47  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[6] | | original | | 22  | | 168.94 | | 40.09  |
|                                        | | clone1   | | 19  | | 178.77 | | 86.00  |
|                                        | | clone2   | | 23  | | 176.66 | | 64.94  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[7] | | original | | 23  | | 170.56 | | 37.12  |
|                                        | | clone1   | | 18  | | 178.23 | | 85.45  |
|                                        | | clone2   | | 23  | | 178.12 | | 65.75  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[8] | | original | | 22  | | 169.80 | | 37.66  |
|                                        | | clone1   | | 19  | | 178.93 | | 85.72  |
|                                        | | clone2   | | 23  | | 177.79 | | 64.12  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[9] | | original | | 23  | | 167.59 | | 35.77  |
|                                        | | clone1   | | 21  | | 179.36 | | 84.92  |
|                                        | | clone2   | | 21  | | 176.12 | | 63.31  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.select_q        | | original | | 23  | | 165.38 | | 40.37  |
|                                        | | clone1   | | 23  | | 180.22 | | 94.91  |
|                                        | | clone2   | | 23  | | 175.91 | | 67.91  |
|                                        | | clone3   | | 23  | | 174.50 | | 84.38  |
|                                        | | clone4   | | 23  | | 162.68 | | 60.62  |
|                                        | | clone5   | | 23  | | 165.91 | | 74.66  |
|                                        | | clone6   | | 23  | | 167.75 | | 91.67  |
|                                        | | clone7   | | 23  | | 179.36 | | 81.67  |
|                                        | | clone8   | | 20  | | 173.37 | | 61.16  |
|                                        | | clone9   | | 23  | | 182.66 | | 70.33  |
|                                        | | clone10  | | 23  | | 164.46 | | 50.90  |
|                                        | | clone11  | | 23  | | 167.75 | | 65.20  |
|                                        | | clone12  | | 23  | | 175.91 | | 93.56  |
|                                        | | clone13  | | 23  | | 168.78 | | 74.66  |
|                                        | | clone14  | | 23  | | 178.93 | | 84.11  |
|                                        | | clone15  | | 23  | | 172.56 | | 93.83  |
|                                        | | clone16  | | 23  | | 168.62 | | 67.64  |
|                                        | | clone17  | | 23  | | 177.25 | | 79.78  |
|                                        | | clone18  | | 23  | | 170.45 | | 39.02  |
|                                        | | clone19  | | 23  | | 165.43 | | 53.33  |
|                                        | | clone20  | | 23  | | 163.97 | | 65.75  |
|                                        | | clone21  | | 23  | | 179.52 | | 70.61  |
|                                        | | clone22  | | 23  | | 163.65 | | 46.03  |
|                                        | | clone23  | | 23  | | 175.80 | | 82.48  |
|                                        | | clone24  | | 23  | | 163.86 | | 61.70  |
|                                        | | clone25  | | 23  | | 164.62 | | 63.31  |
|                                        | | clone26  | | 23  | | 164.29 | | 49.27  |
|                                        | | clone27  | | 23  | | 172.88 | | 66.83  |
|                                        | | clone28  | | 23  | | 170.34 | | 93.02  |
|                                        | | clone29  | | 23  | | 166.29 | | 43.06  |
|                                        | | clone30  | | 23  | | 174.93 | | 95.44  |
|                                        | | clone31  | | 23  | | 179.09 | | 68.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[0]         | | original | | 21  | | 168.13 | | 51.98  |
|                                        | | clone1   | | 21  | | 173.58 | | 80.33  |
|                                        | | clone2   | | 22  | | 180.12 | | 51.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[1]         | | original | | 22  | | 167.37 | | 49.81  |
|                                        | | clone1   | | 21  | | 173.69 | | 80.59  |
|                                        | | clone2   | | 21  | | 180.17 | | 51.98  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[2]         | | original | | 22  | | 168.45 | | 53.05  |
|                                        | | clone1   | | 19  | | 174.39 | | 80.86  |
|                                        | | clone2   | | 18  | | 181.25 | | 50.90  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[3]         | | original | | 23  | | 167.64 | | 51.44  |
|                                        | | clone1   | | 21  | | 174.61 | | 81.41  |
|                                        | | clone2   | | 20  | | 182.66 | | 51.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[4]         | | original | | 20  | | 167.37 | | 54.13  |
|                                        | | clone1   | | 21  | | 174.88 | | 82.22  |
|                                        | | clone2   | | 23  | | 181.36 | | 50.62  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[5]         | | original | | 20  | | 165.38 | | 51.98  |
|                                        | | clone1   | | 21  | | 172.88 | | 81.41  |
|                                        | | clone2   | | 23  | | 181.31 | | 51.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[6]         | | original | | 20  | | 164.73 | | 53.05  |
|                                        | | clone1   | | 21  | | 173.53 | | 82.75  |
|                                        | | clone2   | | 23  | | 179.41 | | 50.62  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[7]         | | original | | 20  | | 167.05 | | 50.35  |
|                                        | | clone1   | | 21  | | 173.42 | | 81.94  |
|                                        | | clone2   | | 23  | | 181.47 | | 51.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[8]         | | original | | 20  | | 167.53 | | 50.62  |
|                                        | | clone1   | | 21  | | 173.75 | | 83.03  |
|                                        | | clone2   | | 23  | | 180.28 | | 50.35  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[9]         | | original | | 21  | | 167.48 | | 53.59  |
|                                        | | clone1   | | 21  | | 173.91 | | 82.48  |
|                                        | | clone2   | | 23  | | 181.52 | | 51.98  |
+----------------------------------------+------------+-------+----------+----------+

57 registers with 191 clones, at most 23 loads on a copy (limit 24): PASS. Source: final database.

5 Worst paths
=============

The paths below are the worst of each grade on the extracted final database
of release 1.6, setup in each mode at SS and hold at FF, in the timing
report's own lines (the path of least slack in ``setup.rpt`` or ``hold.rpt``
of ``build/signoff/<configuration>/timing/<mode>/<corner>/`` of the recorded
sign-off runs). Times are in ns. Figures through an SRAM rest on its
typical-only timing and are estimates.

5.1 Grade 1200
--------------

The worst setup path in functional mode at SS:

::

   Startpoint: reencoder.rb_buf[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: codeword_buffers.g_buffer[0].sram.macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2    9.9600    0.0499    0.0262    0.0262 ^ clk_core (in)
        2   10.1869    0.0218    0.0407    0.0669 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   10.7640    0.0271    0.0366    0.1035 ^ clkbuf_1_0_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    7.7153    0.0217    0.0378    0.1413 ^ clkbuf_3_3_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        8   19.9582    0.0315    0.0395    0.1809 ^ clkbuf_4_6__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   21.4927    0.0331    0.0431    0.2239 ^ clkbuf_leaf_30_clk_core/Y (BUFx12_ASAP7_75t_L)
       12   19.3222    0.0689    0.0646    0.2885 ^ s1_gate.gate_leaf40/GCLK (ICGx5_ASAP7_75t_R)
                       0.0705    0.0061    0.2947 ^ reencoder.rb_buf[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        6    8.6835    0.1174    0.1180    0.4127 ^ reencoder.rb_buf[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    1.2613    0.0368    0.0377    0.4504 v _080449_/Y (NAND2x1_ASAP7_75t_R)
        3   22.6677    0.0967    0.1170    0.5674 v _097009_/Y (OR3x4_ASAP7_75t_R)
        3    8.6527    0.0486    0.0647    0.6321 v place7000/Y (BUFx2_ASAP7_75t_L)
       30   64.3398    0.1327    0.0703    0.7024 v place6999/Y (BUFx5_ASAP7_75t_L)
        1    6.2664    0.0513    0.1368    0.8393 v _097951_/Y (OA222x2_ASAP7_75t_R)
        1   16.0073    0.2513    0.1256    0.9649 ^ _097952_/Y (INVx1_ASAP7_75t_R)
                       0.1907    0.0160    0.9808 ^ codeword_buffers.g_buffer[0].sram.macro/wd_in[40] (fakeram_256x64)
                                           0.9808   data arrival time

                                 0.8333    0.8333   clock clk_core (rise edge)
                                 0.0000    0.8333   clock source latency
        2    9.3749    0.0474    0.0224    0.8557 ^ clk_core (in)
        2    9.7885    0.0211    0.0360    0.8917 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4    9.9673    0.0258    0.0324    0.9241 ^ clkbuf_1_0_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    8.2297    0.0226    0.0340    0.9581 ^ clkbuf_3_2_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       13   30.9679    0.0438    0.0401    0.9983 ^ clkbuf_4_5__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        1   25.4356    0.1038    0.0800    1.0783 ^ codeword_buffers.g_buffer[0].sram.clock_gate.gate/GCLK (ICGx4_ASAP7_75t_R)
                       0.0783    0.0042    1.0824 ^ codeword_buffers.g_buffer[0].sram.macro/clk (fakeram_256x64)
                                -0.0280    1.0544   clock uncertainty
                                 0.0127    1.0671   clock reconvergence pessimism
                                -0.0500    1.0171   library setup time
                                           1.0171   data required time
   -------------------------------------------------------------------------------------
                                           1.0171   data required time
                                          -0.9808   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0363   slack (MET)

The worst setup path in shift mode at SS:

::

   Startpoint: core_reset_sync.rst$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: registers.core_reset_sync.meta_q$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_reg)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0141    0.0000    0.0000 ^ core_reset_sync.rst$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.4425    0.0499    0.0769    0.0769 v core_reset_sync.rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3   10.3487    0.0258    0.0364    0.1133 v wire9062/Y (BUFx6f_ASAP7_75t_L)
        4    8.6059    0.0211    0.0322    0.1455 v load_slew9061/Y (BUFx6f_ASAP7_75t_L)
       18   29.3942    0.0660    0.0485    0.1940 v place8577/Y (BUFx5_ASAP7_75t_L)
        9   30.5372    0.1024    0.0683    0.2623 ^ _070005_/Y (INVx4_ASAP7_75t_SL)
       16   26.9949    0.0782    0.0789    0.3413 ^ place7665/Y (BUFx5_ASAP7_75t_L)
       15   21.7615    0.1378    0.0924    0.4337 ^ place7663/Y (BUFx2_ASAP7_75t_L)
                       0.1381    0.0043    0.4380 ^ registers.core_reset_sync.meta_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.4380   data arrival time

                                 0.8333    0.8333   max_delay
                                -0.0415    0.7918   library setup time
                                           0.7918   data required time
   -------------------------------------------------------------------------------------
                                           0.7918   data required time
                                          -0.4380   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3538   slack (MET)

The worst hold path at FF, in functional mode:

::

   Startpoint: recovery.cb_wdata[59]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: codeword_buffers.g_buffer[3].sram.macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2    9.8497    0.0221    0.0129    0.0129 ^ clk_core (in)
        2   10.1036    0.0118    0.0196    0.0325 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   11.8277    0.0147    0.0188    0.0513 ^ clkbuf_1_1_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    8.5603    0.0123    0.0218    0.0731 ^ clkbuf_3_6_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       11   24.7846    0.0195    0.0210    0.0941 ^ clkbuf_4_13__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   11.4673    0.0119    0.0218    0.1159 ^ clkbuf_leaf_61_clk_core/Y (BUFx12_ASAP7_75t_L)
       12    7.4232    0.0142    0.0213    0.1371 ^ s3_gate.gate_leaf90/GCLK (ICGx5_ASAP7_75t_R)
                       0.0142    0.0005    0.1376 ^ recovery.cb_wdata[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2856    0.0143    0.0311    0.1687 ^ recovery.cb_wdata[59]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5511    0.0052    0.0135    0.1822 ^ hold9787/Y (BUFx2_ASAP7_75t_R)
        5   21.7399    0.0666    0.0270    0.2092 ^ place8391/Y (BUFx2_ASAP7_75t_L)
        1    9.4991    0.0422    0.0330    0.2422 v _097522_/Y (OAI22x1_ASAP7_75t_R)
                       0.0330    0.0045    0.2467 v codeword_buffers.g_buffer[3].sram.macro/wd_in[59] (fakeram_256x64)
                                           0.2467   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.4200    0.0232    0.0152    0.0152 ^ clk_core (in)
        1    1.4396    0.0073    0.0199    0.0351 ^ clkbuf_regs_0_/Y (BUFx12_ASAP7_75t_L)
        2   10.5523    0.0114    0.0166    0.0516 ^ clkbuf_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
        2    7.3382    0.0108    0.0204    0.0720 ^ clkbuf_1_0_0_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
        2   11.9974    0.0149    0.0194    0.0914 ^ clkbuf_2_1_0_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
       10   37.7583    0.0254    0.0257    0.1171 ^ clkbuf_3_2__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
        1   25.3562    0.0454    0.0619    0.1790 ^ codeword_buffers.g_buffer[3].sram.clock_gate.gate/GCLK (ICGx4_ASAP7_75t_R)
                       0.0346    0.0033    0.1823 ^ codeword_buffers.g_buffer[3].sram.macro/clk (fakeram_256x64)
                                 0.0080    0.1903   clock uncertainty
                                 0.0000    0.1903   clock reconvergence pessimism
                                 0.0500    0.2403   library hold time
                                           0.2403   data required time
   -------------------------------------------------------------------------------------
                                           0.2403   data required time
                                          -0.2467   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0063   slack (MET)

5.2 Grade 1066
--------------

The worst setup path in functional mode at SS:

::

   Startpoint: reencoder.rb_buf[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: codeword_buffers.g_buffer[0].sram.macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2    9.9600    0.0499    0.0262    0.0262 ^ clk_core (in)
        2   10.1869    0.0218    0.0407    0.0669 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   10.7640    0.0271    0.0366    0.1035 ^ clkbuf_1_0_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    7.7153    0.0217    0.0378    0.1413 ^ clkbuf_3_3_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        8   19.9582    0.0315    0.0395    0.1809 ^ clkbuf_4_6__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   21.4927    0.0331    0.0431    0.2239 ^ clkbuf_leaf_30_clk_core/Y (BUFx12_ASAP7_75t_L)
       12   19.3222    0.0689    0.0646    0.2885 ^ s1_gate.gate_leaf40/GCLK (ICGx5_ASAP7_75t_R)
                       0.0705    0.0061    0.2947 ^ reencoder.rb_buf[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        6    8.6835    0.1174    0.1180    0.4127 ^ reencoder.rb_buf[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    1.2613    0.0368    0.0377    0.4504 v _080449_/Y (NAND2x1_ASAP7_75t_R)
        3   22.6677    0.0967    0.1170    0.5674 v _097009_/Y (OR3x4_ASAP7_75t_R)
        3    8.6527    0.0486    0.0647    0.6321 v place7000/Y (BUFx2_ASAP7_75t_L)
       30   64.3398    0.1327    0.0703    0.7024 v place6999/Y (BUFx5_ASAP7_75t_L)
        1    6.2664    0.0513    0.1368    0.8393 v _097951_/Y (OA222x2_ASAP7_75t_R)
        1   16.0073    0.2513    0.1256    0.9649 ^ _097952_/Y (INVx1_ASAP7_75t_R)
                       0.1907    0.0160    0.9808 ^ codeword_buffers.g_buffer[0].sram.macro/wd_in[40] (fakeram_256x64)
                                           0.9808   data arrival time

                                 0.9375    0.9375   clock clk_core (rise edge)
                                 0.0000    0.9375   clock source latency
        2    9.3749    0.0474    0.0224    0.9599 ^ clk_core (in)
        2    9.7885    0.0211    0.0360    0.9959 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4    9.9673    0.0258    0.0324    1.0283 ^ clkbuf_1_0_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    8.2297    0.0226    0.0340    1.0623 ^ clkbuf_3_2_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       13   30.9679    0.0438    0.0401    1.1025 ^ clkbuf_4_5__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        1   25.4356    0.1038    0.0800    1.1825 ^ codeword_buffers.g_buffer[0].sram.clock_gate.gate/GCLK (ICGx4_ASAP7_75t_R)
                       0.0783    0.0042    1.1866 ^ codeword_buffers.g_buffer[0].sram.macro/clk (fakeram_256x64)
                                -0.0280    1.1586   clock uncertainty
                                 0.0127    1.1713   clock reconvergence pessimism
                                -0.0500    1.1213   library setup time
                                           1.1213   data required time
   -------------------------------------------------------------------------------------
                                           1.1213   data required time
                                          -0.9808   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1405   slack (MET)

The worst setup path in shift mode at SS:

::

   Startpoint: core_reset_sync.rst$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: registers.core_reset_sync.meta_q$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_reg)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0141    0.0000    0.0000 ^ core_reset_sync.rst$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.4425    0.0499    0.0769    0.0769 v core_reset_sync.rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3   10.3487    0.0258    0.0364    0.1133 v wire9062/Y (BUFx6f_ASAP7_75t_L)
        4    8.6059    0.0211    0.0322    0.1455 v load_slew9061/Y (BUFx6f_ASAP7_75t_L)
       18   29.3942    0.0660    0.0485    0.1940 v place8577/Y (BUFx5_ASAP7_75t_L)
        9   30.5372    0.1024    0.0683    0.2623 ^ _070005_/Y (INVx4_ASAP7_75t_SL)
       16   26.9949    0.0782    0.0789    0.3413 ^ place7665/Y (BUFx5_ASAP7_75t_L)
       15   21.7615    0.1378    0.0924    0.4337 ^ place7663/Y (BUFx2_ASAP7_75t_L)
                       0.1381    0.0043    0.4380 ^ registers.core_reset_sync.meta_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.4380   data arrival time

                                 0.9375    0.9375   max_delay
                                -0.0415    0.8960   library setup time
                                           0.8960   data required time
   -------------------------------------------------------------------------------------
                                           0.8960   data required time
                                          -0.4380   data arrival time
   -------------------------------------------------------------------------------------
                                           0.4580   slack (MET)

The worst hold path at FF, in functional mode:

::

   Startpoint: recovery.cb_wdata[59]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: codeword_buffers.g_buffer[3].sram.macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2    9.8497    0.0221    0.0129    0.0129 ^ clk_core (in)
        2   10.1036    0.0118    0.0196    0.0325 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   11.8277    0.0147    0.0188    0.0513 ^ clkbuf_1_1_0_clk_core/Y (BUFx8_ASAP7_75t_L)
        2    8.5603    0.0123    0.0218    0.0731 ^ clkbuf_3_6_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       11   24.7846    0.0195    0.0210    0.0941 ^ clkbuf_4_13__f_clk_core/Y (BUFx12_ASAP7_75t_L)
        4   11.4673    0.0119    0.0218    0.1159 ^ clkbuf_leaf_61_clk_core/Y (BUFx12_ASAP7_75t_L)
       12    7.4232    0.0142    0.0213    0.1371 ^ s3_gate.gate_leaf90/GCLK (ICGx5_ASAP7_75t_R)
                       0.0142    0.0005    0.1376 ^ recovery.cb_wdata[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2856    0.0143    0.0311    0.1687 ^ recovery.cb_wdata[59]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5511    0.0052    0.0135    0.1822 ^ hold9787/Y (BUFx2_ASAP7_75t_R)
        5   21.7399    0.0666    0.0270    0.2092 ^ place8391/Y (BUFx2_ASAP7_75t_L)
        1    9.4991    0.0422    0.0330    0.2422 v _097522_/Y (OAI22x1_ASAP7_75t_R)
                       0.0330    0.0045    0.2467 v codeword_buffers.g_buffer[3].sram.macro/wd_in[59] (fakeram_256x64)
                                           0.2467   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   10.4200    0.0232    0.0152    0.0152 ^ clk_core (in)
        1    1.4396    0.0073    0.0199    0.0351 ^ clkbuf_regs_0_/Y (BUFx12_ASAP7_75t_L)
        2   10.5523    0.0114    0.0166    0.0516 ^ clkbuf_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
        2    7.3382    0.0108    0.0204    0.0720 ^ clkbuf_1_0_0_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
        2   11.9974    0.0149    0.0194    0.0914 ^ clkbuf_2_1_0_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
       10   37.7583    0.0254    0.0257    0.1171 ^ clkbuf_3_2__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
        1   25.3562    0.0454    0.0619    0.1790 ^ codeword_buffers.g_buffer[3].sram.clock_gate.gate/GCLK (ICGx4_ASAP7_75t_R)
                       0.0346    0.0033    0.1823 ^ codeword_buffers.g_buffer[3].sram.macro/clk (fakeram_256x64)
                                 0.0080    0.1903   clock uncertainty
                                 0.0000    0.1903   clock reconvergence pessimism
                                 0.0500    0.2403   library hold time
                                           0.2403   data required time
   -------------------------------------------------------------------------------------
                                           0.2403   data required time
                                          -0.2467   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0063   slack (MET)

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
