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

The release build has 72,178 cells after synthesis and 76,275 placed cells
with 11,238.2 um2 of cell area, 180 register clones of 53 registers, and
scan chains of 1,741 flip-flops (chain 3 has 1,740) and 49 (chain 7). These
figures come from the release run (``runs/clean_release.rst``).

2 Sign-off status
=================

The block is not signed off. Release 1.0 was built from an empty build
folder through a full detailed route and the ECO stage, and its final
database was signed off by the whole sign-off run and the project's own
checks (``runs/clean_release.rst``). The release run ended in SIGNOFF FAIL
with 30 checks passed, and its only failure is the stage-slow item of the
faults check. The one miss of the design is the stage-slack spread, and the
stage-slow fault cannot be judged while the spread fails. Both stand in
``signoff/pending`` with their figures.

The table gives the targets of the specification with the figures of the
release run.

=========================  ===========================  ==================================
Target                     Required                     Release run
=========================  ===========================  ==================================
Function                   bit-exact against the model  12 of 12 bench runs pass
Decode interval            at most 3,600 cycles         2,102 cycles
Setup at SS                0 ps or more                 +23.6 ps
Hold at SS and FF          0 ps or more                 +13.2 ps at SS, +1.6 ps at FF
Routing, DRC, LVS          clean                        pass
Netlist against RTL        every register matched       pass
Static drop                at most 2.5% per rail        VDD 1.77%, VSS 2.28%
Power at SS (workload)     figure only                  31.65 mW
SLVT share                 at most 28% of cells         10.76%
Stage-slack spread         at most 140.6 ps             172.2 ps
Clone loads                at most 24 on any copy       23
Scan shift                 every chain                  eight chains pass
Views check                pass                         pass
=========================  ===========================  ==================================

3 Stage-slack spread
====================

The pipeline stages of the re-encoder, recovery and EVU datapaths carry the
register suffix ``_s<n>``, and each group of endpoints with one unit and one
stage is a row. The spread is the difference between the largest and the
smallest worst slack of the groups, and it must stay within 15% of the core
period (140.6 ps). The table gives each group's worst setup slack at SS on the
extracted final database of the release run, and how far it lies above the
least of them. It was written by ``checks/handoff_tables.py`` (``make
views-check``).

==========  =====  =========  ================  ================  ===============
Unit        Stage  Endpoints  Worst slack (ps)  Above least (ps)  Within 140.6 ps
==========  =====  =========  ================  ================  ===============
Re-encoder  _s1           80             257.7             172.1  no
Re-encoder  _s2           10             217.0             131.4  yes
Recovery    _s1           57             239.2             153.6  no
Recovery    _s2           71             111.5              25.9  yes
Recovery    _s3           17             241.8             156.2  no
Recovery    _s4           11              85.6               0.0  yes
EVU 0       _s1           76             160.7              75.1  yes
EVU 0       _s2           42             251.2             165.6  no
EVU 1       _s1           76             208.2             122.6  yes
EVU 1       _s2           42             235.8             150.2  no
==========  =====  =========  ================  ================  ===============

Spread 172.2 ps against 140.6 ps (15% of 937.5 ps): FAIL. Source: final database.

Recovery stages 4 and 2 are the long ones. Both start at
``codeword_buffers.cb_last_q[1]``, which drives about 100 loads through two
buffers and is clocked about 52 ps after the gated capture registers.

4 Register clones
=================

The discrepancy registers of both interpolators and their selection and point
registers are cloned from placed timing so that no copy drives more than 24
loads. Each clone is placed at the centre of its loads, named
``<register>_clone<n>``, and joins the scan chains. The table lists every
cloned register with its original and its clones, the loads of each in the
final database of the release run (counted through buffers and inverters) and
the centre of each copy in die coordinates. It was written by
``checks/handoff_tables.py`` from that database and the flow's clone report.

+----------------------------------------+------------+-------+----------+----------+
| Register                               | Copy       | Loads | x (um)   | y (um)   |
+========================================+============+=======+==========+==========+
| | stage2.interpolator1.disc_keep_q[0]  | | original | | 21  | | 116.02 | | 39.28  |
|                                        | | clone1   | | 23  | | 72.50  | | 45.49  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[1]  | | original | | 19  | | 124.23 | | 39.02  |
|                                        | | clone1   | | 23  | | 80.22  | | 45.49  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[2]  | | original | | 16  | | 117.42 | | 39.83  |
|                                        | | clone1   | | 23  | | 85.19  | | 46.03  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[3]  | | original | | 23  | | 117.75 | | 38.48  |
|                                        | | clone1   | | 20  | | 72.60  | | 44.69  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[4]  | | original | | 17  | | 121.69 | | 38.20  |
|                                        | | clone1   | | 23  | | 75.52  | | 44.69  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[5]  | | original | | 17  | | 119.20 | | 38.74  |
|                                        | | clone1   | | 23  | | 74.17  | | 44.69  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[6]  | | original | | 23  | | 118.72 | | 40.09  |
|                                        | | clone1   | | 23  | | 73.03  | | 44.95  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[7]  | | original | | 22  | | 124.28 | | 40.09  |
|                                        | | clone1   | | 23  | | 72.39  | | 44.15  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[8]  | | original | | 19  | | 121.04 | | 39.83  |
|                                        | | clone1   | | 23  | | 72.12  | | 44.41  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[9]  | | original | | 20  | | 114.18 | | 41.98  |
|                                        | | clone1   | | 12  | | 61.21  | | 43.34  |
|                                        | | clone2   | | 19  | | 89.45  | | 46.03  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_other_q[2] | | original | | 16  | | 116.99 | | 39.55  |
|                                        | | clone1   | | 10  | | 81.73  | | 51.16  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.select_q        | | original | | 23  | | 118.02 | | 44.69  |
|                                        | | clone1   | | 23  | | 57.97  | | 50.09  |
|                                        | | clone2   | | 23  | | 87.67  | | 60.34  |
|                                        | | clone3   | | 23  | | 69.09  | | 60.88  |
|                                        | | clone4   | | 23  | | 106.19 | | 49.27  |
|                                        | | clone5   | | 23  | | 63.10  | | 46.84  |
|                                        | | clone6   | | 23  | | 81.30  | | 55.48  |
|                                        | | clone7   | | 23  | | 89.40  | | 50.62  |
|                                        | | clone8   | | 23  | | 123.58 | | 53.33  |
|                                        | | clone9   | | 23  | | 110.83 | | 41.98  |
|                                        | | clone10  | | 17  | | 103.06 | | 55.76  |
|                                        | | clone11  | | 23  | | 126.17 | | 44.95  |
|                                        | | clone12  | | 23  | | 58.78  | | 55.76  |
|                                        | | clone13  | | 23  | | 92.26  | | 60.34  |
|                                        | | clone14  | | 23  | | 82.92  | | 61.70  |
|                                        | | clone15  | | 23  | | 84.81  | | 55.22  |
|                                        | | clone16  | | 23  | | 91.77  | | 51.98  |
|                                        | | clone17  | | 22  | | 54.73  | | 47.92  |
|                                        | | clone18  | | 19  | | 118.29 | | 50.90  |
|                                        | | clone19  | | 23  | | 110.56 | | 51.16  |
|                                        | | clone20  | | 23  | | 62.99  | | 54.41  |
|                                        | | clone21  | | 23  | | 73.03  | | 60.88  |
|                                        | | clone22  | | 23  | | 122.50 | | 48.73  |
|                                        | | clone23  | | 23  | | 85.13  | | 52.78  |
|                                        | | clone24  | | 23  | | 107.49 | | 58.19  |
|                                        | | clone25  | | 23  | | 60.08  | | 52.78  |
|                                        | | clone26  | | 23  | | 124.88 | | 49.27  |
|                                        | | clone27  | | 23  | | 110.03 | | 56.84  |
|                                        | | clone28  | | 21  | | 63.80  | | 60.34  |
|                                        | | clone29  | | 23  | | 62.56  | | 49.55  |
|                                        | | clone30  | | 23  | | 65.58  | | 61.16  |
|                                        | | clone31  | | 23  | | 124.23 | | 44.41  |
|                                        | | clone32  | | 23  | | 109.16 | | 43.88  |
|                                        | | clone33  | | 23  | | 90.91  | | 54.67  |
|                                        | | clone34  | | 22  | | 54.62  | | 54.95  |
|                                        | | clone35  | | 23  | | 97.55  | | 60.62  |
|                                        | | clone36  | | 23  | | 87.13  | | 52.78  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[0]         | | original | | 23  | | 110.35 | | 46.58  |
|                                        | | clone1   | | 19  | | 59.80  | | 57.38  |
|                                        | | clone2   | | 23  | | 96.42  | | 56.56  |
|                                        | | clone3   | | 23  | | 75.03  | | 57.65  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[1]         | | original | | 18  | | 109.75 | | 45.49  |
|                                        | | clone1   | | 23  | | 100.52 | | 55.22  |
|                                        | | clone2   | | 22  | | 61.16  | | 57.38  |
|                                        | | clone3   | | 12  | | 88.91  | | 58.45  |
|                                        | | clone4   | | 23  | | 74.22  | | 56.84  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[2]         | | original | | 17  | | 107.76 | | 45.77  |
|                                        | | clone1   | | 14  | | 89.34  | | 57.65  |
|                                        | | clone2   | | 22  | | 60.18  | | 57.10  |
|                                        | | clone3   | | 23  | | 72.82  | | 56.30  |
|                                        | | clone4   | | 18  | | 101.06 | | 54.13  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[3]         | | original | | 23  | | 99.06  | | 46.30  |
|                                        | | clone1   | | 18  | | 57.38  | | 57.10  |
|                                        | | clone2   | | 19  | | 84.81  | | 57.10  |
|                                        | | clone3   | | 17  | | 111.81 | | 51.70  |
|                                        | | clone4   | | 23  | | 70.33  | | 56.30  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[4]         | | original | | 22  | | 109.54 | | 46.84  |
|                                        | | clone1   | | 17  | | 55.97  | | 57.65  |
|                                        | | clone2   | | 20  | | 78.44  | | 57.65  |
|                                        | | clone3   | | 22  | | 66.28  | | 56.02  |
|                                        | | clone4   | | 23  | | 98.85  | | 55.22  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[5]         | | original | | 23  | | 98.47  | | 47.38  |
|                                        | | clone1   | | 19  | | 57.10  | | 57.38  |
|                                        | | clone2   | | 13  | | 87.89  | | 55.76  |
|                                        | | clone3   | | 23  | | 108.73 | | 51.98  |
|                                        | | clone4   | | 21  | | 70.93  | | 56.56  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[6]         | | original | | 23  | | 93.93  | | 46.58  |
|                                        | | clone1   | | 23  | | 104.08 | | 53.59  |
|                                        | | clone2   | | 20  | | 55.70  | | 58.45  |
|                                        | | clone3   | | 13  | | 111.54 | | 50.90  |
|                                        | | clone4   | | 23  | | 69.80  | | 56.02  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[7]         | | original | | 23  | | 98.47  | | 50.90  |
|                                        | | clone1   | | 21  | | 54.62  | | 57.65  |
|                                        | | clone2   | | 19  | | 83.56  | | 57.65  |
|                                        | | clone3   | | 21  | | 68.01  | | 56.84  |
|                                        | | clone4   | | 23  | | 110.62 | | 52.52  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[8]         | | original | | 23  | | 97.66  | | 49.27  |
|                                        | | clone1   | | 19  | | 54.46  | | 57.38  |
|                                        | | clone2   | | 23  | | 84.92  | | 57.65  |
|                                        | | clone3   | | 20  | | 111.97 | | 52.52  |
|                                        | | clone4   | | 17  | | 66.34  | | 56.84  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[9]         | | original | | 23  | | 104.14 | | 46.58  |
|                                        | | clone1   | | 18  | | 54.35  | | 58.45  |
|                                        | | clone2   | | 23  | | 86.53  | | 57.38  |
|                                        | | clone3   | | 22  | | 109.75 | | 53.05  |
|                                        | | clone4   | | 17  | | 68.44  | | 56.02  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[0]  | | original | | 22  | | 171.26 | | 38.74  |
|                                        | | clone1   | | 21  | | 178.34 | | 93.02  |
|                                        | | clone2   | | 21  | | 180.17 | | 69.25  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[1]  | | original | | 22  | | 176.88 | | 37.12  |
|                                        | | clone1   | | 21  | | 176.66 | | 93.56  |
|                                        | | clone2   | | 21  | | 178.98 | | 68.98  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[2]  | | original | | 22  | | 173.15 | | 40.63  |
|                                        | | clone1   | | 23  | | 179.09 | | 94.91  |
|                                        | | clone2   | | 22  | | 181.31 | | 69.80  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[3]  | | original | | 22  | | 176.55 | | 36.59  |
|                                        | | clone1   | | 22  | | 176.66 | | 93.28  |
|                                        | | clone2   | | 20  | | 181.31 | | 68.17  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[4]  | | original | | 22  | | 178.77 | | 37.12  |
|                                        | | clone1   | | 21  | | 178.88 | | 94.36  |
|                                        | | clone2   | | 21  | | 180.82 | | 70.33  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[5]  | | original | | 22  | | 174.61 | | 40.09  |
|                                        | | clone1   | | 21  | | 178.12 | | 95.17  |
|                                        | | clone2   | | 21  | | 179.96 | | 69.80  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[6]  | | original | | 22  | | 174.39 | | 39.28  |
|                                        | | clone1   | | 22  | | 176.66 | | 94.09  |
|                                        | | clone2   | | 20  | | 181.74 | | 69.25  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[7]  | | original | | 22  | | 176.34 | | 39.28  |
|                                        | | clone1   | | 21  | | 178.60 | | 93.83  |
|                                        | | clone2   | | 21  | | 181.20 | | 68.72  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[8]  | | original | | 22  | | 170.34 | | 39.02  |
|                                        | | clone1   | | 21  | | 177.15 | | 94.91  |
|                                        | | clone2   | | 21  | | 179.31 | | 68.72  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[9]  | | original | | 23  | | 176.66 | | 36.85  |
|                                        | | clone1   | | 19  | | 177.25 | | 97.06  |
|                                        | | clone2   | | 20  | | 181.63 | | 66.83  |
|                                        | | clone3   | | 12  | | 180.33 | | 87.08  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[0] | | original | | 22  | | 172.23 | | 37.12  |
|                                        | | clone1   | | 21  | | 177.25 | | 92.75  |
|                                        | | clone2   | | 21  | | 180.82 | | 67.36  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[1] | | original | | 22  | | 176.66 | | 37.40  |
|                                        | | clone1   | | 21  | | 177.15 | | 92.20  |
|                                        | | clone2   | | 21  | | 181.25 | | 68.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[2] | | original | | 23  | | 174.28 | | 40.37  |
|                                        | | clone1   | | 21  | | 178.17 | | 94.09  |
|                                        | | clone2   | | 21  | | 179.90 | | 68.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[3] | | original | | 22  | | 175.53 | | 37.12  |
|                                        | | clone1   | | 22  | | 178.12 | | 92.47  |
|                                        | | clone2   | | 20  | | 180.71 | | 68.98  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[4] | | original | | 22  | | 176.44 | | 38.20  |
|                                        | | clone1   | | 21  | | 178.12 | | 94.64  |
|                                        | | clone2   | | 21  | | 179.47 | | 70.33  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[5] | | original | | 22  | | 177.31 | | 37.66  |
|                                        | | clone1   | | 21  | | 176.93 | | 94.36  |
|                                        | | clone2   | | 21  | | 179.96 | | 70.06  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[6] | | original | | 22  | | 173.21 | | 36.85  |
|                                        | | clone1   | | 21  | | 178.12 | | 93.56  |
|                                        | | clone2   | | 21  | | 181.31 | | 69.53  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[7] | | original | | 22  | | 175.74 | | 38.74  |
|                                        | | clone1   | | 22  | | 176.93 | | 93.83  |
|                                        | | clone2   | | 20  | | 179.90 | | 68.17  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[8] | | original | | 19  | | 172.72 | | 39.02  |
|                                        | | clone1   | | 22  | | 176.66 | | 93.02  |
|                                        | | clone2   | | 23  | | 180.44 | | 67.09  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[9] | | original | | 21  | | 173.37 | | 39.55  |
|                                        | | clone1   | | 21  | | 177.90 | | 95.44  |
|                                        | | clone2   | | 23  | | 180.71 | | 63.85  |
|                                        | | clone3   | | 7   | | 178.01 | | 82.48  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.select_q        | | original | | 23  | | 169.37 | | 40.09  |
|                                        | | clone1   | | 23  | | 175.63 | | 100.84 |
|                                        | | clone2   | | 23  | | 178.82 | | 66.56  |
|                                        | | clone3   | | 21  | | 171.59 | | 80.86  |
|                                        | | clone4   | | 23  | | 167.21 | | 56.84  |
|                                        | | clone5   | | 22  | | 176.44 | | 80.33  |
|                                        | | clone6   | | 23  | | 169.53 | | 65.75  |
|                                        | | clone7   | | 23  | | 168.72 | | 94.64  |
|                                        | | clone8   | | 23  | | 171.15 | | 63.05  |
|                                        | | clone9   | | 23  | | 166.89 | | 49.55  |
|                                        | | clone10  | | 23  | | 169.64 | | 89.23  |
|                                        | | clone11  | | 23  | | 179.15 | | 80.86  |
|                                        | | clone12  | | 23  | | 173.10 | | 94.36  |
|                                        | | clone13  | | 23  | | 170.45 | | 99.50  |
|                                        | | clone14  | | 23  | | 177.09 | | 76.00  |
|                                        | | clone15  | | 23  | | 173.10 | | 66.02  |
|                                        | | clone16  | | 23  | | 168.72 | | 73.58  |
|                                        | | clone17  | | 23  | | 166.35 | | 46.58  |
|                                        | | clone18  | | 23  | | 176.01 | | 66.56  |
|                                        | | clone19  | | 23  | | 168.56 | | 58.99  |
|                                        | | clone20  | | 23  | | 173.26 | | 99.50  |
|                                        | | clone21  | | 20  | | 174.56 | | 77.89  |
|                                        | | clone22  | | 23  | | 170.50 | | 41.72  |
|                                        | | clone23  | | 18  | | 168.94 | | 43.34  |
|                                        | | clone24  | | 23  | | 166.24 | | 88.97  |
|                                        | | clone25  | | 23  | | 165.81 | | 95.72  |
|                                        | | clone26  | | 23  | | 172.34 | | 64.94  |
|                                        | | clone27  | | 23  | | 165.70 | | 84.92  |
|                                        | | clone28  | | 23  | | 166.51 | | 53.05  |
|                                        | | clone29  | | 23  | | 179.36 | | 78.17  |
|                                        | | clone30  | | 23  | | 170.94 | | 92.75  |
|                                        | | clone31  | | 23  | | 171.21 | | 97.06  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[0]         | | original | | 23  | | 170.40 | | 46.58  |
|                                        | | clone1   | | 23  | | 171.59 | | 79.78  |
|                                        | | clone2   | | 18  | | 180.28 | | 66.83  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[1]         | | original | | 23  | | 169.05 | | 44.95  |
|                                        | | clone1   | | 23  | | 173.58 | | 81.94  |
|                                        | | clone2   | | 18  | | 178.34 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[2]         | | original | | 23  | | 167.91 | | 46.03  |
|                                        | | clone1   | | 23  | | 174.88 | | 80.59  |
|                                        | | clone2   | | 15  | | 181.14 | | 64.39  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[3]         | | original | | 22  | | 169.05 | | 46.58  |
|                                        | | clone1   | | 23  | | 175.69 | | 81.41  |
|                                        | | clone2   | | 19  | | 179.09 | | 66.28  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[4]         | | original | | 20  | | 161.22 | | 46.30  |
|                                        | | clone1   | | 21  | | 178.12 | | 63.31  |
|                                        | | clone2   | | 23  | | 175.91 | | 83.30  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[5]         | | original | | 21  | | 165.00 | | 45.77  |
|                                        | | clone1   | | 23  | | 175.80 | | 83.56  |
|                                        | | clone2   | | 20  | | 177.74 | | 63.59  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[6]         | | original | | 23  | | 168.45 | | 46.84  |
|                                        | | clone1   | | 23  | | 179.25 | | 73.58  |
|                                        | | clone2   | | 18  | | 172.12 | | 78.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[7]         | | original | | 22  | | 167.81 | | 47.66  |
|                                        | | clone1   | | 22  | | 176.66 | | 84.92  |
|                                        | | clone2   | | 20  | | 176.23 | | 65.20  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[8]         | | original | | 23  | | 169.53 | | 45.49  |
|                                        | | clone1   | | 21  | | 176.77 | | 84.64  |
|                                        | | clone2   | | 20  | | 174.56 | | 66.02  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[9]         | | original | | 23  | | 163.05 | | 45.49  |
|                                        | | clone1   | | 23  | | 176.12 | | 83.83  |
|                                        | | clone2   | | 21  | | 175.20 | | 62.23  |
+----------------------------------------+------------+-------+----------+----------+

53 registers with 180 clones, at most 23 loads on a copy (limit 24): PASS. Source: final database.
