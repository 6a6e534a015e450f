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

The signed-off build has 72,178 cells after synthesis and 76,006 placed
cells with 11,223.3 um2 of cell area, 202 register clones of 56 registers,
and scan chains of 1,744 flip-flops (chains 0 to 6) and 49 (chain 7). These
figures come from its sign-off run and own checks (``runs/stage_clone.rst``).

2 Sign-off status
=================

The block is signed off. Its database was built from an empty build folder
through a full detailed route and the ECO stage, and the whole sign-off run
ended in SIGNOFF PASS with 30 checks passed. The project's own checks pass on
the same final database, and ``signoff/pending`` is empty. The release run on
this database (release 1.1) also passed, with every planted fault caught and
the record matched. Release 1.0 was an earlier build that missed the
stage-slack spread (``runs/clean_release.rst``).

The table gives the targets of the specification with the figures of the
recorded sign-off run.

=========================  ===========================  ==================================
Target                     Required                     Sign-off run
=========================  ===========================  ==================================
Function                   bit-exact against the model  12 of 12 bench runs pass
Decode interval            at most 3,600 cycles         2,102 cycles
Setup at SS                0 ps or more                 +19.2 ps
Hold at SS and FF          0 ps or more                 +24.8 ps at SS, +5.4 ps at FF
Routing, DRC, LVS          clean                        pass
Netlist against RTL        every register matched       pass
Static drop                at most 2.5% per rail        VDD 1.78%, VSS 2.27%
Power at SS (workload)     figure only                  31.64 mW
SLVT share                 at most 28% of cells         10.79%
Stage-slack spread         at most 140.6 ps             77.7 ps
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
extracted final database of the signed-off build, and how far it lies above the
least of them. It was written by ``checks/handoff_tables.py`` (``make
views-check``).

==========  =====  =========  ================  ================  ===============
Unit        Stage  Endpoints  Worst slack (ps)  Above least (ps)  Within 140.6 ps
==========  =====  =========  ================  ================  ===============
Re-encoder  _s1           80             245.4              61.7  yes
Re-encoder  _s2           10             216.8              33.1  yes
Recovery    _s1           57             261.4              77.7  yes
Recovery    _s2           71             222.2              38.5  yes
Recovery    _s3           17             245.7              62.0  yes
Recovery    _s4           11             190.7               7.0  yes
EVU 0       _s1           76             183.7               0.0  yes
EVU 0       _s2           42             245.5              61.8  yes
EVU 1       _s1           76             214.3              30.6  yes
EVU 1       _s2           42             241.7              58.0  yes
==========  =====  =========  ================  ================  ===============

Spread 77.7 ps against 140.6 ps (15% of 937.5 ps): PASS. Source: final database.

The spread runs from EVU 0 stage 1 to recovery stage 1. Recovery stages 2 and
4 gained 110.7 ps and 105.1 ps against the build of b553d07 once the buffer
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
| | codeword_buffers.cb_last_q[0]        | | original | | 23  | | 113.59 | | 105.97 |
|                                        | | clone1   | | 23  | | 79.30  | | 103.55 |
|                                        | | clone2   | | 23  | | 66.99  | | 104.89 |
|                                        | | clone3   | | 23  | | 84.32  | | 103.00 |
|                                        | | clone4   | | 22  | | 88.48  | | 104.62 |
|                                        | | clone5   | | 23  | | 68.72  | | 101.39 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[1]        | | original | | 22  | | 111.97 | | 103.28 |
|                                        | | clone1   | | 23  | | 106.41 | | 103.28 |
|                                        | | clone2   | | 23  | | 54.03  | | 104.36 |
|                                        | | clone3   | | 23  | | 80.22  | | 103.28 |
|                                        | | clone4   | | 22  | | 113.43 | | 119.47 |
|                                        | | clone5   | | 17  | | 71.31  | | 100.31 |
|                                        | | clone6   | | 23  | | 99.55  | | 103.00 |
|                                        | | clone7   | | 23  | | 68.82  | | 105.44 |
|                                        | | clone8   | | 23  | | 83.40  | | 102.47 |
|                                        | | clone9   | | 21  | | 58.94  | | 102.73 |
|                                        | | clone10  | | 21  | | 94.26  | | 103.28 |
|                                        | | clone11  | | 23  | | 85.45  | | 103.55 |
|                                        | | clone12  | | 23  | | 75.90  | | 104.08 |
|                                        | | clone13  | | 23  | | 65.58  | | 101.92 |
|                                        | | clone14  | | 23  | | 90.42  | | 103.00 |
+----------------------------------------+------------+-------+----------+----------+
| | codeword_buffers.cb_last_q[2]        | | original | | 22  | | 114.18 | | 108.94 |
|                                        | | clone1   | | 23  | | 92.10  | | 103.28 |
|                                        | | clone2   | | 10  | | 113.59 | | 118.94 |
|                                        | | clone3   | | 17  | | 98.74  | | 103.28 |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[0]  | | original | | 21  | | 117.31 | | 39.55  |
|                                        | | clone1   | | 23  | | 72.50  | | 45.49  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[1]  | | original | | 19  | | 124.61 | | 39.02  |
|                                        | | clone1   | | 23  | | 80.59  | | 45.49  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[2]  | | original | | 16  | | 118.07 | | 40.09  |
|                                        | | clone1   | | 23  | | 85.19  | | 46.03  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[3]  | | original | | 23  | | 117.75 | | 38.48  |
|                                        | | clone1   | | 20  | | 72.77  | | 44.69  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[4]  | | original | | 17  | | 121.69 | | 38.20  |
|                                        | | clone1   | | 23  | | 75.47  | | 44.69  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[5]  | | original | | 17  | | 119.69 | | 38.48  |
|                                        | | clone1   | | 23  | | 74.55  | | 44.95  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[6]  | | original | | 23  | | 119.58 | | 40.09  |
|                                        | | clone1   | | 23  | | 72.98  | | 44.95  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[7]  | | original | | 22  | | 123.90 | | 40.09  |
|                                        | | clone1   | | 23  | | 72.39  | | 44.15  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[8]  | | original | | 19  | | 121.04 | | 39.83  |
|                                        | | clone1   | | 23  | | 71.79  | | 44.41  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_keep_q[9]  | | original | | 20  | | 114.18 | | 41.98  |
|                                        | | clone1   | | 12  | | 61.21  | | 43.34  |
|                                        | | clone2   | | 19  | | 88.10  | | 46.03  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.disc_other_q[2] | | original | | 16  | | 116.50 | | 39.28  |
|                                        | | clone1   | | 10  | | 81.78  | | 50.90  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.select_q        | | original | | 23  | | 118.02 | | 44.69  |
|                                        | | clone1   | | 23  | | 58.56  | | 49.81  |
|                                        | | clone2   | | 23  | | 87.67  | | 60.34  |
|                                        | | clone3   | | 23  | | 69.09  | | 60.88  |
|                                        | | clone4   | | 23  | | 106.19 | | 49.27  |
|                                        | | clone5   | | 23  | | 63.10  | | 46.84  |
|                                        | | clone6   | | 23  | | 81.30  | | 55.48  |
|                                        | | clone7   | | 23  | | 89.40  | | 50.62  |
|                                        | | clone8   | | 23  | | 123.90 | | 53.05  |
|                                        | | clone9   | | 23  | | 110.62 | | 41.72  |
|                                        | | clone10  | | 17  | | 103.06 | | 55.76  |
|                                        | | clone11  | | 23  | | 126.17 | | 44.95  |
|                                        | | clone12  | | 23  | | 59.05  | | 55.76  |
|                                        | | clone13  | | 23  | | 92.20  | | 60.34  |
|                                        | | clone14  | | 23  | | 82.92  | | 61.70  |
|                                        | | clone15  | | 23  | | 85.19  | | 55.22  |
|                                        | | clone16  | | 23  | | 91.77  | | 51.98  |
|                                        | | clone17  | | 22  | | 54.78  | | 47.92  |
|                                        | | clone18  | | 19  | | 118.45 | | 51.16  |
|                                        | | clone19  | | 23  | | 109.81 | | 50.90  |
|                                        | | clone20  | | 23  | | 63.80  | | 54.67  |
|                                        | | clone21  | | 23  | | 73.03  | | 60.88  |
|                                        | | clone22  | | 23  | | 122.50 | | 48.73  |
|                                        | | clone23  | | 23  | | 84.86  | | 52.78  |
|                                        | | clone24  | | 23  | | 107.49 | | 58.19  |
|                                        | | clone25  | | 23  | | 60.40  | | 52.52  |
|                                        | | clone26  | | 23  | | 123.74 | | 49.01  |
|                                        | | clone27  | | 23  | | 108.94 | | 56.84  |
|                                        | | clone28  | | 21  | | 63.53  | | 60.08  |
|                                        | | clone29  | | 23  | | 61.59  | | 49.81  |
|                                        | | clone30  | | 23  | | 66.61  | | 61.16  |
|                                        | | clone31  | | 23  | | 123.15 | | 44.41  |
|                                        | | clone32  | | 23  | | 108.84 | | 43.88  |
|                                        | | clone33  | | 23  | | 90.91  | | 54.67  |
|                                        | | clone34  | | 22  | | 55.76  | | 54.95  |
|                                        | | clone35  | | 23  | | 98.31  | | 60.34  |
|                                        | | clone36  | | 23  | | 86.05  | | 52.52  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[0]         | | original | | 23  | | 110.35 | | 46.58  |
|                                        | | clone1   | | 19  | | 61.16  | | 57.38  |
|                                        | | clone2   | | 23  | | 96.31  | | 56.30  |
|                                        | | clone3   | | 23  | | 75.03  | | 57.65  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[1]         | | original | | 18  | | 109.48 | | 45.49  |
|                                        | | clone1   | | 23  | | 99.17  | | 55.22  |
|                                        | | clone2   | | 22  | | 59.80  | | 56.84  |
|                                        | | clone3   | | 12  | | 87.56  | | 58.45  |
|                                        | | clone4   | | 23  | | 74.22  | | 56.84  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[2]         | | original | | 17  | | 107.49 | | 45.77  |
|                                        | | clone1   | | 14  | | 89.34  | | 57.65  |
|                                        | | clone2   | | 22  | | 60.18  | | 57.10  |
|                                        | | clone3   | | 23  | | 72.82  | | 56.30  |
|                                        | | clone4   | | 18  | | 100.74 | | 54.13  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[3]         | | original | | 23  | | 99.06  | | 46.30  |
|                                        | | clone1   | | 18  | | 57.38  | | 57.10  |
|                                        | | clone2   | | 19  | | 83.46  | | 57.10  |
|                                        | | clone3   | | 17  | | 111.11 | | 51.98  |
|                                        | | clone4   | | 23  | | 69.36  | | 56.02  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[4]         | | original | | 22  | | 109.54 | | 46.84  |
|                                        | | clone1   | | 17  | | 55.16  | | 57.38  |
|                                        | | clone2   | | 20  | | 78.92  | | 57.65  |
|                                        | | clone3   | | 22  | | 66.93  | | 55.76  |
|                                        | | clone4   | | 23  | | 97.82  | | 55.22  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[5]         | | original | | 23  | | 98.47  | | 47.38  |
|                                        | | clone1   | | 19  | | 57.21  | | 57.38  |
|                                        | | clone2   | | 13  | | 87.83  | | 55.48  |
|                                        | | clone3   | | 23  | | 108.35 | | 52.24  |
|                                        | | clone4   | | 21  | | 70.93  | | 56.84  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[6]         | | original | | 23  | | 93.83  | | 46.58  |
|                                        | | clone1   | | 23  | | 104.08 | | 53.59  |
|                                        | | clone2   | | 20  | | 55.86  | | 58.45  |
|                                        | | clone3   | | 13  | | 111.54 | | 50.90  |
|                                        | | clone4   | | 23  | | 69.85  | | 56.30  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[7]         | | original | | 23  | | 97.98  | | 50.35  |
|                                        | | clone1   | | 21  | | 53.76  | | 57.65  |
|                                        | | clone2   | | 19  | | 83.56  | | 57.65  |
|                                        | | clone3   | | 21  | | 68.01  | | 56.84  |
|                                        | | clone4   | | 23  | | 109.75 | | 52.78  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[8]         | | original | | 23  | | 97.66  | | 49.27  |
|                                        | | clone1   | | 19  | | 55.11  | | 57.65  |
|                                        | | clone2   | | 23  | | 84.92  | | 57.65  |
|                                        | | clone3   | | 20  | | 111.97 | | 52.52  |
|                                        | | clone4   | | 17  | | 67.36  | | 57.10  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator1.xp_q[9]         | | original | | 23  | | 104.57 | | 46.58  |
|                                        | | clone1   | | 18  | | 54.51  | | 58.45  |
|                                        | | clone2   | | 23  | | 85.78  | | 57.38  |
|                                        | | clone3   | | 22  | | 109.75 | | 53.05  |
|                                        | | clone4   | | 17  | | 66.18  | | 56.02  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[0]  | | original | | 22  | | 171.26 | | 38.74  |
|                                        | | clone1   | | 21  | | 178.34 | | 93.02  |
|                                        | | clone2   | | 21  | | 181.31 | | 69.53  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[1]  | | original | | 22  | | 175.58 | | 37.40  |
|                                        | | clone1   | | 21  | | 176.66 | | 93.56  |
|                                        | | clone2   | | 21  | | 179.15 | | 68.98  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[2]  | | original | | 22  | | 173.15 | | 40.09  |
|                                        | | clone1   | | 23  | | 178.93 | | 94.91  |
|                                        | | clone2   | | 22  | | 180.01 | | 69.80  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[3]  | | original | | 22  | | 176.55 | | 36.59  |
|                                        | | clone1   | | 22  | | 176.66 | | 92.75  |
|                                        | | clone2   | | 20  | | 181.31 | | 68.17  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[4]  | | original | | 22  | | 178.77 | | 37.12  |
|                                        | | clone1   | | 21  | | 176.93 | | 94.36  |
|                                        | | clone2   | | 21  | | 181.03 | | 70.33  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[5]  | | original | | 22  | | 174.39 | | 39.83  |
|                                        | | clone1   | | 21  | | 177.90 | | 95.44  |
|                                        | | clone2   | | 21  | | 180.17 | | 69.25  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[6]  | | original | | 22  | | 174.23 | | 39.28  |
|                                        | | clone1   | | 22  | | 178.23 | | 94.09  |
|                                        | | clone2   | | 20  | | 180.71 | | 68.98  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[7]  | | original | | 22  | | 175.63 | | 39.02  |
|                                        | | clone1   | | 21  | | 178.12 | | 93.56  |
|                                        | | clone2   | | 21  | | 181.20 | | 68.72  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[8]  | | original | | 22  | | 170.78 | | 39.02  |
|                                        | | clone1   | | 21  | | 176.66 | | 94.91  |
|                                        | | clone2   | | 21  | | 179.85 | | 68.72  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_keep_q[9]  | | original | | 23  | | 176.66 | | 36.85  |
|                                        | | clone1   | | 19  | | 177.85 | | 97.06  |
|                                        | | clone2   | | 20  | | 180.82 | | 67.36  |
|                                        | | clone3   | | 12  | | 180.33 | | 87.08  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[0] | | original | | 22  | | 172.12 | | 36.85  |
|                                        | | clone1   | | 21  | | 176.66 | | 93.02  |
|                                        | | clone2   | | 21  | | 180.71 | | 67.09  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[1] | | original | | 22  | | 178.50 | | 37.40  |
|                                        | | clone1   | | 21  | | 177.15 | | 92.20  |
|                                        | | clone2   | | 21  | | 181.25 | | 68.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[2] | | original | | 23  | | 174.50 | | 40.09  |
|                                        | | clone1   | | 21  | | 178.12 | | 94.64  |
|                                        | | clone2   | | 21  | | 179.90 | | 68.44  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[3] | | original | | 22  | | 176.07 | | 37.12  |
|                                        | | clone1   | | 22  | | 178.12 | | 92.47  |
|                                        | | clone2   | | 20  | | 181.74 | | 69.25  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[4] | | original | | 22  | | 175.69 | | 38.20  |
|                                        | | clone1   | | 21  | | 178.88 | | 94.36  |
|                                        | | clone2   | | 21  | | 179.85 | | 70.06  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[5] | | original | | 22  | | 176.77 | | 37.66  |
|                                        | | clone1   | | 21  | | 176.66 | | 94.09  |
|                                        | | clone2   | | 21  | | 179.69 | | 70.33  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[6] | | original | | 22  | | 172.88 | | 36.59  |
|                                        | | clone1   | | 21  | | 179.47 | | 93.56  |
|                                        | | clone2   | | 21  | | 181.47 | | 69.80  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[7] | | original | | 22  | | 176.18 | | 38.48  |
|                                        | | clone1   | | 22  | | 176.93 | | 93.83  |
|                                        | | clone2   | | 20  | | 179.90 | | 68.17  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[8] | | original | | 19  | | 172.94 | | 39.02  |
|                                        | | clone1   | | 22  | | 176.66 | | 93.28  |
|                                        | | clone2   | | 23  | | 181.63 | | 66.83  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.disc_other_q[9] | | original | | 21  | | 173.80 | | 39.55  |
|                                        | | clone1   | | 21  | | 178.12 | | 95.17  |
|                                        | | clone2   | | 23  | | 180.71 | | 63.85  |
|                                        | | clone3   | | 7   | | 178.01 | | 82.48  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.select_q        | | original | | 23  | | 169.37 | | 40.09  |
|                                        | | clone1   | | 23  | | 175.42 | | 100.84 |
|                                        | | clone2   | | 23  | | 178.82 | | 66.56  |
|                                        | | clone3   | | 21  | | 170.40 | | 81.14  |
|                                        | | clone4   | | 23  | | 167.21 | | 56.84  |
|                                        | | clone5   | | 22  | | 177.25 | | 80.33  |
|                                        | | clone6   | | 23  | | 169.64 | | 65.75  |
|                                        | | clone7   | | 23  | | 168.72 | | 94.64  |
|                                        | | clone8   | | 23  | | 170.61 | | 62.77  |
|                                        | | clone9   | | 23  | | 167.53 | | 49.55  |
|                                        | | clone10  | | 23  | | 169.37 | | 89.23  |
|                                        | | clone11  | | 23  | | 179.15 | | 80.86  |
|                                        | | clone12  | | 23  | | 173.10 | | 94.36  |
|                                        | | clone13  | | 23  | | 170.45 | | 99.50  |
|                                        | | clone14  | | 23  | | 177.09 | | 76.00  |
|                                        | | clone15  | | 23  | | 172.88 | | 66.02  |
|                                        | | clone16  | | 23  | | 168.72 | | 73.58  |
|                                        | | clone17  | | 23  | | 166.35 | | 46.58  |
|                                        | | clone18  | | 23  | | 176.01 | | 66.56  |
|                                        | | clone19  | | 23  | | 168.56 | | 58.99  |
|                                        | | clone20  | | 23  | | 173.26 | | 99.50  |
|                                        | | clone21  | | 20  | | 174.56 | | 77.89  |
|                                        | | clone22  | | 23  | | 170.45 | | 41.72  |
|                                        | | clone23  | | 18  | | 168.94 | | 43.34  |
|                                        | | clone24  | | 23  | | 166.24 | | 88.97  |
|                                        | | clone25  | | 23  | | 165.81 | | 95.72  |
|                                        | | clone26  | | 23  | | 172.34 | | 64.94  |
|                                        | | clone27  | | 23  | | 165.70 | | 84.92  |
|                                        | | clone28  | | 23  | | 166.67 | | 53.33  |
|                                        | | clone29  | | 23  | | 179.36 | | 78.17  |
|                                        | | clone30  | | 23  | | 170.29 | | 92.47  |
|                                        | | clone31  | | 23  | | 171.10 | | 97.06  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[0]         | | original | | 23  | | 170.45 | | 46.58  |
|                                        | | clone1   | | 23  | | 171.59 | | 79.78  |
|                                        | | clone2   | | 18  | | 179.85 | | 66.83  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[1]         | | original | | 23  | | 168.72 | | 44.95  |
|                                        | | clone1   | | 23  | | 173.58 | | 81.94  |
|                                        | | clone2   | | 18  | | 178.34 | | 63.05  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[2]         | | original | | 23  | | 167.91 | | 46.03  |
|                                        | | clone1   | | 23  | | 174.01 | | 80.33  |
|                                        | | clone2   | | 15  | | 181.14 | | 64.39  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[3]         | | original | | 22  | | 169.53 | | 46.30  |
|                                        | | clone1   | | 23  | | 175.63 | | 81.41  |
|                                        | | clone2   | | 19  | | 179.09 | | 66.28  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[4]         | | original | | 20  | | 161.22 | | 46.30  |
|                                        | | clone1   | | 21  | | 177.74 | | 63.59  |
|                                        | | clone2   | | 23  | | 175.58 | | 83.03  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[5]         | | original | | 21  | | 165.10 | | 46.03  |
|                                        | | clone1   | | 23  | | 175.42 | | 83.56  |
|                                        | | clone2   | | 20  | | 178.12 | | 63.31  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[6]         | | original | | 23  | | 168.51 | | 46.84  |
|                                        | | clone1   | | 23  | | 179.31 | | 73.31  |
|                                        | | clone2   | | 18  | | 172.12 | | 78.70  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[7]         | | original | | 22  | | 167.81 | | 47.66  |
|                                        | | clone1   | | 22  | | 176.77 | | 84.64  |
|                                        | | clone2   | | 20  | | 176.23 | | 65.20  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[8]         | | original | | 23  | | 169.21 | | 45.49  |
|                                        | | clone1   | | 21  | | 176.66 | | 84.92  |
|                                        | | clone2   | | 20  | | 174.82 | | 65.47  |
+----------------------------------------+------------+-------+----------+----------+
| | stage2.interpolator2.xp_q[9]         | | original | | 23  | | 162.94 | | 45.49  |
|                                        | | clone1   | | 23  | | 176.12 | | 83.83  |
|                                        | | clone2   | | 21  | | 174.93 | | 62.23  |
+----------------------------------------+------------+-------+----------+----------+

56 registers with 202 clones, at most 23 loads on a copy (limit 24): PASS. Source: final database.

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
