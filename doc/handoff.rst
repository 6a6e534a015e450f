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
flips of its 256 test vectors. The specification is ``doc/specification.rst``,
the ports and registers are in ``doc/interface.rst``, and what the chip must
provide is in ``doc/integration.rst``.

The table gives the block's fixed figures, from the specification and the
floorplan.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Die                        189.000 x 151.200 um (28,576.8 um2), 1.25:1
Core                       183.600 x 146.880 um (26,967.2 um2)
Macros                     five ``fakeram_256x64``, one ``fakeram7_128x64``,
                           two ``fakeram7_64x28``
Clocks                     ``clk_core`` 1,066.7 MHz, ``clk_reg`` 200 MHz,
                           asynchronous
Modes                      ``func``, ``shift`` (scan at 100 MHz)
Corners                    SS 0.63 V 100 C with 5% OCV, FF for hold
Layers                     signals M1 to M7, supply M8 and M9
Scan                       eight chains, chain 7 on ``clk_reg``
=========================  ====================================================

The signed-off build is release 1.3: 72,223 cells after synthesis and 77,696
placed cells with 11,444.6 um2 of cell area, 1,550 of them spare cells in 62
clusters, 201 register clones of 56 registers, and scan chains of 1,761 or
1,762 flip-flops (chains 0 to 6, 124 spare flip-flops among them) and 49
(chain 7). These figures come from its sign-off run and own checks
(``runs/release13.rst``).

2 Sign-off status
=================

Release 1.5 is signed off. Its database was built from an empty build folder
in a clean clone through a full detailed route and the ECO stage, and one
``make signoff`` of 1559fc0 ended in SIGNOFF PASS with 30 checks passed,
every own check passing and the views check passing (``runs/power.rst``).
The release run of the same commit passed with 31 checks, 10 of 10 planted faults caught and the record matched. ``tb/pending`` is empty. Releases 1.1 to 1.4 were signed off
before it (``doc/releases.rst``). Release 1.0 was an earlier build that missed
the stage-slack spread (``runs/clean_release.rst``).

The table gives the targets of the specification with the figures of the
recorded sign-off run.

=========================  ===========================  ==================================
Target                     Required                     Sign-off run
=========================  ===========================  ==================================
Function                   bit-exact against the model  12 of 12 bench runs pass
Decode interval            at most 3,600 cycles         2,102 cycles
Setup at SS                0 ps or more                 +50.6 ps
Hold at SS and FF          0 ps or more, FF +2 ps       +15.3 ps at SS, +6.6 ps at FF
Routing, DRC, LVS          clean                        pass
Netlist against RTL        every register matched       pass
Static drop                at most 2.5% per rail        2.25% (worst rail)
Power at SS (workload)     at most 28.9 mW              27.14 mW
SLVT share                 at most 28% of cells         14.25%
Stage-slack spread         at most 140.6 ps             124.9 ps
Clone loads                at most 24 on any copy       23
Scan shift                 every chain                  eight chains pass
Spare cells                every cell within 20 um,     17.68 um, 1.72%
                           at most 2% of the area
Views check                pass                         pass
=========================  ===========================  ==================================

3 Stage-slack spread
====================

The pipeline stages of the re-encoder, recovery and EVU datapaths carry the
register suffix ``_s<n>``, and each group of endpoints with one unit and one
stage is a row. The spread is the difference between the largest and the
smallest worst slack of the groups, and it must stay within 15% of the core
period (140.6 ps). The table gives each group's worst setup slack at SS on the
extracted final database of release 1.5, and how far it lies above the
least of them. It was written by ``checks/handoff_tables.py`` (``make
views-check``).

==========  =====  =========  ================  ================  ===============
Unit        Stage  Endpoints  Worst slack (ps)  Above least (ps)  Within 140.6 ps
==========  =====  =========  ================  ================  ===============
Re-encoder  _s1           80             208.8              44.8  yes
Re-encoder  _s2           10             210.5              46.5  yes
Recovery    _s1           57             266.8             102.8  yes
Recovery    _s2           71             174.4              10.4  yes
Recovery    _s3           17             288.9             124.9  yes
Recovery    _s4           11             164.0               0.0  yes
EVU 0       _s1           76             186.2              22.2  yes
EVU 0       _s2           42             222.2              58.2  yes
EVU 1       _s1           76             232.8              68.8  yes
EVU 1       _s2           42             258.9              94.9  yes
==========  =====  =========  ================  ================  ===============

Spread 124.9 ps against 140.6 ps (15% of 937.5 ps): PASS. Source: final database.

In release 1.5 the spread runs from recovery stage 4 to recovery stage 3
(release 1.4: 103.9 ps, from re-encoder stage 2 to recovery stage 1; release
1.1: 77.7 ps, from EVU 0 stage 1 to recovery stage 1). Recovery stages 2 and 4
gained 110.7 ps and 105.1 ps against the build of b553d07 once the buffer
number that selects the recovery read data (``cb_last_q``) was cloned next to
its loads (``runs/stage_clone.rst``).

4 Register clones
=================

The discrepancy registers of both interpolators, their selection and point
registers, and the recovery read-buffer number ``cb_last_q`` are cloned from placed timing so that no copy drives more than 24
loads. Each clone is placed at the centre of its loads, named
``<register>_clone<n>``, and joins the scan chains. The table lists every
cloned register with its original and its clones, the loads of each in the
final database of release 1.5 (counted through buffers and inverters) and
the centre of each copy in die coordinates. It was written by
``checks/handoff_tables.py`` from that database and the flow's clone report.

+----------------------------------------+------------+-------+----------+----------+
| Register                               | Copy       | Loads | x (um)   | y (um)   |
+========================================+============+=======+==========+==========+
| | codeword_buffers.cb_last_q[0]        | | original | | 23  | | 112.02 | | 103.00 |
|                                        | | clone1   | | 23  | | 69.90  | | 99.77  |
|                                        | | clone2   | | 22  | | 82.27  | | 101.92 |
|                                        | | clone3   | | 23  | | 69.53  | | 104.62 |
|                                        | | clone4   | | 23  | | 88.86  | | 103.28 |
|                                        | | clone5   | | 23  | | 76.55  | | 103.81 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[1]        | | original | | 23  | | 111.05 | | 101.92 |
|                                        | | clone1   | | 23  | | 66.93  | | 103.81 |
|                                        | | clone2   | | 21  | | 80.54  | | 100.84 |
|                                        | | clone3   | | 23  | | 87.45  | | 104.08 |
|                                        | | clone4   | | 23  | | 63.59  | | 101.11 |
|                                        | | clone5   | | 23  | | 67.31  | | 104.62 |
|                                        | | clone6   | | 23  | | 83.62  | | 101.66 |
|                                        | | clone7   | | 23  | | 94.42  | | 103.55 |
|                                        | | clone8   | | 20  | | 58.29  | | 101.66 |
|                                        | | clone9   | | 23  | | 74.01  | | 104.08 |
|                                        | | clone10  | | 23  | | 70.28  | | 100.84 |
|                                        | | clone11  | | 23  | | 51.92  | | 104.08 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[2]        | | original | | 21  | | 114.24 | | 102.19 |
|                                        | | clone1   | | 23  | | 72.17  | | 103.28 |
|                                        | | clone2   | | 18  | | 78.44  | | 102.47 |
|                                        | | clone3   | | 12  | | 90.53  | | 103.55 |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[0]  | | original | | 22  | | 118.50 | | 41.17  |
|                                        | | clone1   | | 20  | | 63.37  | | 48.47  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[1]  | | original | | 20  | | 117.96 | | 42.26  |
|                                        | | clone1   | | 19  | | 65.80  | | 49.01  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[2]  | | original | | 23  | | 117.05 | | 42.80  |
|                                        | | clone1   | | 22  | | 69.63  | | 50.09  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[3]  | | original | | 23  | | 113.10 | | 42.52  |
|                                        | | clone1   | | 20  | | 63.75  | | 48.73  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[4]  | | original | | 23  | | 111.11 | | 42.52  |
|                                        | | clone1   | | 17  | | 64.83  | | 49.27  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[5]  | | original | | 22  | | 120.56 | | 42.80  |
|                                        | | clone1   | | 14  | | 61.26  | | 49.01  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[6]  | | original | | 19  | | 110.94 | | 41.17  |
|                                        | | clone1   | | 13  | | 52.30  | | 50.35  |
|                                        | | clone2   | | 16  | | 84.38  | | 48.20  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[7]  | | original | | 23  | | 114.34 | | 41.17  |
|                                        | | clone1   | | 23  | | 64.83  | | 48.47  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[8]  | | original | | 23  | | 114.72 | | 42.52  |
|                                        | | clone1   | | 13  | | 58.40  | | 51.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[9]  | | original | | 17  | | 120.50 | | 41.17  |
|                                        | | clone1   | | 15  | | 62.77  | | 49.55  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_other_q[2] | | original | | 14  | | 114.34 | | 42.80  |
|                                        | | clone1   | | 12  | | 75.03  | | 54.95  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_other_q[9] | | original | | 16  | | 121.31 | | 42.26  |
|                                        | | clone1   | | 11  | | 76.22  | | 53.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.select_q        | | original | | 23  | | 122.12 | | 43.06  |
|                                        | | clone1   | | 23  | | 53.70  | | 62.23  |
|                                        | | clone2   | | 23  | | 92.69  | | 58.99  |
|                                        | | clone3   | | 23  | | 79.25  | | 50.35  |
|                                        | | clone4   | | 23  | | 105.22 | | 47.38  |
|                                        | | clone5   | | 23  | | 81.57  | | 66.02  |
|                                        | | clone6   | | 23  | | 57.27  | | 50.09  |
|                                        | | clone7   | | 23  | | 55.27  | | 58.73  |
|                                        | | clone8   | | 23  | | 107.11 | | 56.84  |
|                                        | | clone9   | | 23  | | 123.36 | | 52.78  |
|                                        | | clone10  | | 23  | | 85.62  | | 51.70  |
|                                        | | clone11  | | 23  | | 48.41  | | 54.95  |
|                                        | | clone12  | | 23  | | 69.96  | | 64.67  |
|                                        | | clone13  | | 23  | | 85.78  | | 66.02  |
|                                        | | clone14  | | 23  | | 110.46 | | 50.62  |
|                                        | | clone15  | | 23  | | 80.16  | | 56.02  |
|                                        | | clone16  | | 23  | | 64.77  | | 65.20  |
|                                        | | clone17  | | 23  | | 61.70  | | 53.59  |
|                                        | | clone18  | | 23  | | 121.53 | | 50.35  |
|                                        | | clone19  | | 23  | | 106.19 | | 52.52  |
|                                        | | clone20  | | 23  | | 104.25 | | 51.16  |
|                                        | | clone21  | | 23  | | 58.51  | | 61.97  |
|                                        | | clone22  | | 23  | | 64.45  | | 51.98  |
|                                        | | clone23  | | 23  | | 87.29  | | 58.99  |
|                                        | | clone24  | | 23  | | 123.20 | | 47.92  |
|                                        | | clone25  | | 23  | | 62.94  | | 56.02  |
|                                        | | clone26  | | 23  | | 105.06 | | 59.80  |
|                                        | | clone27  | | 23  | | 92.26  | | 52.78  |
|                                        | | clone28  | | 23  | | 51.11  | | 56.56  |
|                                        | | clone29  | | 23  | | 104.62 | | 44.41  |
|                                        | | clone30  | | 21  | | 85.35  | | 61.70  |
|                                        | | clone31  | | 23  | | 76.76  | | 55.76  |
|                                        | | clone32  | | 23  | | 57.27  | | 52.78  |
|                                        | | clone33  | | 23  | | 78.44  | | 66.56  |
|                                        | | clone34  | | 23  | | 120.88 | | 48.20  |
|                                        | | clone35  | | 23  | | 92.80  | | 62.77  |
|                                        | | clone36  | | 23  | | 67.58  | | 65.47  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[0]         | | original | | 23  | | 107.00 | | 47.92  |
|                                        | | clone1   | | 23  | | 72.06  | | 59.53  |
|                                        | | clone2   | | 17  | | 86.16  | | 54.41  |
|                                        | | clone3   | | 23  | | 79.14  | | 61.97  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[1]         | | original | | 20  | | 95.77  | | 55.22  |
|                                        | | clone1   | | 23  | | 67.74  | | 58.19  |
|                                        | | clone2   | | 17  | | 83.08  | | 62.51  |
|                                        | | clone3   | | 11  | | 111.16 | | 54.13  |
|                                        | | clone4   | | 23  | | 73.58  | | 60.62  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[2]         | | original | | 16  | | 110.35 | | 52.78  |
|                                        | | clone1   | | 23  | | 67.64  | | 59.53  |
|                                        | | clone2   | | 23  | | 78.06  | | 61.42  |
|                                        | | clone3   | | 19  | | 89.23  | | 58.73  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[3]         | | original | | 23  | | 104.14 | | 53.59  |
|                                        | | clone1   | | 23  | | 64.61  | | 59.80  |
|                                        | | clone2   | | 20  | | 88.26  | | 57.91  |
|                                        | | clone3   | | 23  | | 74.92  | | 60.62  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[4]         | | original | | 23  | | 96.80  | | 54.67  |
|                                        | | clone1   | | 20  | | 89.34  | | 58.99  |
|                                        | | clone2   | | 23  | | 66.18  | | 60.62  |
|                                        | | clone3   | | 23  | | 74.39  | | 58.99  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[5]         | | original | | 23  | | 95.72  | | 54.95  |
|                                        | | clone1   | | 20  | | 90.48  | | 57.65  |
|                                        | | clone2   | | 23  | | 63.15  | | 60.34  |
|                                        | | clone3   | | 23  | | 76.87  | | 60.08  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[6]         | | original | | 23  | | 100.63 | | 53.87  |
|                                        | | clone1   | | 23  | | 63.69  | | 59.27  |
|                                        | | clone2   | | 23  | | 76.87  | | 61.70  |
|                                        | | clone3   | | 19  | | 91.72  | | 58.73  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[7]         | | original | | 23  | | 95.23  | | 53.87  |
|                                        | | clone1   | | 23  | | 65.53  | | 60.88  |
|                                        | | clone2   | | 22  | | 87.78  | | 58.73  |
|                                        | | clone3   | | 23  | | 75.68  | | 60.34  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[8]         | | original | | 22  | | 96.63  | | 53.33  |
|                                        | | clone1   | | 23  | | 101.82 | | 56.56  |
|                                        | | clone2   | | 23  | | 64.83  | | 60.34  |
|                                        | | clone3   | | 23  | | 73.31  | | 61.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[9]         | | original | | 18  | | 97.82  | | 53.59  |
|                                        | | clone1   | | 23  | | 63.91  | | 59.53  |
|                                        | | clone2   | | 23  | | 105.33 | | 56.02  |
|                                        | | clone3   | | 23  | | 78.97  | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[0]  | | original | | 22  | | 173.47 | | 33.88  |
|                                        | | clone1   | | 21  | | 181.09 | | 85.72  |
|                                        | | clone2   | | 21  | | 174.82 | | 62.51  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[1]  | | original | | 22  | | 174.34 | | 35.77  |
|                                        | | clone1   | | 21  | | 181.57 | | 86.81  |
|                                        | | clone2   | | 21  | | 176.12 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[2]  | | original | | 23  | | 171.15 | | 35.77  |
|                                        | | clone1   | | 23  | | 180.71 | | 88.16  |
|                                        | | clone2   | | 23  | | 175.63 | | 63.31  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[3]  | | original | | 22  | | 172.07 | | 33.62  |
|                                        | | clone1   | | 21  | | 181.57 | | 87.08  |
|                                        | | clone2   | | 21  | | 175.37 | | 62.77  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[4]  | | original | | 22  | | 166.67 | | 35.77  |
|                                        | | clone1   | | 21  | | 178.88 | | 87.61  |
|                                        | | clone2   | | 21  | | 175.96 | | 63.85  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[5]  | | original | | 22  | | 171.96 | | 37.40  |
|                                        | | clone1   | | 21  | | 180.55 | | 87.61  |
|                                        | | clone2   | | 21  | | 178.12 | | 63.85  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[6]  | | original | | 22  | | 169.59 | | 37.12  |
|                                        | | clone1   | | 21  | | 178.93 | | 86.27  |
|                                        | | clone2   | | 21  | | 176.18 | | 64.12  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[7]  | | original | | 22  | | 174.72 | | 35.23  |
|                                        | | clone1   | | 21  | | 180.06 | | 87.34  |
|                                        | | clone2   | | 21  | | 176.66 | | 64.39  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[8]  | | original | | 22  | | 167.10 | | 34.70  |
|                                        | | clone1   | | 21  | | 180.22 | | 86.81  |
|                                        | | clone2   | | 21  | | 176.93 | | 63.59  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[9]  | | original | | 22  | | 171.85 | | 38.20  |
|                                        | | clone1   | | 18  | | 178.82 | | 90.31  |
|                                        | | clone2   | | 15  | | 171.59 | | 62.51  |
|                                        | | clone3   | | 20  | | 182.49 | | 71.14  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[0] | | original | | 22  | | 174.12 | | 34.97  |
|                                        | | clone1   | | 21  | | 180.55 | | 85.45  |
|                                        | | clone2   | | 21  | | 174.77 | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[1] | | original | | 22  | | 174.12 | | 36.05  |
|                                        | | clone1   | | 21  | | 181.20 | | 86.27  |
|                                        | | clone2   | | 21  | | 174.88 | | 61.97  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[2] | | original | | 22  | | 172.45 | | 35.51  |
|                                        | | clone1   | | 19  | | 180.22 | | 85.19  |
|                                        | | clone2   | | 19  | | 174.77 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[3] | | original | | 22  | | 173.37 | | 35.23  |
|                                        | | clone1   | | 21  | | 180.28 | | 86.00  |
|                                        | | clone2   | | 21  | | 176.77 | | 62.51  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[4] | | original | | 22  | | 165.91 | | 36.85  |
|                                        | | clone1   | | 21  | | 181.31 | | 86.53  |
|                                        | | clone2   | | 21  | | 176.12 | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[5] | | original | | 22  | | 172.77 | | 36.85  |
|                                        | | clone1   | | 21  | | 181.41 | | 87.34  |
|                                        | | clone2   | | 21  | | 177.04 | | 65.20  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[6] | | original | | 22  | | 168.24 | | 37.12  |
|                                        | | clone1   | | 20  | | 179.96 | | 86.53  |
|                                        | | clone2   | | 22  | | 174.93 | | 64.94  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[7] | | original | | 22  | | 169.75 | | 34.70  |
|                                        | | clone1   | | 21  | | 179.74 | | 85.72  |
|                                        | | clone2   | | 21  | | 176.39 | | 62.23  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[8] | | original | | 22  | | 171.69 | | 37.12  |
|                                        | | clone1   | | 21  | | 179.09 | | 85.45  |
|                                        | | clone2   | | 21  | | 176.66 | | 64.67  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[9] | | original | | 23  | | 170.99 | | 36.05  |
|                                        | | clone1   | | 21  | | 180.12 | | 87.08  |
|                                        | | clone2   | | 21  | | 177.53 | | 64.12  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.select_q        | | original | | 23  | | 168.07 | | 37.94  |
|                                        | | clone1   | | 23  | | 178.06 | | 96.53  |
|                                        | | clone2   | | 23  | | 162.35 | | 62.23  |
|                                        | | clone3   | | 23  | | 181.25 | | 70.06  |
|                                        | | clone4   | | 23  | | 176.01 | | 83.83  |
|                                        | | clone5   | | 23  | | 165.21 | | 51.16  |
|                                        | | clone6   | | 23  | | 167.43 | | 92.75  |
|                                        | | clone7   | | 23  | | 168.83 | | 67.91  |
|                                        | | clone8   | | 23  | | 163.27 | | 47.12  |
|                                        | | clone9   | | 23  | | 163.27 | | 59.53  |
|                                        | | clone10  | | 23  | | 179.20 | | 67.64  |
|                                        | | clone11  | | 23  | | 171.04 | | 94.64  |
|                                        | | clone12  | | 23  | | 173.69 | | 95.98  |
|                                        | | clone13  | | 23  | | 168.78 | | 41.45  |
|                                        | | clone14  | | 23  | | 177.53 | | 84.64  |
|                                        | | clone15  | | 23  | | 166.51 | | 50.90  |
|                                        | | clone16  | | 23  | | 176.66 | | 69.25  |
|                                        | | clone17  | | 23  | | 175.58 | | 78.70  |
|                                        | | clone18  | | 23  | | 166.89 | | 73.03  |
|                                        | | clone19  | | 22  | | 168.24 | | 78.44  |
|                                        | | clone20  | | 23  | | 163.65 | | 63.85  |
|                                        | | clone21  | | 23  | | 176.66 | | 66.56  |
|                                        | | clone22  | | 23  | | 173.15 | | 82.75  |
|                                        | | clone23  | | 23  | | 165.48 | | 43.34  |
|                                        | | clone24  | | 23  | | 173.64 | | 66.83  |
|                                        | | clone25  | | 23  | | 164.35 | | 65.47  |
|                                        | | clone26  | | 21  | | 178.12 | | 81.14  |
|                                        | | clone27  | | 23  | | 172.34 | | 71.14  |
|                                        | | clone28  | | 23  | | 164.40 | | 49.01  |
|                                        | | clone29  | | 23  | | 173.96 | | 93.02  |
|                                        | | clone30  | | 23  | | 167.97 | | 66.02  |
|                                        | | clone31  | | 23  | | 176.28 | | 94.64  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[0]         | | original | | 22  | | 161.38 | | 46.84  |
|                                        | | clone1   | | 21  | | 174.82 | | 80.59  |
|                                        | | clone2   | | 21  | | 182.17 | | 50.90  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[1]         | | original | | 20  | | 159.60 | | 51.98  |
|                                        | | clone1   | | 21  | | 176.66 | | 80.59  |
|                                        | | clone2   | | 23  | | 180.33 | | 51.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[2]         | | original | | 21  | | 169.37 | | 52.24  |
|                                        | | clone1   | | 19  | | 174.93 | | 80.06  |
|                                        | | clone2   | | 19  | | 180.98 | | 52.24  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[3]         | | original | | 21  | | 161.22 | | 50.90  |
|                                        | | clone1   | | 21  | | 176.66 | | 81.14  |
|                                        | | clone2   | | 22  | | 181.25 | | 50.62  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[4]         | | original | | 20  | | 166.94 | | 52.78  |
|                                        | | clone1   | | 21  | | 176.82 | | 80.86  |
|                                        | | clone2   | | 23  | | 182.60 | | 50.62  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[5]         | | original | | 20  | | 161.49 | | 44.15  |
|                                        | | clone1   | | 21  | | 178.12 | | 81.67  |
|                                        | | clone2   | | 23  | | 181.41 | | 50.09  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[6]         | | original | | 20  | | 168.83 | | 52.78  |
|                                        | | clone1   | | 21  | | 175.31 | | 81.94  |
|                                        | | clone2   | | 23  | | 180.82 | | 50.90  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[7]         | | original | | 20  | | 162.73 | | 49.81  |
|                                        | | clone1   | | 21  | | 176.99 | | 81.41  |
|                                        | | clone2   | | 23  | | 182.12 | | 49.81  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[8]         | | original | | 20  | | 167.91 | | 51.70  |
|                                        | | clone1   | | 21  | | 177.96 | | 81.94  |
|                                        | | clone2   | | 23  | | 181.90 | | 50.35  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[9]         | | original | | 21  | | 168.78 | | 53.33  |
|                                        | | clone1   | | 21  | | 177.25 | | 82.48  |
|                                        | | clone2   | | 23  | | 181.03 | | 51.44  |
+----------------------------------------+------------+-------+----------+----------+

57 registers with 191 clones, at most 23 loads on a copy (limit 24): PASS. Source: final database.

5 Release 1.2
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

6 Release 1.3
=============

Release 1.3 is the base for the block's next tape-out, built anew from its
sources. The read restart of release 1.2 is now part of the RTL, the testbench
and the interface document, and 62 clusters of spare cells are placed so that
the next functional fix can be made in the metal layers alone (specification,
section 7.5). Every placed standard cell lies within 17.60 um of a cluster
centre, and the spare cells take 1.68% of the cell area. The placement, the
clock tree and the routing are new, so the figures of sections 1 to 4 are
release 1.3's.

For the chip, the abstract is byte-equal to release 1.1's and equal pin for
pin to release 1.2's (``checks/lef_compare.py``). The timing models and mode
constraints were written again, and the scan chains are longer by the spare
flip-flops, so test patterns must be generated again. Section 12 of the
integration notes gives the details. One ``make signoff`` of 8d9b5ad gave
SIGNOFF PASS with 30 checks and all eight own checks passing.

7 Release 1.4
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

8 Release 1.5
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

The abstract is byte-equal to release 1.4's (187 pins, the same shapes and
obstructions), and the views check compares it pin for pin with
``handoff/release_1.4/sabang_rsd.lef``. The timing models now give VDD and VSS
as pg_pin groups with the corner's voltage map (0.63 V at SS, 0.77 V at FF)
and the die area, 28,576.8 um2, as the cell's area. Until release 1.4 the
writer listed the supplies as signal inputs and summed the cell areas in an
order that moved the figure by 1.07 um2 between releases 1.3 and 1.4.
One ``make signoff`` of 1559fc0 in a clean clone gave SIGNOFF PASS (30
checks), and the views, the own checks and the release run are as section 2
gives.
