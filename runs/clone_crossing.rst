.. ----------------------------------------------------------------------------
.. clone_crossing.rst  S2 stage-control clones and shift-mode crossing hold
.. ----------------------------------------------------------------------------

##########################################################
Run: S2 stage-control clones and shift-mode crossing hold
##########################################################

1 Cause
=======

Release 1.6 left two items open against the requirements.

- The stage-control registers of S2 were not cloned. ``flow/scripts/clone.tcl``
  selected the discrepancy, select, point and read-buffer registers only,
  because the netlist-against-RTL check had paired no clone once the state
  bits were cloned (``closure_trial.rst``, section 4). The S2 state register
  then drove the operand selection of both interpolators' lanes through the
  repair's buffer trees. ``checks/clone_loads.tcl`` judged only the registers
  that the clone report named, so it could not see a required register that
  had never been cloned.
- Shift mode cut hold between ``clk_core`` and ``clk_reg`` with the reason of
  functional mode (the handshake orders the capture). In a shift-mode capture
  cycle one tester edge clocks both domains, and no handshake orders the
  capture.

2 Clones of the S2 state and phase
==================================

Each attempt was built to placement (``make place``, 8 threads) and judged
by ``signoff run ... --only rtl`` on a scratch copy of the 1,200 MHz
configuration whose ``odb`` is that placement.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Attempt
     - Clones of the state
     - Netlist-against-RTL check
   * - 1. One-hot vectors ``state_q[4:0]`` and ``phase_q[3:0]`` with
       ``fsm_encoding = "none"``, so that synthesis keeps the coding and
       the names
     - ``state_q[4]`` (``SELECT``), 4 clones
     - FAIL, 4 of 6 items, 468 s: 1,547 of 12,354 next states and 4 macro
       inputs differ; the 4 clones have no partner, every other clone is
       paired
   * - 2. As 1, with the alias ``selecting`` of ``state_q[SELECT]``
       removed (a probe that moved half the loads of ``state_q[0]`` and
       ``phase_q[0]`` to extra clones had listed ``stage2.selecting`` as an
       RTL register without a partner)
     - as 1 (same netlist, RTL changed only by the alias)
     - FAIL, 4 of 6 items, 440 s: the same 1,547 next states, the same 4
       clones without a partner
   * - 3. One scalar flip-flop a state and a phase, with no vector and no
       attribute (``state_idle_q`` to ``state_select_q``,
       ``phase_fetch_q`` to ``phase_wait_q``), like the scalar ``select_q``
       of the interpolators, whose clones are paired
     - ``state_select_q``, 4 clones
     - PASS, 7 of 7 items, 491 s. 401 of 37,414 compare points rest on the
       random cycles (the EVU memory address bits behind ``[[retimed]]``
       and the restructured products, as in release 1.6)
   * - Probe (not a candidate): attempt 1 with extra clones of
       ``state_q[0]`` and ``phase_q[0]``, half their loads moved
     - 6 clones
     - FAIL, 4,205 of 12,262 next states differ; 203 netlist and 51 RTL
       registers without a partner, every S2 control register among them

The cause of attempts 1 and 2 was not found: the clones of the vector bit
were equal to their original pin for pin (D, clock, scan enable, cell), and
their loads held no path back into the state logic. Attempt 3 is the design:
the bench passes 16 of 16 items with the decode interval unchanged at 2,102
cycles, and the four-state reset simulation and the model cross-check pass
(CI of 3b56727).

On the placement of attempt 3 (3b56727), the clone step judged 73 registers
and cloned 57 of them into 193 clones, at most 23 loads on a driver. The S2
state and phase flip-flops, as the clone check counts their loads (on the
driver's own net, and traced through the repair's buffers):

================================  ======  ======
Driver                            Direct  Traced
================================  ======  ======
``state_select_q``                7       10
``state_select_q_clone1``         19      23
``state_select_q_clone2``         23      23
``state_select_q_clone3``         17      23
``state_select_q_clone4``         18      23
``state_idle_q``                  8       9
``state_common_q``                3       6
``state_drain_q``                 5       5
``state_walk_q``                  4       5
``phase_fetch_q``                 6       8
``phase_evaluate_q``              6       6
``phase_wait_q``                  4       6
================================  ======  ======

3 Clone check
=============

``checks/clone_loads.tcl`` has a section for the registers that the
specification (section 7.4) names for cloning. Every bit of each must be in
the clone report, cloned or judged at one group, and the check fails and
names the register otherwise. It was run on:

- the placement of release 1.6's sources (01ba041, rebuilt to placement in a
  clean clone, since release 1.6's final database is not on this machine):
  CLONE LOADS FAIL, "named registers not in the list:
  stage2.state_idle_q ... stage2.phase_wait_q" (no flip-flop of those names,
  and no S2 state clone, in that database);
- the placement of attempt 3 with the planted fault ``clone_missing``
  (``tests/faults/clone_missing.tcl``: the four ``state_select_q`` clones
  renamed, the S2 state and phase rows dropped from the report): CLONE
  LOADS FAIL with the same message;
- the placement of attempt 3: CLONE LOADS PASS, 193 clones, at most 23 loads.

4 Hold between the clocks in shift mode
=======================================

``constraints/shift.sdc`` checks hold between the two clocks' registers with
no exception, and the flow's form of ``constraints/func.sdc`` keeps the same
check (both clocks' first edges at 0), so that repair meets it; functional
mode still cuts it for sign-off. Two scan-enable exceptions of a first
version matched no path (sign-off's ``exceptions`` check at placement in CI
of 3b56727) and were removed (22cc4ba).

``speed/crossing_hold.tcl`` reports the hold of every crossing endpoint at
FF. On the clock-tree database of attempt 1, with placement parasitics:

==============================  =========  ===========  ==========================
Direction                       Endpoints  Worst hold   Endpoint
==============================  =========  ===========  ==========================
``clk_reg`` to ``clk_core``     112        +15.2 ps     ``registers.mode_sync.meta_q``
``clk_core`` to ``clk_reg``     35         +123.7 ps    ``registers.reg_rdata[15]``
==============================  =========  ===========  ==========================

The shift-mode constraints and the flow's form gave the same figures. With
release 1.6's constraints (01ba041) the script stops with CROSSING HOLD FAIL,
"no hold path from clk_reg registers to clk_core registers", since the cut
removes every such path.

5 Release build
===============

The release build was made in a clean clone of 22cc4ba with an empty build
folder (``make views``; 8 threads, 14 in detailed routing). Stage times:
synthesis 150 s, floorplan 91 s, placement 294 s, clock tree 468 s, global
route 381 s (no overflow; M2 63.2%, M3 42.2%, M4 45.3%), detailed route
1,092 s (0 violations), ECO 1,451 s, final 236 s, GDS 13 s. The ECO stage read
setup +50.3 ps and hold +8.3 ps on the extracted routed database, repaired 47
pins over their slew limit with one resize and one buffer, and routed them
again with 0 violations.

On the final database, at FF with the extracted parasitics and the
shift-mode constraints of either grade, ``speed/crossing_hold.tcl`` gave:

==============================  =========  ===========  ==============================
Direction                       Endpoints  Worst hold   Endpoint
==============================  =========  ===========  ==============================
``clk_reg`` to ``clk_core``     112        +29.8 ps     ``registers.failures_q[0]``
``clk_core`` to ``clk_reg``     35         +118.4 ps    ``registers.acknowledge_sync.meta_q``
==============================  =========  ===========  ==============================

The path into ``failures_q[0]`` starts at the held operation bit
``registers.op_write_q`` (clocked at 36.9 ps) and passes two hold buffers to a
capture clock at 149.9 ps.

``make signoff`` of a61c298 then ran the recorded sign-off at both grades, the
own checks and the views check:

- 1,200 MHz: SIGNOFF FAIL, 29 checks passed, ``faults`` 9 of 10: the planted
  fault ``slvt_swap`` (12,000 swaps to SLVT) left this placement at 27.36%
  SLVT, under the 28% bar, so the check passed on it. 46a1ddc swaps every
  RVT cell with a twin (75.20% on the placement of attempt 3, SLVT SHARE FAIL),
  and the recorded run at 1,200 MHz was made again at 46a1ddc on the same
  database: SIGNOFF PASS (30 checks, faults 10 of 10).
- 1,066.7 MHz: SIGNOFF PASS (29 checks).
- Own checks 9 of 9: clone loads 193 clones, at most 23 loads; stage spread
  78.5 ps (EVU 0 stage 1 to recovery stage 1); SLVT 9.48%; scan shift 8 of 8
  chains; spare cells 17.71 um, 1.72%.
- Views check: PASS at both grades (abstract byte-equal to release 1.5's).

============================  ================  ================
Figure                        1,200 MHz         1,066.7 MHz
============================  ================  ================
Setup at SS, ``func``         +49.4 ps          +153.6 ps
Setup at SS, ``shift``        +235.2 ps         +339.4 ps
Hold at SS and FF             +26.9, +8.3 ps    +26.9, +8.3 ps
Power at SS, workload         29.90 mW          26.88 mW
Static drop                   1.98% (VSS)       1.77% (VSS)
============================  ================  ================

The release run (``make signoff-release``) was not run.
