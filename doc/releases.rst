.. ----------------------------------------------------------------------------
.. releases.rst  Releases of the decoder block and their rebuild
.. ----------------------------------------------------------------------------

######################################
Sabang-RSD release notes
######################################

1 Design and releases
=====================

Sabang-RSD is a re-encoded low-complexity Chase soft-decision decoder for
RS(458,410) over GF(2^10), hardened as one flat ASAP7 block (``sabang_rsd``)
with eight SRAM macros. Up to release 1.5 it had one core clock of
1,066.7 MHz. From release 1.6 one layout is judged at two speed grades of the
core clock, 1,066.7 MHz and 1,200 MHz. Each release is one commit of this
repository with its build, its sign-off runs and its release run. Releases
1.1 to 1.8 passed sign-off: the machine's ``signoff`` command gave SIGNOFF
PASS on every configuration of the release, and every own check passed on
the same database. The GDS of every release from 1.0 to 1.7 breaks M8.S.1 at
the same 72 places, where the M8 straps over two codeword buffers that stand
back to back, 0.02 um apart, end 20 nm from each other; sign-off's sampled
windows did not meet them. Release 1.8 is the first release whose GDS does
not, and it supersedes releases 1.0 to 1.7. Only SIGNOFF PASS is signed off.

The table lists the releases, newest first, with the run record that holds
each one's build and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 9 10 45 20 16

   * - Release
     - Commit
     - Content
     - Sign-off
     - Record
   * - 1.8
     - 87120ba
     - One M8 strap across each back-to-back pair of codeword buffers, and
       the whole-die supply spacing check
     - SIGNOFF PASS at both grades; release run not made
     - ``runs/supply_space.rst``
   * - 1.7
     - 46a1ddc
     - Clones of the S2 stage-control registers, and hold between the clocks
       checked in shift mode, on a new layout
     - SIGNOFF PASS at both grades, but the GDS breaks M8.S.1 at 72 places;
       release run not made
     - ``runs/clone_crossing.rst``
   * - 1.6
     - 4a914a3
     - A 1,200 MHz speed grade, judged with the 1,066.7 MHz grade on one
       layout
     - SIGNOFF PASS at both grades; release run SIGNOFF PASS (31 checks),
       but the GDS breaks M8.S.1 at 72 places
     - ``runs/speed.rst``
   * - 1.5
     - 1559fc0
     - Power recovery on a new base with release 1.4's function
     - SIGNOFF PASS, release run PASS, but the GDS breaks M8.S.1 at 72
       places
     - ``runs/power.rst``
   * - 1.4
     - e4c60d2
     - Release 1.3 with ECO 2 made in metal alone
     - SIGNOFF PASS, release run PASS, but the GDS breaks M8.S.1 at 72
       places
     - ``runs/eco2.rst``
   * - 1.3
     - 8d9b5ad
     - ECO 1 in the sources, 62 spare-cell clusters, a new build
     - SIGNOFF PASS, release run PASS, but the GDS breaks M8.S.1 at 72
       places
     - ``runs/release13.rst``
   * - 1.2
     - 65370a6
     - Release 1.1 with ECO 1 made on its routed database
     - SIGNOFF PASS, release run PASS, but the GDS breaks M8.S.1 at 72
       places
     - ``runs/eco1.rst``
   * - 1.1
     - 73a3170
     - The first signed-off build
     - SIGNOFF PASS, release run PASS, but the GDS breaks M8.S.1 at 72
       places
     - ``runs/stage_clone.rst``
   * - 1.0
     - b2a4eb2
     - The first release build, which missed the stage-slack spread
     - not signed off; the GDS breaks M8.S.1 at 72 places
     - ``runs/clean_release.rst``

The RTL was frozen at commit 19af122. The frozen outline is the one placed by
the CI run at 444c011 (``runs/place_ci.rst``): die 189.000 um wide and
151.200 um high (28,576.8 um2), core 183.600 um wide and 146.880 um high
(26,967.2 um2). An RTL change after the freeze needs a reason from a report,
a review finding or a failing test. The changes made under that rule are
given with the release that took them.

2 Release 1.8
=============

2.1 Content
-----------

Release 1.8 (87120ba) changes the supply grid alone. Over each pair of
codeword buffers that stand back to back, 0.02 um apart, every M8 strap runs
unbroken across both macros (specification, section 7.3). The GDS of each
release from 1.0 to 1.7 breaks M8.S.1 at 72 places there, two strap ends
20 nm apart, which the windows that sign-off's DRC samples do not hold. The
new own check ``checks/supply_space.py`` measures every M8 and M9 gap of the
final GDS over the whole die, short edges and corners included, against the
spacing of its edge-length class. The RTL and the constraints are those of
release 1.7, the placement and signal routing equal release 1.7's in every
figure compared (cells, cell area, wire length, slacks), and the views
written from the new database are byte-equal to
release 1.7's in ``handoff/``. The record is ``runs/supply_space.rst``.

2.2 Sign-off and rebuild
------------------------

The release was built in a clean clone of 0f8f52a with an empty build folder
(``make gds`` and ``make views``). At 87120ba, which changes no input of the
flow, the same clone ran the recorded sign-off runs of
``signoff/sabang_rsd_1200.toml`` and then ``signoff/sabang_rsd.toml``, the
own checks with the stage balance at each grade, and the views check at both
grades (the recipe of ``make signoff``, with the views just written). It
gave SIGNOFF PASS (30 checks, faults 10 of 10) on
``signoff/sabang_rsd_1200.toml`` and SIGNOFF PASS (29 checks) on
``signoff/sabang_rsd.toml``, 10 of 10 own checks, and the views check passed
at both grades, in 4,578 s. The recorded figures equal release 1.7's in
``runs/signoff.csv``.
The release run (``make signoff-release``) was not run on release 1.8.
Figures are in ``runs/signoff.csv``. In a clean clone checked out at the
release commit, with an empty build folder, the commands are ``make views``
and ``make signoff``.

2.3 Targets
-----------

The figures come from the recorded sign-off runs and the own checks and views
check at 87120ba.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Target
     - Required
     - 1,200 MHz
     - 1,066.7 MHz
   * - M8 and M9 spacing over the whole die
     - no gap under the spacing of its edge-length class (40, 43, 46 nm)
     - none (``checks/supply_space.py``)
     - the same layout
   * - Power at SS on the workload
     - at most 32.5 mW and 28.9 mW
     - 29.90 mW
     - 26.88 mW
   * - Static drop
     - at most 2.5% per rail
     - 1.97% (VSS), 1.69% (VDD)
     - 1.77% (VSS), 1.52% (VDD)
   * - Setup at SS, ``func``
     - not negative
     - +49.4 ps
     - +153.6 ps
   * - Setup at SS, ``shift``
     - not negative
     - +235.2 ps
     - +339.4 ps
   * - Hold at SS and FF
     - not negative, and at least +2 ps at FF
     - +26.9, +8.3 ps
     - +26.9, +8.3 ps
   * - Hold between the clocks in ``shift`` at FF
     - checked, not negative
     - 147 endpoints, least +29.8 ps (``speed/crossing_hold.tcl``)
     - the same
   * - Function
     - the locked testbench passes, decode interval at most 3,600 cycles
     - 16 of 16 items, 2,102 cycles. Gate-level 24 of 24
     - 16 of 16 items, 2,102 cycles. Gate-level 24 of 24
   * - Coverage, mutants
     - 90%, and 85% and 70%
     - 99.7% and 98.8%. 26 of 30 (1 more equivalent) and 18 of 20
     - 99.7% and 98.8%. 26 of 30 (1 more equivalent) and 18 of 20
   * - Stage-slack spread
     - at most 125.0 ps and 140.6 ps
     - 78.5 ps
     - 78.5 ps
   * - Clones of the broadcast and S2 stage-control registers
     - from placed timing, at most 24 loads a copy, in the scan chains,
       ``rtl`` and ``equiv`` passing
     - 57 registers with 193 clones, at most 23 loads; ``state_select_q``
       4 clones; both checks pass; 8 of 8 chains shift
     - the same layout
   * - SLVT share
     - at most 28% of cells
     - 9.48% (7,338 of 77,436 cells)
     - the same layout
   * - Spare cells
     - every cell within 20 um of a cluster, at most 2% of the cell area
     - 17.71 um, 1.72% (1,550 cells in 62 clusters)
     - the same layout
   * - Abstract
     - equal pin for pin to release 1.5's
     - 187 of 187 pins equal
     - the same
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks, faults 10 of 10)
     - SIGNOFF PASS (29 checks)

On the same RTL, release 1.7's runs caught 27 and 26 of 30 mutants; here
both grades caught 26 of 30. The survivors of the 1,200 MHz run are the
stuck-at-1 enables of the S1 stage gate and of ``g_buffer[2]``'s clock gate,
an inverted reset constant of ``load_done_q`` in S2 and the stuck-at-0 on
``phase_evaluate_q``'s FETCH-to-EVALUATE step; whether release 1.7's draw
held the same mutants was not compared.

2.4 Work closed in release 1.8
------------------------------

- one M8 strap across each back-to-back pair of codeword buffers, so that no
  two strap ends face each other across the macros' 0.02 um gap
- the whole-die supply spacing check ``checks/supply_space.py`` in the own
  checks, with its seven small test layouts in CI

3 Release 1.7
=============

3.1 Content
-----------

Release 1.7 (46a1ddc) closes two items that release 1.6 left against the
requirements, in one new layout judged at both grades. No behaviour at the
ports changes.

- The stage-control registers of S2 are cloned from placed timing like the
  other broadcast registers. The S2 state and phase are now one scalar
  flip-flop a state (``state_idle_q`` to ``state_select_q`` and
  ``phase_fetch_q`` to ``phase_wait_q``) instead of enumerated vectors, so that
  synthesis keeps each under its RTL name and the netlist-against-RTL check
  pairs its clones (specification, section 7.4). ``state_select_q``, which
  selects the operands of both interpolators' lanes, gets four clones; the
  other state and phase flip-flops drive one group of loads each. The clone
  check fails when a register that the specification names for cloning is
  missing from the flow's clone report, and the planted fault
  ``clone_missing`` shows it. This is an RTL change after the freeze: its
  reason is the requirement and design-review finding F4. Two earlier
  codings (one-hot vectors kept by synthesis, with and without a second name
  for the select bit) left the clones unpaired (``runs/clone_crossing.rst``).
- Shift mode checks hold between ``clk_core`` and ``clk_reg``: a capture
  cycle clocks both domains on one tester edge (specification, sections 6.5
  and 8.3). The flow's form of the functional constraints keeps the same
  check, so that repair meets it; functional sign-off still cuts it, since
  the handshake orders each capture there. The hand-off shift-mode
  constraints of both grades follow.

3.2 Sign-off and rebuild
------------------------

The release was built in a clean clone of 22cc4ba with an empty build
folder: ``make views`` ran the flow to GDS and wrote the views, and a61c298
commits them. ``make signoff`` of a61c298 then judged the one layout with
both configurations, first the 1,200 MHz one, which carries the planted
faults. That run failed one planted fault: ``slvt_swap`` swapped 12,000 cells
to SLVT, which left this layout's placement at 27.36%, below the 28% bar, so
the check rightly passed. 46a1ddc swaps every RVT cell that has a twin
(75.20%), and the recorded 1,200 MHz run was made again at 46a1ddc on the same
database. It gave SIGNOFF PASS (30 checks, faults 10 of 10) on ``signoff/sabang_rsd_1200.toml``, and the run of
``make signoff`` gave SIGNOFF PASS (29 checks) on ``signoff/sabang_rsd.toml``. The own checks,
with the stage balance at each grade, gave 9 of 9, and the views check passed
at both grades. The release
run (``make signoff-release``) was not run on release 1.7. Figures are in
``runs/signoff.csv``. In a clean clone checked out at 46a1ddc, with an empty
build folder, the commands are ``make views`` and ``make signoff``.

3.3 Targets
-----------

The figures come from the recorded sign-off runs (1,200 MHz at 46a1ddc,
1,066.7 MHz at a61c298) and the own checks and views check of ``make
signoff`` at a61c298.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Target
     - Required
     - 1,200 MHz
     - 1,066.7 MHz
   * - Power at SS on the workload
     - at most 32.5 mW and 28.9 mW
     - 29.90 mW
     - 26.88 mW
   * - Static drop
     - at most 2.5% per rail
     - 1.98% (VSS)
     - 1.77% (VSS)
   * - Setup at SS, ``func``
     - not negative
     - +49.4 ps
     - +153.6 ps
   * - Setup at SS, ``shift``
     - not negative
     - +235.2 ps
     - +339.4 ps
   * - Hold at SS and FF
     - not negative, and at least +2 ps at FF
     - +26.9, +8.3 ps
     - +26.9, +8.3 ps
   * - Hold between the clocks in ``shift`` at FF
     - checked, not negative
     - 147 endpoints, least +29.8 ps (``speed/crossing_hold.tcl``)
     - the same
   * - Function
     - the locked testbench passes, decode interval at most 3,600 cycles
     - 16 of 16 items, 2,102 cycles. Gate-level 24 of 24
     - 16 of 16 items, 2,102 cycles. Gate-level 24 of 24
   * - Coverage, mutants
     - 90%, and 85% and 70%
     - 99.7% and 98.8%. 27 of 30 and 18 of 20 at 1,200 MHz, 26 of 30 and 18 of 20 at 1,066.7 MHz
     - 99.7% and 98.8%. 27 of 30 and 18 of 20 at 1,200 MHz, 26 of 30 and 18 of 20 at 1,066.7 MHz
   * - Stage-slack spread
     - at most 125.0 ps and 140.6 ps
     - 78.5 ps
     - 78.5 ps
   * - Clones of the broadcast and S2 stage-control registers
     - from placed timing, at most 24 loads a copy, in the scan chains,
       ``rtl`` and ``equiv`` passing
     - 57 registers with 193 clones, at most 23 loads; ``state_select_q``
       4 clones; both checks pass; 8 of 8 chains shift
     - the same layout
   * - SLVT share
     - at most 28% of cells
     - 9.48% (7,338 of 77,436 cells)
     - the same layout
   * - Spare cells
     - every cell within 20 um of a cluster, at most 2% of the cell area
     - 17.71 um, 1.72% (1,550 cells in 62 clusters)
     - the same layout
   * - Abstract
     - equal pin for pin to release 1.5's
     - 187 of 187 pins equal
     - the same
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks, faults 10 of 10)
     - SIGNOFF PASS (29 checks)

3.4 Work closed in release 1.7
------------------------------

- the S2 stage-control flip-flops cloned from placed timing, with the
  netlist-against-RTL check pairing the clones
- the clone check's list of the registers that the specification names for
  cloning, and the planted fault ``clone_missing``
- hold between ``clk_core`` and ``clk_reg`` checked in shift mode and met at
  FF, with ``speed/crossing_hold.tcl``, and the hand-off shift-mode
  constraints of both grades

4 Release 1.6
=============

4.1 Content
-----------

Release 1.6 (4a914a3) adds a 1,200 MHz grade of the core clock to the
1,066.7 MHz grade, and both grades are judged on one layout. The core clock
is eight times the read channel's symbol clock at both grades (150 Msymbol/s
at the new one), so the function, the decode latency and every cycle count
are those of release 1.5. The RTL, the testbench and the cases are
unchanged since 1559fc0. Each grade has its own sign-off configuration,
``signoff/sabang_rsd.toml`` at 1,066.7 MHz and ``signoff/sabang_rsd_1200.toml``
at 1,200 MHz, and both include ``signoff/sabang_rsd_common.toml`` for the
views, macros, crossings and structure that they share. The mode constraints
of both grades come from one source. ``constraints/grade.tcl`` gives each
grade's core period and port budgets to ``constraints/func.sdc`` and
``constraints/shift.sdc``, selected by ``SABANG_GRADE``, and the flow
implements against grade 1200 (specification, sections 6.1 and 8.1).

The table gives the locked limits and goals that differ between the grades.
Uncertainty, the register port, the scan budgets as shares of the period and
the static drop limit of 2.5% per rail are the same at both.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Limit
     - 1,066.7 MHz (``sabang_rsd.toml``)
     - 1,200 MHz (``sabang_rsd_1200.toml``)
   * - Core period
     - 937.5 ps
     - 833.3 ps
   * - ``in_*`` input delay
     - 375 ps
     - 334 ps
   * - ``out_*`` output delay
     - 470 ps
     - 418 ps
   * - Crossing and reset bound
     - 0.9375 ns
     - 0.8333 ns
   * - Macro power (256x64, 128x64, 64x28)
     - 1.5, 1.5 and 0.4 mW
     - 1.69, 1.69 and 0.45 mW
   * - Power on the workload at SS
     - at most 28.9 mW
     - at most 32.5 mW (28.9 mW x 1,200 / 1,066.7)
   * - Stage-slack spread
     - at most 140.6 ps
     - at most 125.0 ps

Release 1.5's layout, timed at 1,200 MHz, missed setup at SS by 53.6 ps on
63 endpoints, 52 of them stage clock-gate enables driven from the core reset,
and its VSS drop at the grade's macro power was 2.51% with 30.16 mW on the
workload (``runs/speed.rst``, section 2). A first build of the stock flow at
grade 1200, without the measures below, gave setup +15.0 ps, hold +5.0 ps at
FF and 30.17 mW at 1,200 MHz, and a VSS drop of 2.52%, which fails
(``runs/speed.rst``, section 3.5). Release 1.6 takes these measures:

- The enable nets of the split stage gates get buffer trees by location at
  the clock-tree stage, and the core reset's branch into the enables' logic
  starts at the reset register's own output (``flow/scripts/enable_tree.tcl``,
  specification section 8.2).
- Setup is repaired to a margin of 15 ps after the tree and at global route,
  so that the route's loss on SRAM write-data pins falls inside the margin
  (``runs/speed.rst``, section 3.3).
- The hold margin stays at 15 ps, now derived from the route's measured hold
  loss on release 1.5 (specification, section 8.2).
- The M8 grid between the macros has two straps of each net every 2.7 um
  (specification, section 7.3). The VSS drop at 1,200 MHz is 1.99%, against
  2.51% on release 1.5's layout.
- The ECO stage also repairs slew on the extracted routed database. Drivers of
  pins over their limit at either corner are sized up, and loads at the end of
  a long wire get a buffer at their centre. In the release build it sized up
  one SRAM write-data inverter and buffered eight scan-enable pins
  (``5_4_eco.log``).

The views are one abstract, one pair of timing models (SS and FF) for both
grades, and four mode constraints. ``sabang_rsd_func.sdc`` and
``sabang_rsd_shift.sdc`` keep their names and hold grade 1066, and
``sabang_rsd_1200_func.sdc`` and ``sabang_rsd_1200_shift.sdc`` hold grade
1200. The models are written once, since models written at both grades on
release 1.5's final database had 611 of their 612 tables equal in every value
and the last one within 0.13 fs (``flow/scripts/views.tcl``). The views check
compares the abstract pin for pin with release 1.5's
(``handoff/release_1.5/sabang_rsd.lef``) and judges each grade's SDC periods
and port budgets.

4.2 Sign-off and rebuild
------------------------

The release was built in a clean clone of 024d5d0 with an empty build
folder. ``make views`` ran the flow to GDS and wrote the views. At 08fec39,
which adds the slew repair to the ECO stage, ``make views`` in the same clone
ran the ECO, final and GDS stages again on the same route and wrote the views
again, and 4a914a3 commits them. ``make signoff`` of 4a914a3 then judged the
one layout with both configurations, first the 1,200 MHz one, which carries
the planted faults and the release run. It gave SIGNOFF PASS on
``signoff/sabang_rsd_1200.toml`` (30 checks, 9 of 9 planted faults caught)
and SIGNOFF PASS on ``signoff/sabang_rsd.toml`` (29 checks). The own checks,
with the stage balance at each grade, gave 9 of 9, and the views check passed
at both grades. The release run of the 1,200 MHz configuration
(the command of ``make signoff-release`` with six jobs) gave
SIGNOFF PASS with 31 checks, 10 of 10 planted faults caught and 16 of 16 figures matching the record (about 55 minutes, beside the recorded run of the base grade).
Figures are in ``runs/signoff.csv``.

The release commit holds every locked file, so it is rebuilt without the
steps of section 11.2. In a clean clone checked out at 4a914a3, with an empty
build folder, the commands are:

.. code-block:: sh

    make views
    make signoff
    make signoff-release

``make signoff-release`` compares its figures with the record that
``make signoff`` wrote, so it must follow a recorded run of the same build.

4.3 Targets
-----------

The figures come from the recorded sign-off runs of 4a914a3 and the own
checks and views check of the same ``make signoff``. The table gives the
targets that are judged at each grade.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Target
     - Required
     - 1,200 MHz
     - 1,066.7 MHz
   * - Power at SS on the workload
     - at most 32.5 mW and 28.9 mW
     - 30.18 mW
     - 27.15 mW
   * - Limits
     - every limit of the grade's limits file
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
   * - Static drop
     - at most 2.5% per rail
     - VDD 1.73%, VSS 1.99%
     - VDD 1.55%, VSS 1.78%
   * - Setup at SS, ``func``
     - not negative
     - +36.3 ps
     - +140.5 ps
   * - Setup at SS, ``shift``
     - not negative
     - +353.8 ps
     - +458.0 ps
   * - Hold at SS and FF
     - not negative, and at least +2 ps at FF
     - +27.1 ps at SS, +6.3 ps at FF
     - +27.1 ps at SS, +6.3 ps at FF
   * - Function
     - the locked testbench passes, decode interval at most 3,600 cycles
     - 16 of 16 items, 2,102 cycles. Gate-level 24 of 24
     - 16 of 16 items, 2,102 cycles. Gate-level 24 of 24
   * - Coverage, mutants
     - 90%, and 85% and 70%
     - 99.7% and 98.8%. 28 of 30 and 18 of 20
     - 99.7% and 98.8%. 28 of 30 and 18 of 20
   * - Stage-slack spread
     - at most 125.0 ps and 140.6 ps
     - 116.6 ps
     - 116.6 ps
   * - Mode constraints
     - the grade's period and port budgets (views check)
     - views check passes
     - views check passes
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks)
     - SIGNOFF PASS (29 checks)

The next table gives the targets of the layout itself, which do not depend
on the grade.

.. list-table::
   :header-rows: 1
   :widths: 22 36 24 18

   * - Target
     - Required
     - Measured
     - Run
   * - Own checks
     - every one passes
     - 9 of 9
     - ``make own-checks``
   * - SLVT share
     - at most 28% of cells
     - 14.27% (11,072 of 77,584 cells)
     - own checks
   * - Clones
     - at most 24 loads each
     - 57 registers with 191 clones, at most 23 loads on a copy
     - own checks
   * - Scan
     - shift simulation passes on every chain
     - 8 of 8 chains shift (1,760 or 1,761 flip-flops in chains 0 to 6, 49
       in chain 7)
     - own checks
   * - Spare cells
     - every cell within 20 um of a cluster, at most 2% of the cell area
     - 17.68 um, 1.72% (1,550 cells in 62 clusters)
     - own checks
   * - Abstract
     - equal pin for pin to release 1.5's
     - 187 of 187 pins equal. The file is byte-equal to release 1.5's
     - ``make views-check``
   * - Cell count
     - at most 96,000
     - 72,304 after synthesis, 77,584 placed
     - sign-off run
   * - Release run
     - SIGNOFF PASS with ``--release`` on ``sabang_rsd_1200.toml``
     - SIGNOFF PASS, 31 checks, faults 10 of 10, record 16 of 16
     - ``make signoff-release``

4.4 Work closed in release 1.6
------------------------------

Release 1.6 closed the following:

- the timing, drop and power of release 1.5's layout at 1,200 MHz, with the
  tools that class its endpoints, report its worst paths and trace the hold
  lost through the route (``speed/``, ``runs/speed.rst``)
- the grade table in ``constraints/grade.tcl``, the configuration of each
  grade with their shared settings, the 1,200 MHz grade's locked limits, and
  the workload run at each grade's own core period
- ``make signoff`` at both grades on one layout, with the stage-balance own
  check at each grade, and the early sign-off of CI for both configurations
- the enable trees at the clock-tree stage, the setup margin of 15 ps, and
  the hold margin of 15 ps derived from the route's measured loss
- the M8 grid between the macros
- the ECO stage's slew repair
- the clocks and timing budgets of both grades in the specification
  (sections 6.1 and 8)
- the views of both grades (four mode constraints, one pair of timing models),
  the views check at each grade's budgets, and release 1.5's abstract as the
  reference

5 Release 1.5
=============

5.1 Content
-----------

Release 1.5 (1559fc0) recovers power on a new base that has release 1.4's
function, at 27.14 mW on the workload against release 1.4's 32.13 mW. The
tree builder builds trees for the clock ports only, so each of the 681 leaf
clock gates drives its registers directly instead of through three BUFx12,
and the tree has no dummy loads (``runs/power.rst``, specification section
7.6). With correction disabled, stage 3 writes nothing into the codeword
buffer, which a proof in the specification (section 3.7) shows changes no
output.

ECO 2 joins the main sources (RTL, model, cases, interface document and
specification), and its configuration ``signoff/sabang_rsd_eco2.toml``, its
patches in ``eco/``, its make targets and its CI group leave main.
``signoff/sabang_rsd_eco2.limits.toml`` stays as release 1.4's locked limits,
as ``signoff/sabang_rsd_eco1.limits.toml`` stays for release 1.2. The
testbench ``tb/sabang_rsd_tb.sv``, its pending list ``tb/pending`` and the
workload's cases ``tests/cases/workload.hex`` are locked copies, which the
lock check of every sign-off run compares.

5.2 Sign-off
------------

In a clean clone with an empty build folder, ``make views`` built the flow at
fddf8f7, and ``make signoff`` at 1559fc0, which changed no flow input, kept
those stages and gave SIGNOFF PASS with 30 checks, every own check passing
(8 of 8) and the views check passing. The release run of the same commit
(``make signoff-release``, about 46 minutes) then ended in SIGNOFF PASS with
31 checks, 10 of 10 planted faults caught and 16 of 16 figures matching the
record. The power recovery, its analysis and measures are in
``runs/power.rst``.

5.3 Targets
-----------

The figures come from the recorded sign-off run of 1559fc0 in a clean clone
and the own checks of the same ``make signoff`` (``runs/signoff.csv`` at
9eaef78).

.. list-table::
   :header-rows: 1
   :widths: 20 27 38 15

   * - Target
     - Required
     - Measured
     - Run
   * - Power at SS on the workload
     - at most 28.9 mW (release 1.4: 32.13 mW)
     - 27.14 mW
     - sign-off run
   * - Limits
     - every limit of ``signoff/sabang_rsd.limits.toml``
     - SIGNOFF PASS, 30 checks. Static drop 2.25% (limit 2.5%)
     - sign-off run
   * - Setup at SS
     - not negative
     - +50.6 ps (release 1.4: +43.4 ps)
     - sign-off run
   * - Hold at SS and FF
     - not negative, at least +2 ps at FF
     - +15.3 ps at SS, +6.6 ps at FF (release 1.4: +0.1 ps)
     - sign-off run
   * - Function
     - the locked testbench passes, decode interval at most 3,600 cycles
     - 16 of 16 items, 2,102 cycles. Gate-level 24 of 24
     - sign-off run
   * - Own checks
     - every one passes
     - 8 of 8 (stage spread 124.9 ps, SLVT 14.25%, clones at most 23 loads)
     - ``make own-checks``
   * - Abstract
     - equal pin for pin to release 1.4's
     - 187 of 187 pins equal. Not byte-equal, since release 1.4's abstract
       lists the supply pins first. The file is byte-equal to release 1.3's
     - ``make views-check``
   * - Sign-off
     - SIGNOFF PASS, then the release run
     - SIGNOFF PASS (30 checks). Release run SIGNOFF PASS (31 checks, faults
       10 of 10, record 16 of 16)
     - sign-off and release runs

5.4 Work closed in release 1.5
------------------------------

Release 1.5 closed the following:

- ECO 2 in the RTL, model, cases, interface document and specification, with
  its configuration, patches, make targets and CI group out of main
- the proof that with correction disabled stage 3 need write nothing into the
  codeword buffer (specification, section 3.7), asserted by the model on
  every decoded codeword
- the power analysis tools (``power/``) and the power goal of 28.9 mW
- the clock tree built for the clock ports alone, with no dummy loads, leaf
  gates sized ICGx3, ICGx5 or ICGx8DC by register count, and a hold margin of
  15 ps after the tree
- the power-plan review (ten findings, none serious) and review finding P7
  on sign-off's clock-pin slew bar of 60 ps at TT, with their fixes and cover
  (design review)
- timing models with pg_pin supplies, the corner's voltage map and the die
  area, and the views check comparing the abstract pin for pin with release
  1.4's
- the spare-cell check tracing ``scan_en`` through up to 64 repeaters
- the short README, with the history of releases moved into these notes

5.5 Open items at release 1.5
-----------------------------

These items were open when release 1.5 was signed off.

- ``tb/pending`` was empty.
- Four mutants survive the locked bench (``s1_active`` stuck at 1 in the S1
  gate enable, ``rb_addr[4]`` stuck at 0, ``~first_q`` stuck at 1 in
  ``live``, ``s2_start`` stuck at 1 in stage 2), within the mutant bars
  (93.3% and 90.0%). The bench is locked, so no case was added.
- A second mutant draw (``--seed 2``) catches 25 of 30, below the 85% bar
  (``runs/bench_reset.rst``).
- The proof of specification section 3.7 rests on the truncation claim of
  section 3.3, which was checked on samples only.
- Minor review findings left as they are: the leaf-gate split counts the two
  EVU access gates' clock pins, and their stage-gate copies are oversized
  (design review, P8).
- The detailed route took 15.1 ps of hold against the 9 ps that the
  specification allowed, and the ECO stage restored it by three threshold
  swaps (+6.6 ps at FF). The repair's buffer tree on ``scan_en`` is 21
  repeaters deep, which the spare-cell check's trace first missed.
- Gates on each unit's branch of the tree above the leaf gates (about 1.4 mW)
  and threshold recovery were not tried (``runs/power.rst``).
- Figures that rest on the SRAM models are estimates, since the kit gives
  those macros typical timing only.

6 Release 1.4
=============

6.1 Content
-----------

Release 1.4 (e4c60d2) is release 1.3 with ECO 2 made in metal alone. With
correction disabled (MODE bit 0 at 0) a codeword still leaves with its hard
decisions, and now also with the decoder's verdict and count, which CORRECTED
and FAILURES add up. A drive's read-after-write verify therefore gets each
codeword's error count without altering the data (ECO 2 change document).
Every cell of release 1.3, fill included, keeps its master and place. 44
spare cells (20 XOR2, 20 NOR2, 4 OR2) from eight clusters join the logic, 103
nets are rerouted with the route held to M5, and only the masks of M1 to M5
and V1 to V4 change (``runs/eco2.rst``). At this release main's RTL is still
release 1.3's. ECO 2's RTL change is a patch in ``eco/``, applied to the copy
whose synthesis is the equivalence reference, and its layout is made in metal
on the release 1.3 database.

The picture shows the change region, with the rerouted nets in green and the
used spares highlighted.

.. figure:: ../runs/eco2_region.png

   Region of ECO 2 on the release 1.4 database: rerouted nets and used spare
   cells highlighted, wires of other nets hidden

6.2 Sign-off
------------

In a clean clone, ``make views`` at 7c8daed built release 1.3 from an empty
build folder, with netlist, DEF and views byte-equal to those of the release
1.3 build. ``make signoff`` of e4c60d2 in that clone kept those stages, since
no input of theirs changed, applied the change and gave SIGNOFF PASS on both
configurations: ``signoff/sabang_rsd.toml`` (30 checks) and
``signoff/sabang_rsd_eco2.toml`` (31 checks, frozen 17 of 17, cells added,
removed, moved and resized 0, nets rerouted 103). The own checks passed on
both databases (8 of 8 and 7 of 7). The release run of the ECO configuration
(``signoff run signoff/sabang_rsd_eco2.toml --release``, same clone and
commit, 1,569 s) then ended in SIGNOFF PASS with 32 checks passed, both
planted faults of the change caught and 16 of 16 figures matching the
record. Figures are in ``runs/signoff.csv``, and ``signoff/pending`` was
empty. CI with the ECO 2 group took 895 s on a loaded machine
(``runs/ci_time.rst``).

6.3 Targets
-----------

The figures come from the recorded sign-off runs of e4c60d2 and the own
checks of the same ``make signoff`` (``runs/eco2.rst``). Every other target
of release 1.3 (section 7.3) holds on the ECO database with the same or
nearly the same figure.

.. list-table::
   :header-rows: 1
   :widths: 18 27 37 18

   * - Target
     - Required
     - Measured
     - Run
   * - Function with correction disabled
     - hard decisions out, verdict and count as with correction enabled,
       counted by CORRECTED and FAILURES
     - 12 of 12 bench runs of the patched copy pass (16 of 16 items). The
       patched bench fails the ``mode`` run on the release 1.3 RTL
     - ECO 2 sign-off run, ``runs/eco2.rst`` section 1
   * - Equivalence, netlist against RTL
     - the patched RTL
     - 6 of 6 and 7 of 7 items
     - ECO 2 sign-off run
   * - Metal only
     - no cell added, removed, moved or resized, base layers kept
     - 0, 0, 0, 0. Frozen 17 of 17 (ports, pins, pin order, outline, base
       layers, clock tree, V0 and every layer from V5 up)
     - ECO 2 sign-off run
   * - Nets rerouted
     - at most the designed 103
     - 103
     - ECO 2 sign-off run
   * - Setup at SS
     - not negative
     - +43.4 ps (release 1.3 +43.5 ps)
     - ECO 2 sign-off run
   * - Hold at SS and FF
     - not negative, not below release 1.3's +0.1 ps
     - +0.127 ps at FF (release 1.3 +0.103 ps), +12.5 ps at SS
     - ECO 2 sign-off run
   * - Routing, DRC, LVS
     - clean
     - 0 violations, opens or shorts. DRC and LVS pass
     - ECO 2 sign-off run
   * - Static drop, power
     - at most 2.5% per rail
     - VDD 1.78%, VSS 2.28%. 32.13 mW
     - ECO 2 sign-off run
   * - Coverage, mutants
     - 90%, and 85% and 70%
     - 99.7% and 98.8%. 28 of 30 and 18 of 20
     - ECO 2 sign-off run
   * - Spare cells
     - used ones listed, unused ones tied, open and in place
     - pass. 44 used, left 228 XOR2, 166 NOR2, 58 OR2 and every other kind
       whole
     - own checks on the ECO database
   * - Scan, stage spread, SLVT, clones
     - every chain, at most 140.6 ps, 28%, 24 loads
     - 8 of 8 chains shift, 103.0 ps, 12.79%, at most 23
     - own checks on the ECO database
   * - Abstract
     - equal pin for pin to release 1.3's
     - 187 of 187 pins. Views check passes
     - ``make eco2-views-check``
   * - Planted faults
     - each caught
     - ``eco2_writes_corrections`` fails the bench, ``spare_unlisted`` fails
       the spare-cell check
     - ECO 2 sign-off and release runs
   * - Release run
     - SIGNOFF PASS with ``--release``
     - 32 checks passed, record 16 of 16
     - ECO 2 release run

6.4 Work closed in release 1.4
------------------------------

ECO 2 was closed with the following:

- the change's document with every case where it meets another request
  (ECO 2 change document)
- patches of the interface document, RTL, model and bench in ``eco/``
- the failing case on the release 1.3 RTL (the ``mode`` run reads count 0
  where the model gives 20)
- the gate-level change designed on the release 1.3 netlist by query from
  register names (seven gate inputs moved, 44 spare cells) and proved equal to
  the patched RTL before the route
- the ECO stage's metal-only mode (pin moves only, the route held to M5,
  timing only after it), the spare selection by distance and the spare-cell
  check with a used list
- the ECO 2 configuration with its frozen layers, goals and two planted
  faults, and CI running the patched copy's lock, design and bench

6.5 Open items at release 1.4
-----------------------------

These items were open when release 1.4 was signed off. Those of ECO 2 come
first.

- ECO 2's second-choice writes, which keep the count equal to the enabled
  mode's where a root of the kept candidate is also one of its flipped test
  positions, are reached by no bench case. The bench passes on a copy with no
  disabled-mode writes at all. The equivalence check against the patched RTL
  covers them, and the change's document (section 6) argues why no case
  reaches them.
- ECO 2's metal-only stage has no timing fix of its own. A miss after its
  route stops the stage, and a fix would be a spare buffer or gate added to
  the change script. The change met timing without one.
- The release 1.4 abstract lists the supply pins first, as release 1.2's did,
  since the ECO's route passes read the database back from DEF. Pins, shapes
  and obstructions are those of release 1.3. Its Liberty models list VDD and
  VSS as pins and give the block's area as 1.07 um2 more than release 1.3's,
  which was not traced further.
- Hold at FF is +0.1 ps on the scan input ``scan_in[0]`` into
  ``input_stage.entry_x[29][1]``. It meets the bar with no margin, since the
  ECO stage repairs only a miss and the flow's own extraction read +1.0 ps.
- 19 of the 51 leaf buffers that clock spare flip-flops clock nothing else.
- The router's first pass leaves about 16,400 markers in release 1.3 (15,685
  in release 1.1). Three quarters of them are end-of-line keep-out markers on
  M2 and recheck markers on M2 and M3, and the spare cells' 741 more are
  mostly recheck markers on M2 to M4. They were counted by kind, not by
  region, and the M4 and M6 derates did not lower them. The route took 48 min
  in the router on 14 threads.
- A read at saturation is not reached by the bench (2^32 events), and the
  proof covers it. The read sweeps that put a read's serve cycle on a count
  cycle were placed with a probe and depend on the crossing latency and
  codeword spacing. The proof reads some internal names and leaves resets and
  synchronizer timing out.
- The ECO route holds every other net as a special net, against which the
  router checks no corner spacing. The route passes find such corners with
  the router's checker, which also marks places at its own tiles' edges and
  counts a marker only when a second box around it finds it again. A marker
  cut by both boxes would be left to sign-off's routing check. The passes
  stop at six.
- The ECO stage's repair session's timer stopped once with a segmentation
  fault in the clean clone on a database that had timed cleanly in the
  working build. The stage now starts it again, three times at most. The
  cause is not known.
- The ECO's buffer-and-reroute branch has not run to its end, since the ECO
  database met timing without a repair (setup +19.2 ps, hold +2.3 ps in the
  flow's own extraction). Its first use stopped on a layer option, since
  fixed, and on incremental timing that read -769 ps where a fresh session
  read +19.2 ps, since replaced by a full update after each round of swaps.
- A second mutant draw (``--seed 2``) catches 25 of 30 (83.3%), below the 85%
  bar, and 15 of 20 in control logic (``runs/bench_reset.rst``). The five
  survivors of the whole draw (an unread bit of the preset word, the S2 stage
  gate held open, the 64x28 access gate during reset, a step compare shadowed
  by a later step, and the validity of sorted entry 46) are argued from the
  RTL to change no output at the ports, but the command's proofs did not
  finish within their time. Its proofs depend on machine load. Control mutant
  98 was proved equivalent in one run and left undecided in the next, and the
  default draw read 27 of 30 on the release 1.0 build, 26 of 30 on release
  1.1's and 28 of 30 (18 of 20 in control logic, 3 more proved equivalent) in
  the release 1.3 sign-off run.
- The core-side wait-for-low guard (``armed_q``) is reached by the
  minimum-width core resets of ``core_reset_access``, but removing it changes
  nothing at the ports in that run. The register-side guard is reached in
  ``reg_reset`` on a 40 times slower core, and a copy of the RTL without it
  fails that run.
- An EVU walk-mode register without reset is caught by no bench run, since
  the next stage-2 start loads it before use.
- Figures that rest on the SRAM models are estimates, since the kit gives
  those macros typical timing only.

7 Release 1.3
=============

7.1 Content
-----------

Release 1.3 (8d9b5ad) is the base of release 1.4. The read restart of ECO 1
is the RTL's own behaviour, and 62 clusters of spare cells let a functional
fix be made in metal (``runs/release13.rst``). ECO 1 joined the sources at
23d624b: a read of CORRECTED, FAILURES or DECODE_INTERVAL restarts the
register in the cycle that serves it, as release 1.2 does in its layout (ECO 1
change document). The picture shows the cells of the final database alone,
with the 62 spare-cell clusters highlighted.

.. figure:: ../runs/layout_spares.png

   Cells of the release 1.3 final database with the spare-cell clusters
   highlighted

7.2 Sign-off
------------

The database was built from an empty build folder in a clean clone
(``runs/release13.rst``). Its flow stages took 5,047 s to GDS, and the
sign-off run 1,599 s. One ``make signoff`` of 8d9b5ad ended in SIGNOFF PASS
with 30 checks passed and all eight own checks passing. The release run
(``signoff run signoff/sabang_rsd.toml --release``) of the same commit in the
clean clone ended in SIGNOFF PASS with 31 checks, 9 of 9 planted faults
caught (the new ``restart_drops_event``, its proof and ``spare_moved`` among
them) and the record 16 of 16.

7.3 Targets
-----------

The figures come from the recorded sign-off run of 8d9b5ad and the own checks
of the same ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 27 38 15

   * - Target
     - Required
     - Measured
     - Run
   * - Function
     - bit-exact against the reference model, failures included, reads
       restarting counters
     - 12 of 12 bench runs pass (16 of 16 items)
     - sign-off run
   * - Read restart
     - proved on the RTL
     - ``counter_read`` passes. Its planted fault fails the bench and the
       proof
     - own checks, sign-off faults
   * - Decode interval
     - at most 3,600 cycles
     - 2,102 cycles (``FIGURE decode_interval 2102``)
     - bench run ``workload``
   * - Coverage, mutants
     - 90%, and 85% and 70%
     - 99.7% lines, 98.8% branches. 28 of 30 (93.3%), 18 of 20 (90%) in
       control logic, default draw
     - sign-off run
   * - Gate simulation, equivalence, netlist against RTL
     - every run passes, every register
     - 24, 6 and 7 items pass
     - sign-off run
   * - Crossings
     - every crossing listed with its scheme
     - 8 of 8 items
     - sign-off run
   * - Core clock, setup at SS
     - 937.5 ps with 28 ps uncertainty and 5% OCV
     - +43.5 ps in ``func``, +517.9 ps in ``shift``, extracted
     - sign-off run
   * - Hold at SS and FF
     - 8 ps uncertainty
     - +0.1 ps at FF and +13.1 ps at SS, both modes
     - sign-off run
   * - Clocks
     - built tree, slew at most 60 ps, port skew
     - pass. Slew 25.8 ps, port skew at most 23.9 ps
     - sign-off run
   * - Electrical, SDC, exceptions
     - limits of Liberty and the specification
     - pass (13, 23 and 3 items)
     - sign-off run
   * - Routing
     - no overflow before detailed route, clean route
     - no overflow. 0 violations, opens or shorts
     - sign-off run, flow
   * - DRC, LVS
     - clean
     - pass (258 rules, 61 windows, no short or open over 76,398 nets)
     - sign-off run
   * - Static IR drop
     - at most 2.5% per rail
     - VDD 1.78%, VSS 2.28%
     - sign-off run
   * - Power
     - on the workload
     - 32.12 mW at SS
     - sign-off run
   * - Outline, keep-out, layers, pins, macros
     - as frozen
     - floorplan check passes on the final database
     - own checks
   * - SLVT share
     - at most 28% of cells
     - 12.79% (9,939 of 77,696)
     - own checks
   * - Stage-slack spread
     - at most 140.6 ps after route
     - 103.9 ps (re-encoder stage 2 at 177.4 ps, recovery stage 1 at 281.3 ps)
     - own checks
   * - Clones
     - at most 24 loads each
     - 201 clones, at most 23 loads
     - own checks
   * - Scan
     - full scan, eight chains, spare flip-flops in them
     - shift simulation passes on all eight chains (1,761 or 1,762
       flip-flops in chains 0 to 6, 49 in chain 7)
     - own checks
   * - Spare cells
     - every placed cell within 20 um of a cluster, at most 2% of the cell
       area, content as specified, inputs tied, outputs open, kept in place
     - 62 clusters, 1,550 cells, worst distance 17.60 um, 1.68%, every cell
       of its master at its place
     - own checks
   * - Reset
     - no control output unknown after reset
     - passes
     - own checks
   * - Hand-off views
     - LEF, Liberty at SS and FF, SDC of each mode, abstract as released
     - views check passes. Committed views equal the rebuilt ones. Abstract
       byte-equal to release 1.1's, pin for pin equal to release 1.2's
     - views check, ``checks/lef_compare.py``, sign-off run
   * - Cell count
     - about 48,000 planned, at most 96,000
     - 72,223 after synthesis, 77,696 placed
     - sign-off run

Stage times of the release build were: synthesis 193 s, floorplan 99 s,
placement 356 s, clock tree 581 s, global route 361 s, detailed route 3,093 s
(14 threads), ECO 103 s, final report 249 s and GDS 12 s. Against release
1.2, cell area grew from 11,232.8 to 11,444.6 um2 (the spare cells are
192.5 um2), wire length from 408,661 to 413,129 um and power from 31.54 to
32.12 mW. The router's first pass left 16,426 markers against 15,685, and the
route took 48 min in the router against 1 h 41 min (``runs/release13.rst``,
section 6).

7.4 Work closed in release 1.3
------------------------------

Release 1.3 closed the following:

- ECO 1 in the RTL, testbench and interface document, its proof among the own
  checks and its planted faults in ``signoff/sabang_rsd.toml``
- spare cells specified (specification, section 7.5), placed at the end of
  the floorplan by ``flow/scripts/spare_cells.tcl``, kept through every
  repair (``flow/scripts/spare_guard.tcl``) and checked by
  ``checks/spare_cells.tcl``, with its planted fault ``spare_moved``
- the spare-cell plan reviewed before the full build (findings S1 to S6 in
  the design review), and the checks that spare cells touch (structure,
  crossings, equivalence, netlist against RTL, scan shift) run on a placed
  database before it
- the release build, its sign-off, views and release run
  (``runs/release13.rst``)
- CI in three groups side by side: 754 s and 881 s on clean clones against
  1,453 s with the steps one after another (``runs/ci_time.rst``)

On the release 1.3 final database the SRAM clocks average 276.9 ps against
259.6 ps for the registers at SS, and 161.3 against 156.6 ps at FF
(``checks/clock_insertion.tcl``).

8 Release 1.2
=============

8.1 Content and sign-off
------------------------

Release 1.2 (65370a6) is release 1.1 with ECO 1 made on its routed database
(``runs/eco1.rst``). A read of CORRECTED, FAILURES or DECODE_INTERVAL returns
the value and restarts the register in the core cycle that serves it (ECO 1
change document). The RTL, bench and interface changes were patches in
``eco/``, and the layout change a script on the release 1.1 final database.
Main no longer holds the ECO 1 configuration, patches or targets, and
``signoff/sabang_rsd_eco1.limits.toml`` stays as the locked limits of release
1.2. The release 1.2 views are in ``handoff/eco1/`` at 65370a6.

``make signoff`` of 65370a6 in a clean clone gave SIGNOFF PASS on both
configurations, and the release run of ``signoff/sabang_rsd_eco1.toml``
ended in SIGNOFF PASS with 32 checks, 4 of 4 faults caught and the record 16
of 16.

8.2 Targets
-----------

The table gives the main figures of the ECO database as recorded at the
release, from the sign-off run of 65370a6, its own checks and the ECO
stage's log (``runs/eco1.rst``, section 5).

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Target
     - Required
     - Measured
     - Run
   * - Function, patched bench
     - every run passes
     - 12 of 12 runs (16 of 16 items). The workload's sums of reads equal the
       counted totals
     - sign-off run
   * - Failing case on release 1.1
     - the sum of reads fails
     - CORRECTED reads add up to 2,127 against 97 counted. 4 of 12 runs fail
     - ``runs/eco1.rst``
   * - Equivalence with the patched RTL's synthesis
     - every register
     - 6 of 6 items (12,270 registers)
     - sign-off run
   * - Frozen: ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - 6 of 6 items, no change
     - sign-off run
   * - Setup and hold, both modes, SS and FF
     - 0 ps or more
     - +19.2 ps setup, +5.4 ps hold (36 items pass)
     - sign-off run
   * - ECO size
     - 102 cells added, 0 removed, 0 moved, at most 210 nets rerouted
     - 102, 0, 0 and 210 (6 of 6 goals pass)
     - sign-off run, ECO stage
   * - ECO stage time
     - a small fraction of the route (6,535 s)
     - 1,390 s to the routed and timed database (three route passes), 519 s
       for the final report and GDS
     - ECO stage
   * - Own checks on the ECO database
     - pass
     - 7 of 7, the read-restart proof among them
     - own checks
   * - Views
     - check passes, abstract equal to release 1.1's
     - views check passes. 187 of 187 pins equal, supply pins listed first
     - views check, ``checks/lef_compare.py``

8.3 Work closed in release 1.2
------------------------------

Release 1.2 closed the following:

- ECO 1: specification of the change with every case where two events meet
  on a counter, RTL, bench and interface patches in ``eco/``, the failing
  case shown on the release 1.1 RTL (the workload's sum of CORRECTED reads is
  2,127 against 97 counted), directed checks in the existing runs, a proof of
  the read restart (``checks/counter_read.sh``), the ECO stage (102 gates,
  210 nets rerouted in three route passes, 1,390 s to the routed and timed
  database), its own checks and the release 1.2 views (``handoff/eco1/`` at
  65370a6)
- ECO route passes: the router's own checker runs around the new wires after
  each splice and sends the nets of each corner-spacing marker through
  another pass, since the router checks no corner spacing against the held
  nets (9 markers, then 1, then none). Sign-off's routing check passes on the
  ECO database.
- release 1.2: ``make signoff`` of 65370a6 in a clean clone, with SIGNOFF
  PASS on both configurations, and the release run of
  ``signoff/sabang_rsd_eco1.toml`` (SIGNOFF PASS, 32 checks, 4 of 4 faults
  caught, record 16 of 16)

9 Release 1.1
=============

9.1 Content and sign-off
------------------------

Release 1.1 (73a3170) is the first signed-off build (``runs/stage_clone.rst``).
Its whole sign-off run ended in SIGNOFF PASS with 30 checks passed, the own
checks passed on the same database, and its release run passed with 6 of 6
planted faults caught and 16 of 16 figures on record. Two RTL changes after
the freeze led to it. The datapaths were rebalanced across their stage
registers after the stage-balance check failed at 305.2 ps
(``runs/stage_rebalance.rst``), and the recovery flip pass registers both test
entries and picks the operand at the multiplier (4801190,
``runs/closure_trial.rst``). Neither changes a unit's cycle behaviour or
latency.

9.2 Targets
-----------

The table gives the main figures of release 1.1 as recorded at the release,
from the recorded sign-off run and ``make own-checks`` of its build.

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Target
     - Required
     - Measured
     - Run
   * - Function
     - bit-exact against the reference model, failures included
     - 12 of 12 bench runs pass (16 of 16 items), every beat checked
     - sign-off run
   * - Mutants
     - 85% caught, 70% in control logic
     - 26 of 30 (86.7%, one more proved equivalent), 18 of 20 (90%), default
       draw
     - sign-off run
   * - Core clock, setup at SS
     - 937.5 ps with 28 ps uncertainty and 5% OCV
     - +19.2 ps in ``func``, +473.7 ps in ``shift``, extracted
     - sign-off run
   * - Hold at SS and FF
     - 8 ps uncertainty
     - +5.4 ps at FF and +24.8 ps at SS, both modes
     - sign-off run
   * - Static IR drop
     - at most 2.5% per rail
     - VDD 1.78%, VSS 2.27%
     - sign-off run
   * - Power
     - on the workload
     - 31.64 mW at SS
     - sign-off run
   * - SLVT share
     - at most 28% of cells
     - 10.79% (8,200 of 76,006)
     - ``make own-checks``
   * - Stage-slack spread
     - at most 140.6 ps after route
     - 77.7 ps (EVU 0 stage 1 at 183.7 ps, recovery stage 1 at 261.4 ps)
     - ``make own-checks``
   * - Clones
     - at most 24 loads each
     - 202 clones, at most 23 loads
     - ``make own-checks``
   * - Cell count
     - about 48,000 planned, at most 96,000
     - 72,178 after synthesis, 76,006 placed
     - sign-off run

9.3 Work closed in release 1.1
------------------------------

The work that releases 1.0 and 1.1 closed is the base of every later
release:

- specification, interface, design review with the closure findings F1 to
  F8, and the reference model with its cross-check against a plain decoder
- full-size RTL of every unit, with ``LANES`` = 6 chosen from the first
  synthesis count
- self-checking testbench with twelve runs, coverage and mutants in CI. The
  ``core_reset`` run also resets the core twice inside stage 2 of a codeword
  (``runs/bench_reset.rst``).
- constraints for both modes, with scan enable timed as an input on both
  clocks in shift mode and given a hold relation to both clocks in the flow,
  floorplan, macro and pin placement, power grid, placement with register
  clones and eight scan chains
- clock tree with leaf clock gates, and SRAM access gates clocked from the
  tree point that meets the mean arrival of their macro's registers
- stage balance: the recovery read-buffer number ``cb_last_q``, which reached
  about 100 loads through two buffers, is cloned by load location. The spread
  fell from 172.2 ps to 77.7 ps after route (``runs/stage_clone.rst``), and
  the stage-slow fault is judged again.
- detailed routing to the end of the router's schedule in 1 h 41 min on 12
  threads, with no violation
- ECO stage on the routed database: 12 regular-Vt swaps took extracted hold
  from -0.65 ps to +2.3 ps without changing a wire
- ``make signoff`` through GDS, the whole sign-off run and the own checks,
  and the hand-off views (``handoff/``), with their checks, the hand-off
  report and the integration notes

10 Release 1.0
==============

Release 1.0 (b2a4eb2) was the first release build, made from an empty build
folder through a full detailed route and the ECO stage to GDS
(``runs/clean_release.rst``). It missed one target of the specification: the
stage-slack spread was 172.2 ps against 140.6 ps. The release run
(``signoff run signoff/sabang_rsd.toml --release``) on that database ended in
SIGNOFF FAIL with 30 checks passed, its only failure the stage-slow item of
the faults check. The table gives its main figures as recorded at the
release.

.. list-table::
   :header-rows: 1
   :widths: 22 30 33 15

   * - Target
     - Required
     - Measured
     - Run
   * - Mutants
     - 85% caught, 70% in control logic
     - 27 of 30 (90%), 18 of 20 (90%), default draw
     - sign-off run
   * - Core clock, setup at SS
     - 937.5 ps with 28 ps uncertainty and 5% OCV
     - +23.6 ps in ``func``, +474.9 ps in ``shift``, extracted
     - sign-off run
   * - Hold at SS and FF
     - 8 ps uncertainty
     - +1.6 ps at FF and +13.2 ps at SS, both modes
     - sign-off run
   * - Power
     - on the workload
     - 31.65 mW at SS
     - sign-off run
   * - Stage-slack spread
     - at most 140.6 ps after route
     - 172.2 ps, missed (recovery stage 4 at 85.6 ps, re-encoder stage 1 at
       257.7 ps)
     - ``make own-checks``
   * - Clones
     - at most 24 loads each
     - 180 clones, at most 23 loads
     - ``make own-checks``

11 Rebuilding a release
=======================

11.1 The locked files
---------------------

Sign-off's lock check compares six files with the copies locked for the
project: the four limits files, the testbench ``tb/sabang_rsd_tb.sv`` and
the workload's cases ``tests/cases/workload.hex``. The fourth limits file,
``sabang_rsd_1200.limits.toml``, was locked for release 1.6, and until then
the check compared five. The locked pending list
lets the project's own list narrow it to any item, given with its figure and
cause. A release commit checked out as it was fails the lock check for two
reasons:

- the limits files locked after the commit are missing from it
  (``sabang_rsd_eco1.limits.toml`` at 73a3170, ``sabang_rsd_eco2.limits.toml``
  at 73a3170, 65370a6 and 8d9b5ad, ``sabang_rsd_1200.limits.toml`` at every
  release commit up to 1559fc0)
- the locked testbench is release 1.4's, which is the release 1.3 testbench
  with ECO 2's bench patch applied, and no release commit holds it as a file

Before the testbench was locked, taking the limits files from main was
enough. That step was tried in a fresh clone with the lock check alone
(``signoff run signoff/sabang_rsd.toml --only lock``). At 73a3170 it failed on
``sabang_rsd_eco1.limits.toml`` and ``sabang_rsd_eco2.limits.toml``, and at
8d9b5ad on ``sabang_rsd_eco2.limits.toml``, and after the step it passed on
both. With the testbench locked, the same step leaves the lock check failing
at every release commit:

::

    fail files: 1 of 5 locked files are missing or changed: tb/sabang_rsd_tb.sv
    LOCK FAIL

The release 1.4 testbench checks ECO 2's disabled-mode count, which only
release 1.4 has, and the read restart of ECO 1, which the release 1.1 RTL
does not have. On the RTL of an earlier release it fails the runs that check
them. Coverage and mutants need every run to pass on the unchanged RTL, so
they are not measured either. Releases 1.1 to 1.3, and release 1.3's
configuration within release 1.4, can therefore be rebuilt and judged again
with SIGNOFF OPEN at best, and are not signed off again by this route. Their
sign-off stays the recorded run of their own commit. Only the ECO 2
configuration of release 1.4 can reach SIGNOFF PASS again.

Release 1.5's commit (1559fc0) holds the locked testbench, cases and the
three older limits files unchanged, so only ``sabang_rsd_1200.limits.toml``
is missing from it. This was found by comparing the files with git, and the
lock check was not run at that commit. Releases 1.6 to 1.8 are rebuilt as
their own commits stand (sections 4.2, 3.2 and 2.2).

11.2 Steps
----------

Each release is rebuilt in a clean clone, checked out at its commit. The
common steps bring in the locked files. The limits files come from main. The
testbench is taken from release 1.4 as its bench patch applied to the
release 1.3 testbench, which also brings the ``mode`` cases that go with it.
Every other case file is the same at every release commit.

.. code-block:: sh

    git checkout main -- signoff/sabang_rsd_eco1.limits.toml signoff/sabang_rsd_eco2.limits.toml \
        signoff/sabang_rsd_1200.limits.toml
    git checkout e4c60d2 -- tb/sabang_rsd_tb.sv tests/cases/mode.hex
    git show e4c60d2:eco/eco2_bench.patch | patch -p1
    signoff lock

The last command must print ``LOCK PASS``. The trial of section 11.4 was
made while five files were locked, without ``sabang_rsd_1200.limits.toml``.
The rows of section 11.3 are then added to the commit's own
``signoff/pending``. Sign-off accepts one pending
list only: with both ``signoff/pending`` and ``tb/pending`` present every run
stops with SIGNOFF ERROR, so ``tb/pending`` is not taken from main.

The table gives the build command of each release after those steps and the
verdict that it is expected to give.

.. list-table::
   :header-rows: 1
   :widths: 9 10 41 40

   * - Release
     - Commit
     - Build and sign-off
     - Expected verdict
   * - 1.4
     - e4c60d2
     - ``make signoff ECO2_PATCHES="eco/eco2_rtl.patch eco/eco2_doc.patch
       eco/eco2_model.patch"``
     - SIGNOFF PASS on ``sabang_rsd_eco2.toml``, SIGNOFF OPEN on
       ``sabang_rsd.toml``
   * - 1.3
     - 8d9b5ad
     - ``make signoff``
     - SIGNOFF OPEN
   * - 1.2
     - 65370a6
     - ``make signoff ECO1_PATCHES="eco/rtl.patch eco/doc.patch"``
     - SIGNOFF OPEN on both configurations
   * - 1.1
     - 73a3170
     - ``make signoff``
     - SIGNOFF OPEN

At 65370a6 and e4c60d2 the testbench now holds the ECO's bench patch already,
so ``make eco1-source`` and ``make eco2-source`` would apply it a second time
and stop (``Reversed (or previously applied) patch detected!``). The patch
list given on the command line leaves it out. At e4c60d2 the patched copy
under ``build/eco2/src`` is then byte-equal to the one that the release build
made. Its design file reads the cases from ``tests/cases``, which hold the
same files, instead of from the copy's folder.

11.3 Pending rows
-----------------

Each row names its configuration, so rows of one configuration leave the
other alone. The table gives the rows with the figures of the bench runs of
section 11.4.

.. list-table::
   :header-rows: 1
   :widths: 12 43 45

   * - Release
     - Keys
     - Figure and cause
   * - 1.3, 1.4
     - ``sabang_rsd:bench:run/test=mode``,
       ``sabang_rsd:gatesim:*/test=mode``
     - count 0 where the model gives 20 with correction off. The
       disabled-mode count of ECO 2 is not in the release 1.3 RTL.
   * - 1.3, 1.4
     - ``sabang_rsd:coverage:run``, ``sabang_rsd:mutants:run``
     - not measured, since the ``mode`` run fails on the release 1.3 RTL
   * - 1.2
     - ``sabang_rsd_eco1:bench:run/test=mode``,
       ``sabang_rsd_eco1:gatesim:*/test=mode``
     - count 0 where the model gives 20 with correction off. The
       disabled-mode count of ECO 2 is not in the release 1.2 RTL.
   * - 1.2
     - ``sabang_rsd_eco1:coverage:run``, ``sabang_rsd_eco1:mutants:run``
     - not measured, since the ``mode`` run fails on the release 1.2 RTL
   * - 1.1, 1.2
     - ``sabang_rsd:bench:run/test=workload``,
       ``sabang_rsd:gatesim:*/test=workload``
     - CORRECTED reads over the workload add up to 2,127 against 97
       counted. The read restart of ECO 1 is not in the release 1.1 RTL.
   * - 1.1, 1.2
     - ``sabang_rsd:bench:run/test=core_reset``,
       ``sabang_rsd:gatesim:*/test=core_reset``
     - the second CORRECTED read after a core reset returns 22 where 0 is
       expected (read restart of ECO 1)
   * - 1.1, 1.2
     - ``sabang_rsd:bench:run/test=reg_reset``,
       ``sabang_rsd:gatesim:*/test=reg_reset``
     - FAILURES reads 1 where 0 is expected in the first cycle after a
       register reset 2 cycles into a CORRECTED read (read restart of ECO 1)
   * - 1.1, 1.2
     - ``sabang_rsd:bench:run/test=clears``,
       ``sabang_rsd:gatesim:*/test=clears``
     - DECODE_INTERVAL reads across a stage-1 end return 1,922 twice where
       one read of about 1,923 is expected (read restart of ECO 1)
   * - 1.1, 1.2
     - ``sabang_rsd:bench:run/test=mode``,
       ``sabang_rsd:gatesim:*/test=mode``
     - count 0 where the model gives 20 with correction off. The
       disabled-mode count of ECO 2 is not in the release 1.1 RTL.
   * - 1.1, 1.2
     - ``sabang_rsd:coverage:run``, ``sabang_rsd:mutants:run``
     - not measured, since five bench runs fail on the release 1.1 RTL

11.4 Trial of the steps
-----------------------

The steps were tried in a fresh clone of each release commit with an empty
build folder. After the steps of section 11.2 the lock check passed at every
commit, and the patched copies of 65370a6 and e4c60d2 were made with the
patch lists of the table in that section. With the rows of section 11.3 in
``signoff/pending``, each configuration then ran with
``signoff run CONFIG --only lock,design,bench,coverage,mutants`` on two jobs.
The table gives the results. Every run ended in SIGNOFF PARTIAL, as every
run with ``--only`` does, and no check failed outside the listed rows.

.. list-table::
   :header-rows: 1
   :widths: 9 24 67

   * - Release
     - Configuration
     - Result
   * - 1.4
     - ``sabang_rsd_eco2.toml``
     - lock, design, bench (16 of 16), coverage (99.697% lines, 98.793%
       branches) and mutants (28 of 30, 18 of 20 in control logic) pass
   * - 1.4
     - ``sabang_rsd.toml``
     - bench open (15 of 16, ``run/test=mode`` fails), coverage and mutants
       open
   * - 1.3
     - ``sabang_rsd.toml``
     - bench open (15 of 16, ``run/test=mode`` fails), coverage and mutants
       open
   * - 1.2
     - ``sabang_rsd_eco1.toml``
     - bench open (15 of 16, ``run/test=mode`` fails), coverage and mutants
       open
   * - 1.2
     - ``sabang_rsd.toml``
     - bench open (11 of 16, ``workload``, ``mode``, ``core_reset``,
       ``reg_reset`` and ``clears`` fail), coverage and mutants open
   * - 1.1
     - ``sabang_rsd.toml``
     - bench open (11 of 16, the same five runs fail), coverage and mutants
       open

At e4c60d2 the ECO 2 configuration gave these lines:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  mutants      2 of 2 items passed, 1524 s
    figures: bench_decode_interval=2102

The ``mode`` run fails the same way on the RTL of every earlier release:

::

    fail run/test=mode: BENCH FAIL mode: codeword 1 beat 0 at edge 29370: out_data bf908
    fail 0 count 0, expected bf908 fail 0 count 20 (correction off) (10 errors)

The flow, the whole sign-off runs and the own checks of section 11.2 were not
run, so the gate-level rows and the expected verdicts rest on the bench
results above. The faults check was not run either. Where the ``workload``
run fails (configuration ``sabang_rsd.toml`` of releases 1.1 and 1.2) the
bench gives no decode-interval figure, and the power check, which takes its
activity from that run, may need a row of its own.
