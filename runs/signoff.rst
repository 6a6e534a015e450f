.. ----------------------------------------------------------------------------
.. signoff.rst  Whole sign-off run on the first pass to GDS
.. ----------------------------------------------------------------------------

##################################################
Run: whole sign-off on the first pass to GDS
##################################################

1 Run
=====

The build of 6234ef8 was taken to GDS by ``make gds`` (``route.rst``), with
the detailed route stopped after its first pass and the ECO repair held off.
The sign-off command then ran every check on it, and the project's own checks
ran on the same database:

.. code-block:: text

   signoff run signoff/sabang_rsd.toml -j 11 --record --out build/signoff/sabang_rsd
   make own-checks

The rows of ``signoff/pending`` for the misses below were written from this
run's results, so the run itself ended as follows.

.. code-block:: text

   SIGNOFF FAIL sabang_rsd (not signed off): 21 passed; failed: routing, ir, drc,
   lvs, slack, clocks, faults; open: rtl; not applicable: frozen, antenna,
   rebuilt, levels, record

2 Results
=========

The following table gives each check's verdict and its worst item.

===========  =======  ==========================================================
Check        Verdict  Figure
===========  =======  ==========================================================
lock         PASS     2 of 2
design       PASS     14 of 14
bench        PASS     16 of 16, decode interval 2,102 cycles
coverage     PASS     3 of 3
mutants      PASS     2 of 2
gatesim      PASS     24 of 24, synthesized and final netlists
size         PASS     2 of 2
equiv        PASS     6 of 6
rtl          OPEN     3,207 of 9,776 next states differ, 6 macro inputs
structure    PASS     7 of 7
crossings    PASS     6 of 6
placement    PASS     4 of 4
macros       PASS     15 of 15
grid         PASS     7 of 7
routing      FAIL     4 of 45; corner spacing on M3 alone 3,878 markers
antenna      N/A      the kit has no antenna rules
power        PASS     4 of 4, 31.4 mW on the workload
ir           FAIL     VDD 4.99% (31.4 mV), VSS 2.72% (17.1 mV), limit 2.5%
drc          FAIL     2 of 17; V1 enclosure by M2 19,517 markers in 61 of 304
                      windows, M3 corner spacing 950, M2 corner spacing 154
lvs          FAIL     5 of 7; 815 shorts, 24 database wires missing from the GDS
corners      PASS     11 of 11
parasitics   PASS     3 of 3
slack        FAIL     34 of 36; setup +12.4 ps, hold at FF -11.6 ps in both
                      modes, 8 of 25,572 endpoints
clocks       FAIL     14 of 16; slew 61.5 ps at TT against 60 ps on one pin
electrical   PASS     13 of 13
sdc          PASS     23 of 23
constrained  PASS     19 of 19
exceptions   PASS     3 of 3
goals        PASS     1 of 1
faults       ERROR    4 of 5; stage_slow refused, since the clean project
                      already fails the stage balance (310.5 ps)
record       N/A      14 figures written to ``runs/signoff.csv``
levels       N/A      no hardened block below this level
frozen       N/A      nothing is frozen
rebuilt      N/A      no rebuilt view is listed
===========  =======  ==========================================================

.. code-block:: text

   FAIL  slack  34 of 36 items passed, 389 s
     fail hold/func/FF: -0.011621 ns (at least 0), recovery.cb_wdata[51]$_DFF_P_/QN
          to codeword_buffers.g_buffer[2].sram.macro/wd_in[51]; 8 of 25572 endpoints miss
   FAIL  ir  0 of 2 items passed, 1247 s
     fail drop/VDD: 4.9865 % (at most 2.5), 31.4 mV at codeword_buffers.g_buffer[2].sram.macro
     fail drop/VSS: 2.72 % (at most 2.5), 17.1 mV at codeword_buffers.g_buffer[0].sram.macro
   FAIL  lvs  5 of 7 items passed, 698 s
     fail shorts: 815 shorts: VDD to VSS to _004022_ to _006696_, ...

The project's own checks gave the following results on the final database.

==============  =======  ====================================================
Check           Verdict  Figure
==============  =======  ====================================================
xprop           PASS     no control output unknown after reset
scan_shift      PASS     all eight chains shift their pattern through
slvt_share      PASS     14.12% (10,928 of 77,382 cells)
stage_balance   FAIL     305.2 ps (reencoder:2 12.4 ps, EVU 1 stage 2 317.6)
clone_loads     PASS     188 clones, at most 23 loads
floorplan       PASS     every item
==============  =======  ====================================================

3 Causes
========

DRC, LVS and routing fail because detailed routing stopped after its first
pass. The V1 enclosure markers and the 24 wires of the database missing from
the GDS have not been traced yet. The static drop peaks at the codeword-buffer
SRAMs, whose M4 supply pins reach M9 through stacks of a single cut. The FF
hold misses lie on SRAM write-data inputs, whose clocks arrive about 100 ps
after the registers, and the ECO repair that would take them is held off
while the route is dirty.
