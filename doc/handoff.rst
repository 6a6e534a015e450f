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

Release 1.3 is signed off. Its database was built from an empty build folder
in a clean clone through a full detailed route and the ECO stage, and one
``make signoff`` of 8d9b5ad ended in SIGNOFF PASS with 30 checks passed and
every own check passing, and the release run of the same commit passed with
9 of 9 planted faults caught and the record matched (``runs/release13.rst``).
``signoff/pending`` is empty. Release 1.1 (73a3170) and release 1.2 (65370a6) were signed off before
it. Release 1.0 was an earlier build that missed the stage-slack spread
(``runs/clean_release.rst``).

The table gives the targets of the specification with the figures of the
recorded sign-off run.

=========================  ===========================  ==================================
Target                     Required                     Sign-off run
=========================  ===========================  ==================================
Function                   bit-exact against the model  12 of 12 bench runs pass
Decode interval            at most 3,600 cycles         2,102 cycles
Setup at SS                0 ps or more                 +43.5 ps
Hold at SS and FF          0 ps or more                 +13.1 ps at SS, +0.1 ps at FF
Routing, DRC, LVS          clean                        pass
Netlist against RTL        every register matched       pass
Static drop                at most 2.5% per rail        VDD 1.78%, VSS 2.28%
Power at SS (workload)     figure only                  32.12 mW
SLVT share                 at most 28% of cells         12.79%
Stage-slack spread         at most 140.6 ps             103.9 ps
Clone loads                at most 24 on any copy       23
Scan shift                 every chain                  eight chains pass
Spare cells                every cell within 20 um,     17.60 um, 1.68%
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
extracted final database of the signed-off build, and how far it lies above the
least of them. It was written by ``checks/handoff_tables.py`` (``make
views-check``).

==========  =====  =========  ================  ================  ===============
Unit        Stage  Endpoints  Worst slack (ps)  Above least (ps)  Within 140.6 ps
==========  =====  =========  ================  ================  ===============
Re-encoder  _s1           80             252.0              74.6  yes
Re-encoder  _s2           10             177.4               0.0  yes
Recovery    _s1           57             281.3             103.9  yes
Recovery    _s2           71             225.6              48.2  yes
Recovery    _s3           17             280.7             103.3  yes
Recovery    _s4           11             229.8              52.4  yes
EVU 0       _s1           76             192.5              15.1  yes
EVU 0       _s2           42             227.1              49.7  yes
EVU 1       _s1           76             255.8              78.4  yes
EVU 1       _s2           42             255.7              78.3  yes
==========  =====  =========  ================  ================  ===============

Spread 103.9 ps against 140.6 ps (15% of 937.5 ps): PASS. Source: final database.

The spread runs from re-encoder stage 2 to recovery stage 1 (release 1.1:
77.7 ps, from EVU 0 stage 1 to recovery stage 1). Recovery stages 2 and 4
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
final database of the signed-off build (counted through buffers and inverters) and
the centre of each copy in die coordinates. It was written by
``checks/handoff_tables.py`` from that database and the flow's clone report.

+----------------------------------------+------------+-------+----------+----------+
| Register                               | Copy       | Loads | x (um)   | y (um)   |
+========================================+============+=======+==========+==========+
| | codeword_buffers.cb_last_q[0]        | | original | | 23  | | 112.13 | | 101.92 |
|                                        | | clone1   | | 23  | | 63.42  | | 103.28 |
|                                        | | clone2   | | 23  | | 81.84  | | 103.28 |
|                                        | | clone3   | | 22  | | 95.01  | | 104.62 |
|                                        | | clone4   | | 23  | | 68.07  | | 104.89 |
|                                        | | clone5   | | 23  | | 89.18  | | 103.00 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[1]        | | original | | 23  | | 110.51 | | 102.19 |
|                                        | | clone1   | | 23  | | 55.38  | | 104.08 |
|                                        | | clone2   | | 23  | | 82.48  | | 103.00 |
|                                        | | clone3   | | 11  | | 113.16 | | 114.61 |
|                                        | | clone4   | | 23  | | 67.96  | | 105.17 |
|                                        | | clone5   | | 23  | | 97.50  | | 103.55 |
|                                        | | clone6   | | 23  | | 75.84  | | 104.08 |
|                                        | | clone7   | | 23  | | 114.51 | | 122.17 |
|                                        | | clone8   | | 23  | | 80.43  | | 103.81 |
|                                        | | clone9   | | 23  | | 60.51  | | 103.28 |
|                                        | | clone10  | | 23  | | 86.86  | | 103.55 |
|                                        | | clone11  | | 23  | | 103.44 | | 104.08 |
|                                        | | clone12  | | 23  | | 70.33  | | 102.19 |
|                                        | | clone13  | | 23  | | 92.42  | | 103.00 |
|                                        | | clone14  | | 23  | | 86.32  | | 101.11 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[2]        | | original | | 17  | | 112.02 | | 103.55 |
|                                        | | clone1   | | 21  | | 88.26  | | 102.73 |
|                                        | | clone2   | | 16  | | 113.86 | | 118.39 |
|                                        | | clone3   | | 20  | | 97.71  | | 104.08 |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[0]  | | original | | 17  | | 111.05 | | 42.52  |
|                                        | | clone1   | | 23  | | 79.14  | | 49.01  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[1]  | | original | | 23  | | 110.40 | | 43.06  |
|                                        | | clone1   | | 14  | | 69.09  | | 49.27  |
|                                        | | clone2   | | 14  | | 85.29  | | 50.09  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[2]  | | original | | 21  | | 117.64 | | 39.83  |
|                                        | | clone1   | | 23  | | 80.65  | | 50.09  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[3]  | | original | | 17  | | 110.35 | | 40.63  |
|                                        | | clone1   | | 14  | | 66.88  | | 48.73  |
|                                        | | clone2   | | 17  | | 87.51  | | 49.27  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[4]  | | original | | 14  | | 118.56 | | 40.09  |
|                                        | | clone1   | | 12  | | 67.20  | | 48.47  |
|                                        | | clone2   | | 23  | | 86.86  | | 49.01  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[5]  | | original | | 17  | | 114.51 | | 41.45  |
|                                        | | clone1   | | 20  | | 76.49  | | 48.47  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[6]  | | original | | 19  | | 113.05 | | 40.37  |
|                                        | | clone1   | | 23  | | 78.44  | | 48.73  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[7]  | | original | | 20  | | 119.85 | | 41.45  |
|                                        | | clone1   | | 23  | | 79.19  | | 48.20  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[8]  | | original | | 15  | | 112.13 | | 42.26  |
|                                        | | clone1   | | 22  | | 70.71  | | 47.92  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[9]  | | original | | 22  | | 117.58 | | 41.98  |
|                                        | | clone1   | | 22  | | 76.81  | | 48.73  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_other_q[2] | | original | | 16  | | 116.02 | | 40.63  |
|                                        | | clone1   | | 10  | | 70.33  | | 54.95  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.select_q        | | original | | 23  | | 119.80 | | 41.72  |
|                                        | | clone1   | | 23  | | 120.34 | | 50.09  |
|                                        | | clone2   | | 14  | | 61.21  | | 63.31  |
|                                        | | clone3   | | 23  | | 87.67  | | 54.41  |
|                                        | | clone4   | | 23  | | 108.67 | | 60.34  |
|                                        | | clone5   | | 23  | | 77.73  | | 66.28  |
|                                        | | clone6   | | 23  | | 69.90  | | 53.05  |
|                                        | | clone7   | | 23  | | 105.54 | | 50.62  |
|                                        | | clone8   | | 23  | | 93.61  | | 66.28  |
|                                        | | clone9   | | 23  | | 120.72 | | 53.33  |
|                                        | | clone10  | | 23  | | 57.54  | | 50.09  |
|                                        | | clone11  | | 23  | | 64.61  | | 56.84  |
|                                        | | clone12  | | 23  | | 65.26  | | 66.83  |
|                                        | | clone13  | | 23  | | 74.06  | | 60.62  |
|                                        | | clone14  | | 23  | | 123.20 | | 48.47  |
|                                        | | clone15  | | 23  | | 112.40 | | 54.95  |
|                                        | | clone16  | | 23  | | 86.21  | | 61.70  |
|                                        | | clone17  | | 23  | | 109.05 | | 44.41  |
|                                        | | clone18  | | 23  | | 54.62  | | 59.53  |
|                                        | | clone19  | | 23  | | 93.23  | | 59.53  |
|                                        | | clone20  | | 23  | | 90.05  | | 60.08  |
|                                        | | clone21  | | 23  | | 90.37  | | 67.09  |
|                                        | | clone22  | | 23  | | 82.32  | | 57.38  |
|                                        | | clone23  | | 23  | | 88.37  | | 57.10  |
|                                        | | clone24  | | 23  | | 117.86 | | 50.09  |
|                                        | | clone25  | | 23  | | 74.22  | | 66.56  |
|                                        | | clone26  | | 23  | | 68.88  | | 58.45  |
|                                        | | clone27  | | 23  | | 83.56  | | 66.02  |
|                                        | | clone28  | | 23  | | 59.43  | | 51.16  |
|                                        | | clone29  | | 21  | | 112.13 | | 49.81  |
|                                        | | clone30  | | 23  | | 71.36  | | 56.30  |
|                                        | | clone31  | | 23  | | 121.69 | | 46.03  |
|                                        | | clone32  | | 23  | | 56.02  | | 59.27  |
|                                        | | clone33  | | 23  | | 107.00 | | 48.73  |
|                                        | | clone34  | | 20  | | 74.17  | | 55.22  |
|                                        | | clone35  | | 23  | | 105.92 | | 43.88  |
|                                        | | clone36  | | 23  | | 82.59  | | 54.67  |
|                                        | | clone37  | | 23  | | 82.54  | | 59.80  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[0]         | | original | | 23  | | 97.44  | | 50.62  |
|                                        | | clone1   | | 17  | | 92.69  | | 61.97  |
|                                        | | clone2   | | 23  | | 63.42  | | 61.42  |
|                                        | | clone3   | | 18  | | 74.11  | | 63.59  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[1]         | | original | | 21  | | 98.09  | | 52.52  |
|                                        | | clone1   | | 23  | | 63.10  | | 61.16  |
|                                        | | clone2   | | 23  | | 74.22  | | 62.23  |
|                                        | | clone3   | | 23  | | 104.08 | | 57.38  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[2]         | | original | | 23  | | 98.63  | | 53.33  |
|                                        | | clone1   | | 23  | | 64.50  | | 61.70  |
|                                        | | clone2   | | 19  | | 75.95  | | 62.51  |
|                                        | | clone3   | | 21  | | 95.28  | | 60.88  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[3]         | | original | | 23  | | 97.88  | | 52.78  |
|                                        | | clone1   | | 23  | | 61.10  | | 61.42  |
|                                        | | clone2   | | 23  | | 73.31  | | 62.51  |
|                                        | | clone3   | | 22  | | 93.07  | | 61.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[4]         | | original | | 23  | | 100.09 | | 51.44  |
|                                        | | clone1   | | 13  | | 83.62  | | 62.77  |
|                                        | | clone2   | | 23  | | 60.83  | | 60.88  |
|                                        | | clone3   | | 18  | | 71.20  | | 62.77  |
|                                        | | clone4   | | 22  | | 97.28  | | 60.34  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[5]         | | original | | 23  | | 99.87  | | 52.52  |
|                                        | | clone1   | | 23  | | 61.05  | | 61.97  |
|                                        | | clone2   | | 23  | | 74.98  | | 62.77  |
|                                        | | clone3   | | 22  | | 93.34  | | 60.34  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[6]         | | original | | 23  | | 103.55 | | 51.44  |
|                                        | | clone1   | | 20  | | 59.70  | | 62.77  |
|                                        | | clone2   | | 15  | | 85.19  | | 61.97  |
|                                        | | clone3   | | 23  | | 96.42  | | 61.70  |
|                                        | | clone4   | | 20  | | 70.12  | | 61.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[7]         | | original | | 23  | | 101.98 | | 51.98  |
|                                        | | clone1   | | 20  | | 59.64  | | 62.51  |
|                                        | | clone2   | | 17  | | 83.67  | | 61.70  |
|                                        | | clone3   | | 23  | | 96.85  | | 61.16  |
|                                        | | clone4   | | 16  | | 70.06  | | 61.42  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[8]         | | original | | 23  | | 99.44  | | 53.05  |
|                                        | | clone1   | | 18  | | 58.19  | | 62.51  |
|                                        | | clone2   | | 15  | | 82.38  | | 61.97  |
|                                        | | clone3   | | 23  | | 96.90  | | 61.42  |
|                                        | | clone4   | | 17  | | 68.77  | | 61.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[9]         | | original | | 23  | | 98.74  | | 51.44  |
|                                        | | clone1   | | 23  | | 96.42  | | 60.62  |
|                                        | | clone2   | | 20  | | 57.81  | | 62.77  |
|                                        | | clone3   | | 18  | | 82.86  | | 60.62  |
|                                        | | clone4   | | 17  | | 69.20  | | 60.88  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[0]  | | original | | 22  | | 169.37 | | 34.70  |
|                                        | | clone1   | | 21  | | 176.01 | | 90.05  |
|                                        | | clone2   | | 21  | | 179.90 | | 68.17  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[1]  | | original | | 22  | | 173.47 | | 37.94  |
|                                        | | clone1   | | 21  | | 176.66 | | 91.94  |
|                                        | | clone2   | | 21  | | 178.93 | | 68.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[2]  | | original | | 23  | | 171.59 | | 40.63  |
|                                        | | clone1   | | 19  | | 175.53 | | 91.67  |
|                                        | | clone2   | | 19  | | 180.06 | | 66.83  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[3]  | | original | | 22  | | 174.77 | | 37.12  |
|                                        | | clone1   | | 21  | | 176.66 | | 93.02  |
|                                        | | clone2   | | 21  | | 179.69 | | 67.36  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[4]  | | original | | 22  | | 170.94 | | 36.59  |
|                                        | | clone1   | | 21  | | 177.42 | | 93.28  |
|                                        | | clone2   | | 21  | | 179.96 | | 67.91  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[5]  | | original | | 22  | | 174.18 | | 36.05  |
|                                        | | clone1   | | 21  | | 177.15 | | 93.83  |
|                                        | | clone2   | | 21  | | 180.60 | | 68.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[6]  | | original | | 22  | | 173.85 | | 39.28  |
|                                        | | clone1   | | 21  | | 176.66 | | 92.20  |
|                                        | | clone2   | | 21  | | 180.87 | | 68.72  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[7]  | | original | | 22  | | 175.15 | | 35.77  |
|                                        | | clone1   | | 21  | | 178.12 | | 91.94  |
|                                        | | clone2   | | 21  | | 181.25 | | 67.36  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[8]  | | original | | 23  | | 172.29 | | 37.40  |
|                                        | | clone1   | | 21  | | 178.12 | | 93.02  |
|                                        | | clone2   | | 21  | | 180.22 | | 66.56  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[9]  | | original | | 23  | | 172.02 | | 39.83  |
|                                        | | clone1   | | 22  | | 178.12 | | 90.31  |
|                                        | | clone2   | | 23  | | 180.12 | | 65.47  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[0] | | original | | 22  | | 170.94 | | 41.72  |
|                                        | | clone1   | | 21  | | 176.34 | | 90.86  |
|                                        | | clone2   | | 21  | | 178.66 | | 67.64  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[1] | | original | | 22  | | 173.91 | | 39.02  |
|                                        | | clone1   | | 21  | | 175.47 | | 90.58  |
|                                        | | clone2   | | 21  | | 178.34 | | 67.36  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[2] | | original | | 23  | | 172.07 | | 40.37  |
|                                        | | clone1   | | 23  | | 176.44 | | 91.12  |
|                                        | | clone2   | | 22  | | 178.60 | | 67.91  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[3] | | original | | 22  | | 173.75 | | 36.85  |
|                                        | | clone1   | | 21  | | 178.01 | | 92.20  |
|                                        | | clone2   | | 21  | | 181.31 | | 67.91  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[4] | | original | | 22  | | 175.09 | | 36.31  |
|                                        | | clone1   | | 21  | | 176.77 | | 92.75  |
|                                        | | clone2   | | 21  | | 178.12 | | 68.72  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[5] | | original | | 22  | | 173.80 | | 36.59  |
|                                        | | clone1   | | 21  | | 178.12 | | 92.47  |
|                                        | | clone2   | | 21  | | 181.25 | | 68.17  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[6] | | original | | 22  | | 175.42 | | 40.09  |
|                                        | | clone1   | | 21  | | 177.53 | | 91.67  |
|                                        | | clone2   | | 21  | | 178.39 | | 68.98  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[7] | | original | | 22  | | 176.44 | | 36.31  |
|                                        | | clone1   | | 21  | | 177.85 | | 91.12  |
|                                        | | clone2   | | 21  | | 180.01 | | 67.64  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[8] | | original | | 22  | | 172.50 | | 38.48  |
|                                        | | clone1   | | 21  | | 178.34 | | 92.75  |
|                                        | | clone2   | | 21  | | 179.41 | | 67.09  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[9] | | original | | 23  | | 175.26 | | 39.02  |
|                                        | | clone1   | | 13  | | 177.31 | | 94.36  |
|                                        | | clone2   | | 21  | | 179.90 | | 64.94  |
|                                        | | clone3   | | 17  | | 178.12 | | 84.64  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.select_q        | | original | | 23  | | 168.51 | | 38.20  |
|                                        | | clone1   | | 23  | | 182.44 | | 98.95  |
|                                        | | clone2   | | 23  | | 166.46 | | 72.77  |
|                                        | | clone3   | | 23  | | 177.31 | | 65.20  |
|                                        | | clone4   | | 23  | | 169.53 | | 93.28  |
|                                        | | clone5   | | 23  | | 181.14 | | 79.78  |
|                                        | | clone6   | | 23  | | 167.21 | | 46.58  |
|                                        | | clone7   | | 23  | | 177.63 | | 74.92  |
|                                        | | clone8   | | 23  | | 172.77 | | 98.14  |
|                                        | | clone9   | | 23  | | 170.61 | | 64.94  |
|                                        | | clone10  | | 23  | | 166.29 | | 84.11  |
|                                        | | clone11  | | 23  | | 166.72 | | 43.88  |
|                                        | | clone12  | | 23  | | 167.00 | | 89.50  |
|                                        | | clone13  | | 23  | | 180.22 | | 94.91  |
|                                        | | clone14  | | 23  | | 173.53 | | 95.44  |
|                                        | | clone15  | | 23  | | 167.97 | | 50.09  |
|                                        | | clone16  | | 23  | | 167.16 | | 61.42  |
|                                        | | clone17  | | 23  | | 175.20 | | 66.83  |
|                                        | | clone18  | | 23  | | 167.21 | | 39.83  |
|                                        | | clone19  | | 23  | | 178.93 | | 76.00  |
|                                        | | clone20  | | 23  | | 172.66 | | 64.12  |
|                                        | | clone21  | | 20  | | 170.13 | | 79.25  |
|                                        | | clone22  | | 23  | | 170.83 | | 97.06  |
|                                        | | clone23  | | 23  | | 179.04 | | 98.42  |
|                                        | | clone24  | | 23  | | 167.10 | | 86.27  |
|                                        | | clone25  | | 23  | | 180.71 | | 76.55  |
|                                        | | clone26  | | 23  | | 174.88 | | 77.36  |
|                                        | | clone27  | | 23  | | 167.64 | | 67.36  |
|                                        | | clone28  | | 23  | | 181.14 | | 96.53  |
|                                        | | clone29  | | 23  | | 169.21 | | 54.41  |
|                                        | | clone30  | | 23  | | 165.91 | | 54.67  |
|                                        | | clone31  | | 23  | | 166.94 | | 60.34  |
|                                        | | clone32  | | 23  | | 175.80 | | 97.06  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[0]         | | original | | 23  | | 169.26 | | 43.60  |
|                                        | | clone1   | | 18  | | 170.78 | | 63.59  |
|                                        | | clone2   | | 23  | | 174.07 | | 80.86  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[1]         | | original | | 23  | | 170.02 | | 48.47  |
|                                        | | clone1   | | 18  | | 181.03 | | 65.20  |
|                                        | | clone2   | | 23  | | 171.85 | | 78.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[2]         | | original | | 15  | | 171.85 | | 42.80  |
|                                        | | clone1   | | 23  | | 173.26 | | 78.70  |
|                                        | | clone2   | | 21  | | 180.50 | | 58.45  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[3]         | | original | | 23  | | 166.40 | | 46.84  |
|                                        | | clone1   | | 18  | | 172.07 | | 61.97  |
|                                        | | clone2   | | 23  | | 174.99 | | 81.14  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[4]         | | original | | 23  | | 171.48 | | 47.38  |
|                                        | | clone1   | | 18  | | 178.12 | | 64.94  |
|                                        | | clone2   | | 23  | | 172.99 | | 78.17  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[5]         | | original | | 23  | | 169.75 | | 47.38  |
|                                        | | clone1   | | 18  | | 179.36 | | 69.25  |
|                                        | | clone2   | | 23  | | 171.64 | | 73.03  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[6]         | | original | | 23  | | 171.75 | | 48.47  |
|                                        | | clone1   | | 21  | | 175.63 | | 83.56  |
|                                        | | clone2   | | 20  | | 175.74 | | 64.94  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[7]         | | original | | 23  | | 169.97 | | 44.15  |
|                                        | | clone1   | | 22  | | 175.85 | | 83.03  |
|                                        | | clone2   | | 19  | | 173.75 | | 63.85  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[8]         | | original | | 23  | | 172.56 | | 47.92  |
|                                        | | clone1   | | 21  | | 174.99 | | 83.30  |
|                                        | | clone2   | | 20  | | 174.77 | | 63.59  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[9]         | | original | | 23  | | 170.72 | | 48.73  |
|                                        | | clone1   | | 21  | | 175.63 | | 65.20  |
|                                        | | clone2   | | 21  | | 176.01 | | 84.11  |
+----------------------------------------+------------+-------+----------+----------+

56 registers with 201 clones, at most 23 loads on a copy (limit 24): PASS. Source: final database.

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
@SIGNOFF15@
