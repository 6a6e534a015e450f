.. ----------------------------------------------------------------------------
.. clean_signoff.rst  make signoff from a clean checkout of 014d0ff
.. ----------------------------------------------------------------------------

#################################################
Run: make signoff from a clean checkout (014d0ff)
#################################################

1 What ran
==========

A fresh clone of commit 014d0ff, with an empty build folder, ran
``make signoff``: synthesis to GDS through the content-hashed stages, then
``signoff run signoff/sabang_rsd.toml -j 11 --record`` and the project's own
checks (``make own-checks``). Detailed routing still stops after the router's
first pass (``DETAILED_ROUTE_END_ITERATION`` = 0 at that commit). The build
carries the rebalanced datapaths, the word-flop synthesis mapping, the M8
straps over the macros, the global-route capacity held back on M2 to M4, and
the ECO stage that extracts in a session of its own (``eco_patches.rst``).
The whole command took 9,568 s.

======================  ==========
Stage                   Time (s)
======================  ==========
synthesis               330
floorplan               201
placement               723
clock tree              346
global route            726
detailed route          2,698
ECO                     181
final report            480
GDS                     22
sign-off and own        3,861
checks
**total**               **9,568**
======================  ==========

Detailed routing ran on 12 threads. Its first pass took 38 min 51 s and left
15,036 violations, against 52 to 61 min and 16,857 on the build of 6234ef8.

2 Global route
==============

No overflow. With 70% of M2, 50% of M3 and 35% of M4 held back, M2's demand
fell from 164,893 to 127,477 and M5 and M6 took more of the wiring.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              205130        127477           62.14%             0 /  0 /  0
   M3              555722        238084           42.84%             0 /  0 /  0
   M4              504699        198535           39.34%             0 /  0 /  0
   M5              784910         70663            9.00%             0 /  0 /  0
   M6              586688         75300           12.83%             0 /  0 /  0
   M7              587810           736            0.13%             0 /  0 /  0

The clock tree stage inserted 3,552 hold buffers (4,850 on 6234ef8). The
codeword-buffer SRAM clocks still arrive about 165 ps after the registers
that the tree report names (458 ps against 293 ps at the slow corner),
because their access gates hang on the nearest ungated register's leaf net,
about 50 um away.

3 Sign-off verdict
==================

.. code-block:: text

   SIGNOFF FAIL sabang_rsd (not signed off): 21 passed; failed: ir, clocks;
   open: rtl, routing, drc, lvs, slack, faults; not applicable: frozen,
   antenna, rebuilt, levels, record

``ir`` and ``clocks`` failed only through their pending rows, under which
nothing failed any more (``nothing fails under the pending row ...: remove
the row``); both rows were removed after this run. Figures:

* Setup +34.3 ps at SS in func (+12.4 ps on 6234ef8).
* Hold at FF -2.2 ps on 1 of 25,515 endpoints, func and shift
  (``recovery.cb_wdata[46]`` into ``g_buffer[1]`` ``wd_in[46]``); -11.6 ps on
  8 endpoints before. Hold at SS and TT is met.
* Static drop: VDD 1.79% (11.3 mV at ``g_buffer[2]``) and VSS 2.27%
  (14.3 mV at ``g_buffer[0]``), against 2.5%. It was 4.99% and 2.72% without
  M8 over the macros.
* Clock slew at most 28.9 ps at TT (61.5 ps on one pin before).
* Power 31.3 mW on the workload at SS.
* Routing rules: 35 of 39 items fail from the unfinished route, M2
  end-of-line keep-out 4,617 and M2 shorts 858 the largest; no minimum-area
  item.
* DRC: 9 rule classes beyond a stock block's, none with more than 24
  markers; V1.M2.EN.2 and the missing GDS wires are gone.
* LVS: 777 shorts.
* rtl: 3,609 of 12,129 registers' next states differ from the RTL (section 5).
* faults: the stage-balance fault cannot be judged while the clean project
  fails that check (205.7 ps in the fault run).

4 Own checks
============

.. code-block:: text

   own checks: 5 passed, 1 open, 0 failed

XPROP PASS, SCAN SHIFT PASS (eight chains, 0 wrong bits), SLVT SHARE PASS
(13,420 of 77,082 cells, 17.41%), CLONE LOADS PASS (174 clones, at most 23
loads), FLOORPLAN CHECK PASS. Stage balance fails at 227.7 ps against
140.6 ps: recovery stage 2 has 95.1 ps of slack and recovery stage 3 322.8 ps.

5 Netlist against RTL
=====================

The check listed 31 RTL registers and 181 netlist registers without a partner:
``stage2.state_q[0]`` to ``[2]`` on the RTL side against ``state_q[0]`` to
``[4]`` in the netlist, 23 more RTL flip-flops absent from the netlist (bits of
the evaluator's ``power_q``, ``lane_on_q`` bits of both interpolators,
``next_job_q[18]`` of both EVUs, ``first_unit_q``, ``step0_q``, ``close0_q``),
and in the netlist the 174 register clones and the two leaf copies of the
stage-2 clock gate that clock the EVU SRAM gates. To find the stage that
breaks the pairing, the same check (``signoff run ... --only rtl``) was run
on earlier databases of this build, each copied in place of the final one:

==========================  ======================================  =========
Database of 014d0ff         Result                                  Time (s)
==========================  ======================================  =========
floorplan (scan swapped)    every item passes; only the pending     1,231
                            row fails, having nothing under it
placement (clones, chains)  3,607 registers and 4 macro inputs      741
                            differ; 31 RTL and 179 netlist
                            registers unpaired
final                       3,609 registers and 6 macro inputs      whole run
                            differ; 31 and 181 unpaired
==========================  ======================================  =========

So synthesis keeps what the check needs, and the pairing breaks at placement,
where ``clone.tcl`` clones the stage-2 control and discrepancy registers; the
two further macro inputs (the EVU SRAM clocks) differ from the clock tree on.
A trial that listed the 23 absent RTL registers and the state register under
``[[retimed]]`` left 3,723 registers differing, and was dropped. ``equiv``,
which compares the final netlist with the synthesized one, passes.

6 Hand-off views
================

``make views`` then ran in the same checkout and wrote ``build/views``: the
GDS, the abstract LEF, the netlist, the SPEF, the SDC, and a Liberty model for
each corner written in a session of its own. The fast model's clock-to-output
at ``out_valid`` starts at 232.7 ps against 404.8 ps in the slow one.
