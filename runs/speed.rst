.. ----------------------------------------------------------------------------
.. speed.rst  Release 1.5 at the 1,200 MHz speed grade
.. ----------------------------------------------------------------------------

##############################################
Run: release 1.5 at the 1,200 MHz speed grade
##############################################

1 Purpose and runs
==================

The 1,200 MHz grade shortens the core period from 937.5 ps to 833.3 ps and
keeps the port budgets' shares of the period (``constraints/grade.tcl``).
Before any change to the layout, release 1.5's final database (commit
1559fc0, signed off at 1,066.7 MHz) was judged against the new grade. Every
run read that database unchanged (SHA-256 9b40940d of ``6_final.odb``), and
the sign-off runs were made in a clone whose flow results are release 1.5's.
The following table lists the runs.

===  ==========================================================================
Run  What was run
===  ==========================================================================
A    Sign-off of ``signoff/sabang_rsd_1200.toml`` at 86671fc into the output
     folder ``an1200``, with the groups parasitics, electrical, slack,
     corners, constrained, exceptions, clocks and sdc. Its power and ir
     groups stopped, since the workload still ran at 937.5 ps.
B    ``signoff run signoff/sabang_rsd_1200.toml --only power,ir`` at 3cd2691,
     which passes the grade's period to the workload, output folder
     ``build/signoff/an1200_ir``.
C    ``speed/endpoint_classes.py an1200``: run A's slack per endpoint, by
     endpoint class.
D    ``speed/worst_paths.tcl`` on the database with run A's ``SS.spef`` and
     sign-off's own copies of the SEQ Liberty files, ``SABANG_GRADE=1200``,
     both modes at the slow and the fast corner.
E    ``checks/stage_balance.tcl`` at 3cd2691 on the database with run A's
     ``SS.spef``, once with ``SABANG_GRADE=1200`` and once with
     ``SABANG_GRADE=1066``.
F    ``checks/slvt_share.tcl`` on the database.
===  ==========================================================================

Run A's ``SS.spef`` equals release 1.5's ``6_final.spef`` line for line
after the date line, and its ``FF.spef`` is the same extraction. Run D's worst
slack equals run A's within 0.01 ps in every case that was compared: func
setup at SS (-53.56 ps), func hold at FF (+6.61 ps), shift setup at SS
(+388.46 ps) and shift hold at FF (+6.61 ps). With the kit's SEQ files in
place of sign-off's copies, the func setup at SS was the same.

2 Release 1.5 at 1,200 MHz
==========================

2.1 Setup and hold by endpoint class
------------------------------------

Of run A's timing groups only slack fails, on setup. In func mode at SS, 63 of 25,801 register
endpoints miss, with a worst slack of -53.6 ps and a total of -1,095.0 ps.
Release 1.5 had +50.6 ps at 1,066.7 MHz, and every register-to-register path
loses the 104.2 ps by which the period shrinks, which gives the -53.6 ps seen
here. Hold does not depend on the period and stays at +6.6 ps at FF.

Run C puts each endpoint in exactly one class, judged on its worst path, in
the order of the following table. An endpoint whose path starts or ends at a
port, or crosses between the clocks, is counted there before its unit.

===============================  ==============================================
Class                            Endpoints
===============================  ==============================================
Multicycle                       matched by a ``set_multicycle_path`` of the
                                 mode's effective SDC (there are none)
Ports                            paths from or to ``in_*``, ``out_*``,
                                 ``reg_*`` and ``scan_*``
Crossings                        start and end clocked by different clocks
Scan chain links                 SI pins of scan flip-flops
SRAM enables and pins            macro input pins and the SRAM clock-gate
                                 enables in the memory wrappers
Stage clock-gate enables         ``s1_gate``, ``s2_gate``, ``s3_gate`` and
                                 their leaf gates, symbol and bank gates
Discrepancy broadcast            paths to or from the interpolators'
                                 ``select_q``, ``disc_keep_q``,
                                 ``disc_other_q``, ``xp_q`` and their clones,
                                 and the EVUs' ``balance_q``, ``next_job_q``
                                 and ``read_job_q``
GF arrays                        lane columns, evaluator, syndrome and Chien
                                 registers
Recovery, input, re-encoder      the rest of each unit
Other                            the rest, mostly the selector, the EVUs'
                                 update registers, sequencer and register block
===============================  ==============================================

The following table gives setup at SS by class (run C on run A). Slacks are
in ps, and the last column counts the endpoints that meet by less than 30 ps.

===============================  =========  =====  ======  ========  =====  =========
Class                            func                                       shift
-------------------------------  -----------------------------------------  ---------
\                                Endpoints  Fail   WNS     TNS       < 30   WNS
===============================  =========  =====  ======  ========  =====  =========
SRAM enables and pins            502        0      +1.6    0.0       8      +9,168.3
Stage clock-gate enables         683        52     -53.6   -1,047.1  25     +9,113.1
Discrepancy broadcast            1,060      9      -9.8    -25.0     23     +9,156.9
GF arrays                        3,572      0      +58.6   0.0       0      +9,225.3
Recovery stages                  877        2      -16.1   -22.9     0      +9,150.6
Input stage                      2,528      0      +5.5    0.0       65     +9,172.2
Re-encoder                       1,577      0      +10.6   0.0       11     +9,177.3
Ports                            138        0      +195.6  0.0       0      +3,498.6
Crossings                        38         0      +464.5  0.0       0      +388.5
Multicycle                       0          0      ..      0.0       0      ..
Scan chain links                 12,362     0      +521.5  0.0       0      +9,688.2
Other                            2,533      0      +60.0   0.0       0      +768.9
All                              25,870     63     -53.6   -1,095.0  132    +388.5
===============================  =========  =====  ======  ========  =====  =========

In shift mode no endpoint fails. The scan enable's paths (13,191 endpoints)
fall in the ports class there, and the worst shift path is a crossing under
its one-period bound. The func count includes the 69 output ports, which
sign-off's 25,801 leaves out.

Three causes make up the 63 failures:

- The 52 stage gate enables all start at ``core_reset_sync.rst``. Each gate's
  enable is forced on during reset. On the worst path the reset reaches the
  S3 leaf gate through four buffers, the enable's AND and NAND, and then a
  serial chain of nine repeaters, 645 ps from the synchronizer's output. The
  gate's clock pin sits 72 ps earlier on the tree than the synchronizer's,
  and the gate takes 71 ps of setup.
- Nine clones of interpolator 1's ``select_q`` miss by up to 9.8 ps from
  ``stage2.state_q[1]``.
- ``recovery.cb_addr[0]`` and ``[1]`` miss by 16.1 and 6.8 ps from codeword
  buffer read data. These rest on the SRAM's typical-only timing and are
  estimates.

The following table gives hold at FF (run C on run A). No endpoint fails, and
the crossings have no hold check.

===============================  =========  ======  ======  =======
Class                            Endpoints  WNS     < 30    WNS
                                 (func)     (func)  (func)  (shift)
===============================  =========  ======  ======  =======
SRAM enables and pins            502        +6.6    342     +6.6
Stage clock-gate enables         683        +61.4   0       +61.4
Discrepancy broadcast            617        +13.5   107     +13.5
GF arrays                        3,911      +14.2   711     +14.2
Recovery stages                  877        +14.6   233     +14.6
Input stage                      2,528      +13.4   1,457   +13.4
Re-encoder                       1,577      +12.6   989     +12.6
Ports                            138        +13.6   64      +13.6
Crossings                        0          ..      0       ..
Multicycle                       0          ..      0       ..
Scan chain links                 12,362     +9.7    11,623  +9.7
Other                            2,668      +14.9   821     +14.9
All                              25,863     +6.6    16,347  +6.6
===============================  =========  ======  ======  =======

2.2 Worst paths
---------------

The ten worst setup paths in func mode at SS (run D, slow corner) all start
at ``core_reset_sync.rst$_DFF_P_`` and end at S3 leaf gates. Their data
arrives at 995 to 1,003 ps. The endpoint and slack lines of the report:

::

   Endpoint: s3_gate.gate_leaf126
                                         -53.5554   slack (VIOLATED)
   Endpoint: s3_gate.gate_leaf108
                                         -52.9775   slack (VIOLATED)
   Endpoint: s3_gate.gate_leaf123
                                         -52.8934   slack (VIOLATED)
   Endpoint: s3_gate.gate_leaf111
                                         -52.2012   slack (VIOLATED)
   Endpoint: s3_gate.gate_leaf103
                                         -50.6035   slack (VIOLATED)
   Endpoint: s3_gate.gate_leaf122
                                         -47.7415   slack (VIOLATED)
   Endpoint: s3_gate.gate_leaf120
                                         -46.7425   slack (VIOLATED)
   Endpoint: s3_gate.gate_leaf127
                                         -45.4228   slack (VIOLATED)
   Endpoint: s3_gate.gate_leaf110
                                         -44.8857   slack (VIOLATED)
   Endpoint: s3_gate.gate_leaf121
                                         -44.2117   slack (VIOLATED)

The worst of them, in an excerpt of its report:

::

                               287.3180  287.3180   clock network delay (propagated)
                      16.7028    0.0000  287.3180 ^ core_reset_sync.rst$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.2868   39.6545   70.5392  357.8571 v core_reset_sync.rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       10   25.2101   48.4356   34.8494  392.7066 v place8181/Y (BUFx6f_ASAP7_75t_L)
       26   30.6793   38.7269   65.2995  458.0060 v place8176/Y (BUFx10_ASAP7_75t_SL)
       72   48.7650   36.3462   54.8029  512.8089 v place8171/Y (BUFx16f_ASAP7_75t_SL)
       77   43.6708   44.4925   64.9303  577.7392 v place8168/Y (BUFx12f_ASAP7_75t_SL)
       12   11.0591   31.4480   54.2011  631.9403 v _083726_/Y (AND2x4_ASAP7_75t_SL)
        2    5.1348   52.0635   27.3191  659.2595 ^ _121204_/Y (NAND2x2_ASAP7_75t_SL)
       13   16.0921   23.4288   27.8655  687.1250 ^ wire8665/Y (BUFx12f_ASAP7_75t_SL)
       13   15.6030   28.9040   39.1424  726.2675 ^ load_slew8664/Y (BUFx12f_ASAP7_75t_R)
       10   14.9473   28.6945   36.9982  763.2657 ^ load_slew8663/Y (BUFx12f_ASAP7_75t_R)
       11   13.7613   26.8653   43.5152  806.7809 ^ load_slew8661/Y (BUFx12f_ASAP7_75t_R)
        8   10.6937   29.1706   30.9943  837.7751 ^ load_slew8660/Y (BUFx6f_ASAP7_75t_L)
       12   15.8032   30.1055   38.5305  876.3056 ^ wire8659/Y (BUFx12f_ASAP7_75t_R)
       10   14.6318   28.3431   44.7283  921.0339 ^ load_slew8658/Y (BUFx12f_ASAP7_75t_R)
       11   13.9322   26.7811   37.4515  958.4854 ^ load_slew8657/Y (BUFx12f_ASAP7_75t_R)
       12   14.8501   28.4707   35.0953  993.5807 ^ load_slew8656/Y (BUFx12f_ASAP7_75t_R)
                      37.8432    8.8827 1002.4633 ^ s3_gate.gate_leaf126/ENA (ICGx5_ASAP7_75t_R)
                               215.0834 1048.3834   clock network delay (propagated)
                               -28.0000 1020.3834   clock uncertainty
                               -71.4754  948.9080   library setup time
                                         -53.5554   slack (VIOLATED)

The worst hold path in func mode at FF (run D, fast corner) ends at a
write-data pin of a codeword buffer. It is the same path as in release 1.5's
sign-off run, and it rests on the SRAM's typical-only timing:

::

   Startpoint: recovery.cb_wdata[54]$_DFF_P_
   Endpoint: codeword_buffers.g_buffer[3].sram.macro
                               141.4718  141.4718   clock network delay (propagated)
        2    1.7836   17.1991   32.7817  174.2535 ^ recovery.cb_wdata[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5390    5.3089   14.2389  188.4924 ^ hold9392/Y (BUFx2_ASAP7_75t_R)
        4    8.6146   26.9352   18.2523  206.7446 ^ place7995/Y (BUFx2_ASAP7_75t_L)
        2    2.7718   11.9570   20.3800  227.1246 ^ hold9393/Y (BUFx2_ASAP7_75t_R)
        1   10.4633   44.0283   18.6019  245.7265 v _097527_/Y (OAI22x1_ASAP7_75t_R)
                      35.4817    6.0785  251.8050 v codeword_buffers.g_buffer[3].sram.macro/wd_in[54] (fakeram_256x64)
                               191.6868  191.6868   clock network delay (propagated)
                                 8.0000  199.6868   clock uncertainty
                                -4.4950  195.1918   clock reconvergence pessimism
                                50.0000  245.1918   library hold time
                                           6.6131   slack (MET)

2.3 Stage spread and threshold share
------------------------------------

The stage-slack spread is unchanged by the grade, since each group loses the
same 104.2 ps. At 1,200 MHz it is 124.9 ps against 125.0 ps (15% of
833.3 ps), and so passes by less than 0.2 ps. The following table gives the
group slacks of run E in ps.

=================  =========  ===========
Group              1,200 MHz  1,066.7 MHz
=================  =========  ===========
recovery:1         162.6      266.8
recovery:2         70.2       174.4
recovery:3         184.7      288.9
recovery:4         59.8       164.0
reencoder:1        104.6      208.8
reencoder:2        106.3      210.5
stage2.evu0:1      82.0       186.2
stage2.evu0:2      118.0      222.2
stage2.evu1:1      128.6      232.8
stage2.evu1:2      154.7      258.9
Spread             124.9      124.9
Limit              125.0      140.6
=================  =========  ===========

The spread runs from ``recovery:4`` to ``recovery:3`` at both grades. The
check reads the flow's slow-corner Liberty, with the kit's SEQ files. Run F
counts 11,047 SLVT cells of 77,522, or 14.25% against 28%.

2.4 Static drop and power
-------------------------

Run B gives 30.16 mW on the workload at 833.3 ps against the grade's goal of
32.5 mW, and fails on the static drop of VSS. The following table compares
each rail with release 1.5's sign-off run at 1,066.7 MHz. The worst point of
each rail is the same codeword buffer as before.

====  ==================  ==================  =====  ====================================
Rail  1,066.7 MHz         1,200 MHz           Limit  Worst point at 1,200 MHz
====  ==================  ==================  =====  ====================================
VDD   1.76% (11.1 mV)     1.96% (12.3 mV)     2.5%   ``codeword_buffers.g_buffer[2]``
VSS   2.25% (14.2 mV)     2.51% (15.8 mV)     2.5%   ``codeword_buffers.g_buffer[0]``
====  ==================  ==================  =====  ====================================

The following table gives the power by group in mW, from release 1.5's
sign-off run and run B.

=======================  ==================  ==================
Group                    1,066.7 MHz         1,200 MHz
=======================  ==================  ==================
Clock                    5.82                6.52
Sequential               7.02                7.81
Combinational            2.30                2.47
Macros                   11.99               13.36
Total                    27.13               30.16
Leakage, all groups      2.25                2.25
=======================  ==================  ==================

The workload takes 31,184 ns instead of 34,774 ns for about the same energy
(940.4 against 943.6 nJ), so the power scales with the clock. The macros'
specified power rises from 9.8 to 11.04 mW with the grade's limits. Power and
drop rest on the SRAM models and are estimates, and the activity comes from a
run without cell delays.

2.5 What was not checked
------------------------

The TT corner of run A was not tabulated by class. The 1,066.7 MHz grade was
not run through sign-off again on this database, and its figures are release
1.5's recorded run. The class of an endpoint follows its worst path's
startpoint, so an endpoint that also has a failing path from another class is
counted once.

3 Measures
==========

3.1 Trial builds
----------------

Each measure was judged at the clock-tree stage and at global route with the
grade 1200 constraints before any detailed route. The following table lists
the trial runs, each a full flow in a clone of its own with eight threads.

===  ==========================================================================
Run  What was run
===  ==========================================================================
G    The stock flow of release 1.5 against the grade 1200 constraints, at
     cc38e52 (the first commit whose constraints read in the flow), in ``/var/cache/sabang_rsd/f1``, routed to the final database,
     then ``signoff run signoff/sabang_rsd_1200.toml`` with the timing, power
     and ir groups at 3c61520 (output ``build/signoff/t1200``).
H    Run G with the enable trees (``flow/scripts/enable_tree.tcl``) at
     d020489, to global route, in ``/var/cache/sabang_rsd/f2``.
I    Grid variants drawn on release 1.5's final database (M8 and V8 only),
     each judged by ``signoff run signoff/sabang_rsd_1200.toml --only
     grid,power,ir`` and the best one by ``--only routing,drc``.
===  ==========================================================================

3.2 Enable trees
----------------

On release 1.5 the worst path ran from the core reset register through four
levels of the reset's repair tree (about 220 ps), the enable logic, and nine
repeaters strung along the S3 enable net (about 335 ps) into a leaf gate's
enable, whose clock pin sits 72 ps earlier on the tree than the reset
register's and whose setup is 71 ps. The expected gain was the series
repeaters and the reset tree, over 100 ps on those paths. The table compares
the repair after the tree and at global route in runs G and H; "before" is
the worst slack that the repair started from.

=============================  ===================  ===================
Figure (ps, SS, estimated)     Run G (stock)        Run H (enable trees)
=============================  ===================  ===================
After the tree, before         -128.4, 140 ends     -21.7, 23 ends
After the tree, repaired       +0.3                 +0.3
Hold buffers after the tree    5,668                5,669
Global route, before           -35.1, 63 ends       -30.4, 16 ends
Global route, repaired         +2.4                 +3.7
=============================  ===================  ===================

The trees took the enables off the worst paths: run H's worst path after the
tree is a codeword-buffer write-data pin, and the five enable nets got 87
leaf and 11 middle buffers (``enable_trees.rpt``). Both runs ended the repair
on the same write-data path (+0.3 ps), which the repair to a margin of 0 does
not improve further.

3.3 Setup margin
----------------

Run G routed to +15.0 ps setup at SS in sign-off, but the extracted routed
database at the start of its ECO stage read -21.6 ps at
``codeword_buffers.g_buffer[0].sram.macro/wd_in[40]``, 24 ps below its
global-route estimate, which one threshold swap repaired. The flow now
repairs setup to a margin of 15 ps after the tree and at global route
(``SETUP_SLACK_MARGIN``), so that the route's loss on such pins falls inside
the margin.

3.4 Power grid
--------------

The VSS bumps lie in the columns at 50, 100 and 150 um, so the current of the
west 47 um reaches them along M8, and the west codeword buffer is the worst
point. The table gives the worst drop per rail of run I's variants at the
1,200 MHz grade's power (30.16 mW) on release 1.5's layout.

==============================================  =========  =========
Variant                                         VDD        VSS
==============================================  =========  =========
Release 1.5 grid                                1.96%      2.51%
Twin M8 strap of each net between the macros    1.73%      1.99%
==============================================  =========  =========

Run I also drew variants that only added straps or cuts over the macros
(VSS 2.41% and 2.48%); the twin straps were taken. With them the routing and
DRC checks passed on release 1.5's layout. The M9 straps, and so the
abstract's supply pins, are unchanged.

3.5 Run G at 1,200 MHz
----------------------

Run G, the stock flow at grade 1200 without the measures above, gave at
1,200 MHz in sign-off: setup +15.0 ps, hold +5.0 ps at FF, power 30.17 mW,
and a VSS drop of 2.52%, which fails. Every timing, clock, electrical and
constraint check passed.

4 Release build
===============

4.1 Flow
--------

The release build ran in a clean clone with an empty build folder. ``make
views`` at 024d5d0 built the flow to GDS with the enable trees, the 15 ps setup
margin and the twin M8 straps. The table gives each stage's repair as the
flow's log reports it (estimated wires before the route, extracted after).

==========================  ==============  =============  ==============
Stage                       Setup, before   Setup, after   Hold buffers
==========================  ==============  =============  ==============
Clock tree (margin 15 ps)   -21.7 ps        +16.7 ps       5,668
Global route                -17.0 ps        +18.4 ps       219
ECO stage, extracted        +26.6 ps        +36.3 ps       0
==========================  ==============  =============  ==============

The stage spread of that database was 116.1 ps against 125.0 ps
(``checks/stage_balance.tcl`` with ``SABANG_GRADE=1200``), and the ECO stage
found setup +26.6 ps and hold +6.4 ps on the extracted routed database, with
nothing to repair. Its first ``make signoff`` (at 0711043) failed the
electrical check of the 1,200 MHz configuration: ``_097937_/Y``, an INVx1
driving a codeword-buffer write-data pin, at 342 ps at SS, and eight
scan-enable pins of interpolator 2 at 326 ps at FF, against the 320 ps limit;
its other checks that had finished passed, and the run was stopped. The
flow's repairs judge slew on estimated wires, and the ECO stage judged only
setup and hold. The ECO stage now also repairs slew on the extracted
database at both corners (08fec39): it sized ``_097937_`` to INVx2, and put a
BUFx8 at the centre of the eight scan-enable loads, whose driver was already a
BUFx16f at the end of a long wire. The router then took 1,661 s for the four
rerouted nets, since each detailed route passes over the whole die.

4.2 Sign-off
------------

``make signoff`` at 4a914a3 in the same clone, which changed no flow input
and kept every stage, judged the layout with both configurations, then ran
the own checks and the views check. The 1,200 MHz configuration gave SIGNOFF
PASS with 30 checks (frozen, antenna, levels and record not applicable). The
table gives its slack by endpoint class in functional mode
(``speed/endpoint_classes.py`` on its output folder), against release 1.5's
layout at the same grade (section 2.1).

===============================  ==================  ==================
Class (func, setup at SS)        Release 1.5, WNS    Release 1.6, WNS
===============================  ==================  ==================
SRAM enables and pins            +1.6 ps             +36.3 ps
Stage clock-gate enables         -53.6 ps (52 ends)  +78.2 ps
Discrepancy broadcast            -9.8 ps (9 ends)    +55.2 ps
GF arrays                        +58.6 ps            +60.5 ps
Recovery stages                  -16.1 ps (2 ends)   +65.4 ps
Input stage                      +5.5 ps             +94.8 ps
Re-encoder                       +10.6 ps            +68.0 ps
Ports                            +195.6 ps           +231.9 ps
Crossings                        +464.5 ps           +353.8 ps
Multicycle                       none                none
===============================  ==================  ==================

No endpoint fails in either mode at either corner. The worst setup path at SS
runs from ``reencoder.rb_buf[0]`` to the write data of codeword buffer 0
(+36.3 ps), and the worst hold path at FF from ``recovery.cb_wdata[59]`` to
the write data of codeword buffer 3 (+6.3 ps), an SRAM pin as the hold
analysis of section 8.2 of the specification expects.

4.3 Worst paths at 1,200 MHz
----------------------------

The blocks below are sign-off's own report lines (timing/MODE/CORNER/setup.rpt
and hold.rpt of the 1,200 MHz run), the path with the least slack of each
file: setup in functional and shift mode at SS, and hold in functional mode at
FF.

Setup, func, SS (slack +36.3 ps)::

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

Setup, shift, SS (slack +353.8 ps)::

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

Hold, func, FF (slack +6.3 ps)::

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

4.4 Before and after
--------------------

The table compares release 1.5 (its recorded run at 1,066.7 MHz, and runs A
and B at 1,200 MHz) with release 1.6 (the recorded runs of 4a914a3 at both
grades and the own checks of the same ``make signoff``). Hold buffers are the
flow's counts after the tree and at global route.

==============================  ==================  ==================
Figure                          Release 1.5         Release 1.6
==============================  ==================  ==================
Setup WNS at SS, 1,200 MHz      -53.6 ps            +36.3 ps
Setup TNS at SS, 1,200 MHz      -1,095 ps           0
Violating endpoints, 1,200 MHz  63 (52 enables, 9   0
                                broadcast, 2
                                recovery)
Setup WNS at SS, 1,066.7 MHz    +50.6 ps            +140.5 ps
Hold at FF (both grades)        +6.6 ps             +6.3 ps
Stage spread                    124.9 ps            116.6 ps
SLVT share                      14.25%              14.27%
Placed cells                    77,522              77,584
Cell area                       11,220 um2          11,225 um2
Hold buffers                    5,981               5,887
Power, 1,200 MHz                30.16 mW            30.18 mW
Power, 1,066.7 MHz              27.14 mW            27.15 mW
Drop VSS / VDD, 1,200 MHz       2.51% / 1.96%       1.99% / 1.73%
Drop VSS / VDD, 1,066.7 MHz     2.25% / 1.76%       1.78% / 1.55%
==============================  ==================  ==================

4.5 What failed or went unchecked
---------------------------------

- The first ``make signoff`` of the release build failed the electrical
  check (section 4.1); the ECO stage's slew repair followed, and the stages
  from the ECO stage on were built again.
- The expected gain of the enable trees was measured before the route only
  (section 3.2); no routed build without them but with the other measures
  was made, so their share of the routed +36.3 ps is not separated.
- The function runs of both configurations drive the core clock at 0.9375 ns
  (design.json); only the power workload runs at 0.8333 ns.
- The TT corner was not tabulated by class.

