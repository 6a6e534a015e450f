.. ----------------------------------------------------------------------------
.. power.rst  Power analysis and recovery of release 1.5
.. ----------------------------------------------------------------------------

################################
Run: power recovery, release 1.5
################################

1 Release 1.4 on the workload
=============================

Release 1.4 drew 32.13 mW at SS on the workload (sign-off's ``power_mw`` of
the release 1.4 run, ``signoff/sabang_rsd_eco2.toml`` at e4c60d2). The macros'
specified 9.8 mW is added to the 22.33 mW of the cells. The flow's own
``report_power`` on the same database, parasitics and activity
(``power/cts_estimate.tcl`` with ``SPEF``) gave the same cell total:

::

   Group                  Internal  Switching    Leakage      Total
   Sequential             6.48e-03   2.21e-04   3.13e-04   7.02e-03  31.4%
   Combinational          6.70e-04   6.70e-04   8.01e-04   2.14e-03   9.6%
   Clock                  7.39e-03   3.45e-03   1.44e-04   1.10e-02  49.2%
   Macro                  1.15e-03   0.00e+00   1.03e-03   2.18e-03   9.8%
   Total                  1.57e-02   4.34e-03   2.29e-03   2.23e-02 100.0%

``power/breakdown.py`` splits sign-off's instance table by group and unit. It
follows the clock from the two ports through buffers, inverters and clock
gates, so that each tree cell is above or below a leaf gate, and charges a
combinational cell to the unit of the nearest register or macro that it
feeds. The groups of release 1.4 are in the specification, section 7.6. By
unit, in mW:

================  =====  =====  =====  ========  =======  =====  ======  ======
Unit              Tree   Tree   Gates  Flops     Flops    Logic  Macros  Total
                  above  below         gated     ungated
================  =====  =====  =====  ========  =======  =====  ======  ======
stage2 (S2)       0.80   3.41   0.31   3.38      0.00     1.00   1.15    10.04
reencoder (S1)    0.30   1.31   0.13   1.47      0.00     0.39   0.00    3.60
recovery (S3)     0.36   1.57   0.15   1.09      0.00     0.29   0.00    3.45
input_stage       0.78   0.25   0.08   0.31      0.18     0.35   0.00    1.94
codeword_buffers  0.06   0.00   0.00   0.00      0.03     0.05   0.89    1.04
spare cells       0.35   0.00   0.00   0.00      0.14     0.00   0.00    0.50
sequencer         0.17   0.00   0.00   0.00      0.16     0.02   0.00    0.34
output_stage      0.16   0.00   0.00   0.00      0.13     0.01   0.00    0.30
registers         0.14   0.00   0.00   0.00      0.13     0.01   0.00    0.27
================  =====  =====  =====  ========  =======  =====  ======  ======

The tree's 659 dummy loads (0.66 mW) serve no unit. Leakage was 0.52 mW in
LVT cells, 0.06 mW in RVT, 0.67 mW in SLVT and 1.03 mW in the macros.

2 Gates, idle cycles and data toggles
=====================================

The fraction of the workload's cycles in which each gate passes the clock is
its gated clock's toggle rate over the core clock's, from sign-off's
activity:

==============================  ==========  =========  =============
Gate                            Leaf gates  Registers  Open fraction
==============================  ==========  =========  =============
``s1_gate`` (S1)                105         1,577      0.592
``s2_gate`` (S2)                256         5,069      0.592
``s3_gate`` (S3)                128         1,607      0.592
``input_stage.symbol_gate``     128         1,886      0.074
``input_stage.bank_gate``       64          1,522      0.000
SRAM access gates               10          ..         0.008 to 0.168
No gate                         ..          719        1.000
==============================  ==========  =========  =============

The 719 registers behind no gate are the port, register-interface,
sequencer, output and codeword-buffer control registers (595) and the 124
spare flip-flops. The tree above the leaf gates (3.12 mW) serves every unit.
Charged to the units by their clock sinks below each buffer, a gate on each
unit's branch would save, in its idle cycles, 0.74 mW of the input stage's
0.78 mW, 0.33 of S2's 0.80, 0.15 of S3's 0.36 and 0.12 of S1's 0.30 mW.

An RTL simulation of the workload (``power/idle_toggles.sh``, 46 s) counted
the bit toggles of each gated unit's inputs, the GF multipliers' operands and
the SRAM pins in cycles whose gate was closed in that cycle and the one
before. Toggles are counted once a cycle at RTL, without glitches or
capacitance.

==============================  =====  ==============  ================
Nets                            Bits   Toggles, open   Toggles, closed
==============================  =====  ==============  ================
GF multiplier operands, 49      1,080  1,008,086       0
Codeword buffer SRAM pins, 5    690    ..              0
Bank register data inputs       1,882  1,860           1,013,099
S1 read data ``rb_rdata``       64     1,204           6,187
S3 read data ``cb_rdata``       64     3,547           6,166
Re-encoded value write data     64     532             2,738
EVU memory write data, both     56     70,493          10,861
==============================  =====  ==============  ================

The bank registers load once a codeword from the syndrome and sorter logic,
which must run in every cycle, so their data inputs toggle while the gate is
shut. The read-data and write-data buses that move while their unit idles
are a few hundred cycles of a run of 36,628. Operand isolation would save
little of the 2.13 mW of logic.

3 Measures at the clock-tree stage
==================================

The measures were judged on clock-tree databases with release 1.4's workload
activity (``power/cts_estimate.tcl``: the activity file's pins by name, the
rest propagated by the timer, wires estimated from placement as in the flow).
On release 1.3's own clock-tree database the estimate read 32.42 mW, 0.29 mW
above the routed sign-off figure.

===============================  ========  =========  =========  ===========
Group (mW)                       1.3 tree  A: no      B: A and   Change, B
                                           buffers    no dummy   against 1.3
                                           below      loads
===============================  ========  =========  =========  ===========
Clock tree above the gates       3.29      3.29       3.18       -0.11
Clock tree below the gates       6.61      0.00       0.00       -6.61
Clock tree dummy loads           0.66      0.35       0.00       -0.66
Stage and input leaf gates       0.67      2.02       2.02       +1.35
Flip-flops, gated                6.26      6.39       6.39       +0.13
Flip-flops, ungated and spare    0.77      0.77       0.77       0.00
Logic and data buffers           2.16      2.15       2.15       -0.01
SRAM macros (Liberty)            2.18      2.18       2.18       0.00
Total with the specified macros  32.42     26.96      26.50      -5.92
===============================  ========  =========  =========  ===========

Run A gave the tree builder the two clock ports alone (``-clk_nets {clk_core
clk_reg}``), so no gated net got a tree, and sized each leaf gate for its
registers (338 ICGx3 and 343 ICGx4). The 2,043 buffers below the gates went,
and the gates took over the last nets' switching, 1.35 mW more than before.
Run B also barred dummy loads (``-dont_use_dummy_load``). Both runs used the
RTL of release 1.4 with 6 threads (B) and 8 (A), from the same placement. B's
repair after the tree ended with setup met (WNS +3.8 ps at the estimate) and
5,445 hold buffers to the new 15 ps margin; its setup skew report read
172.6 ps for ``clk_core`` against 177.7 ps on release 1.3's tree. B was
taken.

The clock-pin slew at TT, which sign-off bounds to 60 ps on ASAP7, was then
measured on B's database: 68.0 ps at ``reencoder.rw_wdata[40]``, with 24 of
12,380 registers over 60 ps, all behind ICGx4 leaf gates with up to 24
registers. With every gate of more than 12 registers swapped to ICGx5 the
worst read 59.3 ps, and with ICGx8DC 42.3 ps. The release build sizes the
leaf gates ICGx3 up to 8 registers, ICGx5 up to 16 and ICGx8DC up to 24.

4 Release 1.5 build
===================

The release build ran ``make views`` in a clean clone with an empty build
folder at fddf8f7 (after the sizing change). ``make signoff`` at 630046b, which
added the views and changed no input of a flow stage, kept the stages and
ended in SIGNOFF FAIL on faults alone: the spare-cell check failed without its
fault (``spare_c54_sdfh_0/SE does not see scan_en`` and five more), because
the repair's buffer tree on ``scan_en`` is 21 repeaters deep and the check's
trace stopped at 20. With the trace raised to 64, ``make signoff`` at 1559fc0
gave SIGNOFF PASS with 30 checks, 8 of 8 own checks and the views check, and
``make signoff-release`` SIGNOFF PASS with 31 checks, 10 of 10 faults and 16
of 16 record figures. The scan-shift log of that run also holds the lines of
the stopped first run's simulation, which ended after the new run's verdict
was written. The stages took 183 s (synthesis), 101, 409, 605 (clock tree), 422
(global route), 1,164 (detailed route, 14 threads), 109 (ECO), 210 and 11 s.

The leaf gates came out as 338 ICGx5 and 343 ICGx8DC. The clock-tree
database read 27.02 mW with release 1.4's activity, 0.52 mW above run B,
since the larger gates take 0.42 mW more and load the tree above them more
(3.63 against 3.18 mW). Hold by stage, worst over both corners in the flow's
own timing:

==========================  ===========  ===========  ================
Stage                       Setup (ps)   Hold (ps)    Hold buffers
==========================  ===========  ===========  ================
Clock tree, after repair    +7.3         +15.0        5,734
Global route, after repair  +15.9        +15.0        247 more
Detailed route (extracted)  +50.6        -0.1         ..
ECO stage, after swaps      +50.6        +6.6         3 cells to RVT
==========================  ===========  ===========  ================

The route took 15.1 ps of hold, more than the 9 ps that section 8 of the
specification allowed from release 1.3, and the ECO stage's hold target of
3 ps caught it: three cells on the short paths were swapped to their
regular-threshold twins with no wire changed. Global routing had no overflow,
and detailed routing ended with no violation and 408,272 um of wire.

5 After the route: release 1.5 against release 1.4
==================================================

Sign-off's power of the release 1.5 run is 27.14 mW (17.34 mW of cells and
the macros' 9.8 mW), 4.99 mW or 15.5% below release 1.4 and 1.76 mW under the
target of 28.9 mW. Each release is split with its own sign-off activity, from
the workload run on its own final netlist. By group, in mW:

==================================  =======  =======  ========
Group                               1.4      1.5      Change
==================================  =======  =======  ========
Clock tree above the leaf gates     3.118    3.442    +0.324
Clock tree below the leaf gates     6.538    0.000    -6.538
Clock tree dummy loads              0.656    0.000    -0.656
Stage and input leaf gates          0.661    2.364    +1.703
SRAM access gates                   0.010    0.013    +0.003
Flip-flops behind a gate            6.252    6.259    +0.007
Flip-flops on the ungated tree      0.629    0.628    -0.001
Spare flip-flops and gates          0.154    0.154    0.000
Logic and data buffers              2.126    2.288    +0.162
SRAM macros (Liberty)               2.188    2.187    -0.001
SRAM macros (specified)             9.800    9.800    0.000
Total                               32.131   27.135   -4.996
Leakage, all groups                 2.289    2.247    -0.042
==================================  =======  =======  ========

By unit, in mW (tree above the gates charged by clock sinks, as in
section 1):

================  =======  =======  ========
Unit              1.4      1.5      Change
================  =======  =======  ========
stage2 (S2)       10.040   8.104    -1.936
reencoder (S1)    3.604    2.643    -0.961
recovery (S3)     3.452    2.171    -1.281
input_stage       1.941    1.871    -0.070
codeword_buffers  1.036    1.016    -0.020
spare cells       0.503    0.457    -0.046
sequencer         0.342    0.324    -0.018
output_stage      0.303    0.303    0.000
registers         0.269    0.262    -0.007
dummy loads       0.656    0.000    -0.656
================  =======  =======  ========

Against the plan, the leaf gates without buffers below them saved 4.51 mW
net after the route (6.54 mW of buffers gone, 1.70 mW more in the larger
gates and 0.32 mW more in the tree above them, which now drives the gates'
larger clock pins), against 5.1 mW expected with ICGx4 and 5.46 mW measured
with ICGx4 at the clock-tree stage. The dummy loads' 0.66 mW went as
expected. The logic grew 0.16 mW with the 5,981 hold buffers of the 15 ps
margin and the SLVT cells of the repair (SLVT leakage 0.75 against
0.67 mW).

6 What failed or went unchecked
===============================

- The ICGx4 leaf gates of run B broke sign-off's clock-pin slew bar at TT,
  which was found by measurement on B's database before the release build,
  not by a sign-off run.
- The route took 15.1 ps of hold, more than the specification's allowance of
  9 ps, and the ECO stage restored it by threshold swaps.
- The clock-tree estimates use release 1.4's activity by pin name. Pins of
  new cells get the timer's propagated activity, so the estimates are not
  sign-off figures.
- The idle-toggle counts are RTL toggles, not weighted by capacitance, and
  cover the workload's six codewords only.
- The branch gates above the leaf gates (up to 1.4 mW by the final
  breakdown's idle shares) and threshold recovery were not tried.
