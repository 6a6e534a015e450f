.. ----------------------------------------------------------------------------
.. design_review.rst  Plan review findings and their cover
.. ----------------------------------------------------------------------------

##########################
Sabang-RSD design review
##########################

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, and budgets. A second
review read the plan again for framing, resets, symbol order and ordering
rules. The table keeps every finding that held, with its failing case, its
severity, the change made and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Back to back, S1 of codeword k+2 rewrites the 128x64 half of codeword k
       28 cycles into S3 of codeword k, so S3 would read another codeword's
       positions and values.
     - serious
     - S1 writes the syndromes and test positions that S3 needs into words 229
       to 240 of the codeword's own buffer.
     - ``workload`` (six codewords back to back, bit-exact); buffer-switch
       assertion that no two clients address one buffer.
   * - R2
     - 25 errors, one at the least reliable position whose second choice is
       right: the kept vector flips it, and correcting only the roots leaves
       that symbol wrong with ``out_fail`` low.
     - serious
     - S2 hands the kept vector index to S3, which takes the second choice at
       every flipped position before adding the error value there.
       ``out_count`` counts positions that differ from the hard decision.
     - ``flips`` and ``beyond_t``
   * - R3
     - With every clock gate closed outside its window, gated registers see no
       clock edge during reset and stay unknown.
     - serious
     - Each gate is forced open during its domain's reset, port registers are
       on ungated clocks, SRAM chip enables are low in reset, and a minimum
       reset width is specified.
     - four-state reset simulation (``checks/xprop.sh``); ``core_reset``
   * - R4
     - A core reset in mid-stream restarts framing at the first beat, which is
       offset from the codeword boundary forever after.
     - serious
     - After a core reset, framing starts only after 32 consecutive idle cycles.
     - ``core_reset``
   * - R5
     - A register reset during a counter read releases before the core drops
       its acknowledge, and the next read completes on the stale acknowledge.
     - serious
     - Each side leaves reset waiting to see the other side's signal low. Held
       data registers have no reset.
     - ``reg_reset``
   * - R6
     - A bare SRAM read stage has about 620 ps of slack while full stages end
       near zero, far beyond the 140.6 ps stage-balance limit.
     - serious
     - Every pipeline stage of the re-encoder, recovery and EVU datapaths,
       read stages included, is sized to 450 to 550 ps at SS.
     - stage-balance script (``checks/stage_balance.tcl``) on the placed and
       routed database
   * - R7
     - S1 of codeword k+1 writes while S2 of codeword k reads through the one
       port of the 128x64.
     - moderate
     - Fixed slots: S2 reads in even cycles, S1 writes in odd cycles.
     - wrapper assertion of one request per cycle; ``workload``
       (DECODE_INTERVAL at most 3,600)
   * - R8
     - With the forward map the preset coefficient is not an evaluation at a
       finite point and needs S_49.
     - moderate
     - Reversed map with the preset point at x = 0, and S_1 to S_49 in the input
       stage.
     - ``model/crosscheck.py`` (S_49 = 0 for every encoded word, selection test
       against S_49 of the plainly decoded word)
   * - R9
     - An input-spacing violation had no testable outcome.
     - moderate
     - The early beat is discarded and sets a sticky bit held in the core
       domain, cleared by core reset or a write.
     - ``spacing``
   * - R10
     - Free-running SRAM clocks would count about 3 mW a macro on top of the
       specified macro power in the IR analysis.
     - moderate
     - Each SRAM clock is gated by its access inside its wrapper.
     - sign-off power and IR run
   * - R11
     - Choosing the lane count for a cell count could read as logic added to
       reach a size.
     - moderate, plan kept
     - ``LANES`` is the specification's sizing parameter with its accepted range,
       and every lane does interpolation work.
     - first synthesis count recorded in ``runs/``; floorplan check
   * - R12
     - Full-width via stacks at every rail crossing block over a fifth of the
       vertical tracks under each strap.
     - moderate
     - Stack cut arrays are capped so that their pads block two or three tracks.
     - global-route overflow and layer usage; IR drop run
   * - S1
     - The read channel alone restarts after 100 beats and idles. Framing that
       restarts only after a core reset would cut every later codeword in the
       wrong place. One early beat would shift all later codewords.
     - serious
     - Any 32 idle cycles discard a partial codeword and restart at beat 0.
       After a spacing error the partial codeword is discarded and framing
       waits for such a gap.
     - ``channel_restart``, ``spacing``
   * - S2
     - A core reset while the register side waits for an acknowledge can hang
       the port, or repeat an access on a stale acknowledge.
     - serious
     - The register side drops its request while the core is in reset and
       raises it again once the acknowledge is low. The core waits for the
       request to be low after its reset. The minimum core reset covers three
       register clock cycles.
     - ``core_reset_access``
   * - S3
     - The arrival order of the coefficients was not stated, so a reversed
       write path would pass every block test and fail on tape.
     - serious
     - The specification fixes the order: the highest power arrives first.
     - ``known_codeword`` (codeword of an independent systematic encoder)
   * - S4
     - Test order and the order of equal reliabilities were undefined, and they
       change the result near the correction limit.
     - moderate
     - The vector index, the test order and the tie rule (earlier arrival first)
       are specified and used in the model and the RTL.
     - ``ties``
   * - S5
     - The effect of a single-domain reset on MODE and the counters was
       contradictory.
     - moderate
     - A table gives the holding domain and the value after each reset alone.
     - ``core_reset``, ``core_reset_access``, ``reg_reset`` and ``spacing``
       (register values after each reset alone)

2 Closure findings
==================

The closure work was reviewed against the build of 014d0ff and its full
route. The following table gives each finding with its outcome in the clean
builds of b553d07 (``runs/clean_release.rst``) and 0ac30c2
(``runs/stage_clone.rst``). Each ran from an empty build folder through a full
detailed route and the ECO stage to GDS, the whole sign-off run and the own
checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - F1
     - SRAM clocks arrived about 100 ps after the registers that talk to
       them, which cost hold at every SRAM input (4.2 ps short at FF) and
       setup on every read.
     - serious
     - Each access gate is clocked from the tree net that meets the mean
       arrival of its macro's registers. On the final database the SRAM
       clock pins average 290.2 ps at SS against 277.4 ps for the registers
       (168.1 against 165.7 ps at FF). Closed: setup and hold pass in both
       modes at SS and FF on the extracted route.
     - ``clean_release.rst``, sign-off ``slack``
   * - F2
     - The ECO stage was off, and a buffer repair reroutes the whole die.
     - serious
     - The stage repairs hold first by regular-Vt swaps, which change no
       wire. On the routed database it took extracted hold from -8.2 ps to
       +5.4 ps with 13 swaps in 169 s, setup unchanged at +23.6 ps. Its first
       run crashed on stale timing paths and was fixed (4569b62). On the
       build of 0ac30c2 its incremental timing read -769 ps of setup after
       12 swaps where a fresh session read +19.2 ps, and its reroute used a
       refused layer option. With the delays recomputed after each round
       (f881413), the same 12 swaps took hold from -0.65 ps to +2.3 ps, no
       wire changed. The buffer and reroute branch has not run to its end.
       Closed.
     - ``clean_release.rst``, ``stage_clone.rst``
   * - F3
     - Recovery stage 2 was 227.7 ps longer than stage 3 after route.
     - moderate
     - Operand selection of the flip pass moved to the multiply stage, which
       left 172.2 ps after route, with recovery stages 4 and 2 launched by
       ``cb_last_q[1]`` through two buffers to about 100 loads. That
       register is now cloned by load location (22 clones of its three
       bits). The spread is 105.1 ps after the tree and 77.7 ps after route,
       from EVU 0 stage 1 (183.7 ps) to recovery stage 1 (261.4 ps). The
       stage-slow fault is judged again. Closed.
     - ``stage_clone.rst``, own check ``stage_balance``
   * - F4
     - The netlist-against-RTL check paired none of the register clones.
     - serious
     - The S2 state and phase are scalar one-hot flip-flops that keep their
       RTL names through synthesis, and they are cloned from placed timing
       with the other broadcast registers. The check pairs every clone, and
       the clone check fails when a register named for cloning is missing
       from the clone report. Closed.
     - ``clone_crossing.rst``, sign-off ``rtl``, own check ``clone_loads``
   * - F5
     - Scan enable is held by case analysis in both modes, so it is never
       timed.
     - serious
     - Shift mode times it as an input at 4 ns on both clocks, and the
       crossing bound starts at registers. Setup and hold pass in shift mode
       on the final database. The flow's own constraints also give it a
       hold relation to ``clk_reg`` (0ac30c2), so that the flow repairs hold
       into chain 7 as well. Closed.
     - ``clean_release.rst``, ``stage_clone.rst``, sign-off ``slack``
   * - F6
     - The first route pass left 15,036 violations and a clean route took
       2 h 28 min.
     - moderate
     - M4 and M6 are derated for the supply-stack pads. The clean build
       routed to 0 violations in 1 h 40 min on 12 threads, but its
       iterations left 15,518, 1,075, 376 and 2 violations against 15,036,
       1,054, 374 and 3 before, so the derates did not change the router's
       work. The shorter time is a less loaded machine. The build of 0ac30c2
       took 1 h 41 min in the router (15,685 after the first pass, three
       quarters of them end-of-line keep-out markers on M2 and recheck
       markers on M2 and M3). The markers were counted by kind only, not by region. Open.
     - ``clean_release.rst``, ``stage_clone.rst``
   * - F7
     - Survivors of the second mutant draw, the unreached reset guards and
       the 3-bit EVU stamp.
     - moderate
     - The stamp is 8 bits wide and was seen to fire on an 8-cycle
       recurrence. ``flips`` kills the EVU ``flush_record`` mutant (25 of 30
       in the second draw, below 85%). ``reg_reset`` reaches the
       register-side guard on a 40 times slower core, and a copy without it
       fails. The core-side guard is reached but has no effect at the ports.
       ``core_reset`` now also resets the core twice inside stage 2. The
       second draw, run again, caught 25 of 30 and 15 of 20 in control
       logic, one proof of equivalence left undecided. Open for the second
       draw.
     - ``flips``, ``reg_reset``, ``core_reset_access``, ``core_reset``,
       ``bench_reset.rst``
   * - F8
     - The layout picture shows a route with violations.
     - minor
     - The README shows the final database of the clean build, and its
       record gives the worst setup path at SS and hold path at FF. Closed.
     - ``clean_release.rst``

3 Spare-cell findings
=====================

The spare-cell plan of release 1.3 (specification, section 7.5) was reviewed
before the full build, from the requirements and the plan, with the placement
script run on copies of the floorplan and of the globally placed database.
The following table gives each finding and what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - S1
     - The plan claimed two or three clusters in reach of any point. Over
       every site of every row, 46.7% have exactly one cluster centre
       within 20 um, 41.9% two and 11.4% three or more; a centre's nearest
       lattice neighbours lie 32 um away.
     - moderate
     - The specification now promises one cluster in reach and sizes the
       content for a fix served by one cluster. Closed.
     - specification, section 7.5
   * - S2
     - One XOR2 and one XNOR2 a cluster could not carry the GF(2^10) fix
       that was their reason: a 10-bit term needs ten, and at half the area
       only one cluster is in reach.
     - moderate
     - A cluster holds four XOR2 and one XNOR2 (192.5 um2 in all, against
       160.0), and the specification states that a term wider than five
       bits needs the clusters of a wider area or the base layers. Closed.
     - spare-cell own check (count by kind)
   * - S3
     - The next change's database would fail the own check, since a used
       spare has a connected output. The ECO stage's DEF round trip drops
       dont_touch (all 1,364 spares came back without it), and its repair's
       threshold swap had no dont_touch test, so it could swap a spare
       flip-flop on a scan hold path.
     - moderate
     - The check takes a list of used spares (SPARE_USED), which skip the
       tie and open-output tests. The DEF reader of the ECO stage sets
       dont_touch again on the spare cells and their tie nets, and the
       repair's swap skips dont_touch cells, as the flow's ECO stage does.
       The ECO stage still swaps thresholds, adds buffers and refills,
       which are base-layer changes. ECO 2 added a metal-only mode
       (``ECO_METAL_ONLY``): the change script only moves pins, the route
       is held to a top layer, and the repair session only times. The
       check also fails a listed spare that is still tied or drives
       nothing. Closed in release 1.4.
     - spare-cell own check; ``eco/def_to_db.tcl``, ``eco/repair.tcl``;
       sign-off's frozen check on the ECO 2 database (base layers)
   * - S4
     - The coverage samples took every third row in the database's order,
       which is not by height, so sampled rows lay up to 1.35 um apart
       against the 0.81 um of the margin's argument. The true worst point
       over every site was 18.01 um against 17.70 um reported.
     - minor
     - The samples walk the rows sorted by height. Closed.
     - placement report of the build (worst sample)
   * - S5
     - The own check passed an extra functional load on a spare
       flip-flop's scan output, read chain membership only from the chain
       report, and could count the cluster's other spare flip-flop as the
       leaf net's design register.
     - minor
     - The check requires an unused spare flip-flop's scan output to reach
       exactly one scan input or a scan-out buffer, its scan input to come
       from a scan flip-flop or a scan-in buffer (through the scan path's
       hold buffers at most), and its clock net to be a leaf of the
       ``clk_core`` tree. Requiring a design register on that leaf failed on
       the release build, where 19 of 51 such leaves serve spare flip-flops
       alone. A leaf of the tree is balanced either way, so the check now
       counts those leaves instead. Closed.
     - spare-cell own check on the release 1.3 database
   * - S6
     - Two figures of the specification were wrong: a cluster's row length,
       and INVx2 called the smallest inverter the flow uses.
     - minor
     - Corrected: INVx2 is kept as the inverter that ECO 1 used. Closed.
     - specification, section 7.5

4 Power-plan findings
=====================

The power plan of release 1.5 (sections 3.7, 7.4 to 7.6 and 8) was reviewed by
working cases through it, and where possible through the clock-tree database of
the new structure. That database was built from the RTL before the recovery
change, with the release 1.5 flow. It was timed with the project's constraints,
propagated clocks and wires estimated from placement (M5 for clock nets), at SS
and FF. Figures are therefore from before the route.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - A unit's window opens in the cycle that its enable rises, and the leaf
       gate's clock pin now sits at a leaf of the trunk. The enable is high
       before the first edge of the window (``s1_active`` holds
       ``s1_start``), so that edge reaches the registers. The clock-gating
       checks are met. Setup at SS is +3.7 ps on S1, +24.6 ps on S3 and
       +75.8 ps on S2, and hold at FF is +149.5, +100.3 and +93.6 ps. The
       worst S1 check comes from the reset term: ``rst_core`` goes through
       its fanout tree (about 700 ps) to the ENA pin. This is also the block's
       worst setup path.
     - none-held
     - None for the plan. The S1 enable has little setup margin before the
       route. If the route takes more than 3.7 ps, the forced-open term
       should come from a register in each unit rather than from the reset
       tree.
     - release 1.5 routed sign-off, clock-gating checks on the ``s1_gate``
       leaf gates; ``workload``
   * - P2
     - Scan shift with every gate: all 683 stage leaf gates (the 681 from
       the split and the two S2 copies made for the EVU memories) have
       ``scan_en`` as the only source of SE. The eight SRAM access gates
       have SE tied low. All 12,380 scan flip-flops are clocked by a
       clock buffer or by one of these stage gates, and the 124 spare
       flip-flops are on clock buffers. In shift mode, SE setup is at least
       4,187 ps at SS and SE hold at least 406 ps at FF. The worst
       ``scan_en`` hold at a flip-flop is +21.0 ps at FF.
     - none-held
     - None.
     - shift-mode sign-off; own check of the scan chains; spare-cell own
       check (spare flip-flops on ``scan_en``, in a chain and on a
       ``clk_core`` leaf)
   * - P3
     - Reset of one domain alone with the gates closed. The ENA of every
       S1, S2 and S3 leaf gate and of both S2 copies has
       ``core_reset_sync.rst`` in its fan-in (499 of 499 gates that should
       have it). No clock gate is on ``clk_reg``, so a register reset alone
       reaches every register. The 192 symbol and bank leaf gates are not
       forced open, although section 6.1 says every gate is. The registers
       behind them have no reset (the sorter, syndromes and closed bank
       restart on ``first_q``), so no register misses its reset.
     - minor
     - Section 6.1 corrected: the stage gates are forced open in reset, and
       the symbol and bank gates clock only registers without a reset.
     - four-state reset simulation (``checks/xprop.sh``); ``core_reset``
   * - P4
     - Hold at FF on the new enables and between ungated and gated
       registers. The ENA hold is at least +80.9 ps (bank gate). The worst
       data hold is +15.2 ps from ungated to gated registers, +14.9 ps from
       gated to ungated, +14.8 ps between gated registers and +15.0 ps
       between ungated ones, so the repair holds its 15 ps margin
       everywhere. That margin cost 5,445 hold buffers (4,471 endpoints
       repaired, +2.7% area), against 3,522 at 10 ps in release 1.4. The
       route's 9 ps and the 1 ps difference to sign-off in section 8 were
       measured on the tree with buffers below every gate. Unbuffered leaf
       nets of up to 24 registers are a different route.
     - minor
     - Section 8 now says that the route's share was measured on the
       release 1.3 structure. The release 1.5 run record (``runs/power.rst``)
       gives the worst hold by stage.
     - release 1.5 routed run (hold by stage); sign-off hold at FF
   * - P5
     - Clock arrival at SS (mean of early and late). The mean core arrival
       is 294.2 ps. The port registers lie within 30 ps of it: ``in_*``
       -0.0 to +3.0 ps, ``out_*`` +2.0 to +14.5 ps, and the ``reg_*``
       registers -0.9 to +1.0 ps from the ``clk_reg`` mean of 72.4 ps.
       Gated registers lie at -28.3 to +19.1 ps (mean -0.4 ps) and ungated
       ones at -16.7 to +30.1 ps (mean +7.5 ps). The gated registers are
       therefore not one gate delay after the ungated ones, as section 7.6
       says, because the tree builder balances the gates' clock pins
       (226 to 276 ps) against the registers. Across every register the
       spread rose from 43.0 ps (release 1.4 clock-tree database) to
       58.4 ps, against the "about 20 ps of clock skew" in section 8's
       setup budget. The worst setup at a register's data pin is still
       +16.8 ps at SS (``stage2.state_q[1]`` to
       ``stage2.interpolator1.select_q_clone4``), with 3 endpoints below
       20 ps.
     - minor
     - Section 7.4 gives the measured relation (gated and ungated means
       within 8 ps) and section 8 the spread of about 60 ps. The claim of one
       gate delay was taken out of section 7.6.
     - port-budget checks of sign-off (input and output delays from the mean
       arrival); release 1.5 run record (arrival spread)
   * - P6
     - A metal-only change needs a new state bit. A spare flip-flop on the
       ungated tree is used by rewiring its D and QN only, with no change to
       the tree or the chains. Spare arrivals lie -16.7 to +30.1 ps from the
       mean, as ungated registers do. Worst hold at FF is +15.3 ps from a
       spare flip-flop to a gated register and +14.9 ps from a gated register
       into a spare flip-flop. A bit that belongs to a gated
       unit is clocked in every cycle, so the change has to add
       select-or-hold on the unit's enable (one AO21 of the cluster). The
       enable is available at the ENA pin of the unit's nearest leaf gate.
       The rejected cluster gate would have needed an ICG per cluster (62),
       with ENA tied low and SE on ``scan_en`` so that the chains still
       shift. Opening it would need a constant 1, but the clusters hold only
       TIELO cells, so an inverter would be used. It would also have put
       every used spare flip-flop one gate delay behind its leaf.
       Section 7.5 gives its saving as about 0.4 mW. The tree above the
       gate would still switch (the spare share of the tree, 0.337 mW,
       drives the gates' clock pins instead), so the saving is nearer the
       flip-flops' 0.14 mW plus part of the leaf wire, less 62 gates'
       internal power.
     - minor
     - Section 7.5 corrected: the saving is at most 0.14 mW and part of the
       leaf wires, and a spare flip-flop used for a gated unit needs a
       select-or-hold on that unit's enable.
     - spare-cell own check; the next metal-only change (equivalence on a
       scratch database)
   * - P7
     - Leaf gate with 24 registers and no buffer. At SS the gate's output
       slew is up to 96.1 ps (``s1_gate.gate_leaf3``, ICGx4, 24 loads), and
       the gated registers' clock slew is up to 99.4 ps (99th percentile
       74.4 ps). The buffered leaves of release 1.4 reached at most 32.3 ps.
       This is within the Liberty limit of 320 ps, and timing and the power
       estimate already include it, but not within sign-off's clock-pin slew
       bar at TT. The sizing comment and section 7.4 say
       the sizes keep the slew near that of the buffered leaves. The
       comment still says "the x2 gate keeps its clock slew within the
       limit". No gate has 8 registers or fewer, so the plan's x2 size is
       never used (338 ICGx3 and 343 ICGx4). The gates remain regular-Vt
       (``ICGx1_ASAP7_75t_R`` in ``rsd_clock_gate``), while the clock
       buffers are low-Vt.
     - serious
     - Sign-off holds the registers' clock slew at TT to 60 ps, and the
       same database read 68 ps at TT with 24 registers over it, so this was
       serious. The leaf gates are now ICGx3 up to 8 registers, ICGx5 up to
       16 and ICGx8DC up to 24 (42 ps at TT on the same database), and
       section 7.4 and the sizing comments say so.
     - sign-off check clocks (clock-pin slew at TT) of the release 1.5 run;
       the slew measurement on the clock-tree database
   * - P8
     - Section 7.4 says that an EVU memory's access gate hangs on an S2
       leaf net. ``clock_attach.tcl`` instead places a copy of the S2 stage
       gate next to the access gate and attaches the copy to the ungated
       tree (``clknet_4_2__leaf_clk_core`` and
       ``clknet_2_2_0_clk_core_regs``). The macros' clocks then lie +22.2
       and +28.7 ps from their registers' mean. With leaf nets now driven
       directly by the gates, the source lookup still returns
       ``s2_gate.gate``, and both copies have ``scan_en`` on SE and the
       stage enable (with reset) on ENA. The split counts the two access
       gates' clock pins as registers (5,071 against 5,069) in clustering
       and sizing. The copies keep the size of leaf gate 0 (ICGx4) to drive
       one pin.
     - minor
     - Section 7.4 describes the copy. The split still counts the two access
       gates' pins and the copies stay ICGx4; both are left open, since they
       change no function and cost one gate's drive.
     - post-tree log lines of ``clock_attach``; the SRAM clock arrival
       report of the run record
   * - P9
     - Figures of section 7.6. The leaf-gate measure is given as 4.8 mW,
       but 6.54 less 1.45 mW is 5.09 mW. The branch gates are given as
       1.3 mW, but the parts listed sum to 1.41 mW. The 26.50 mW
       (26.497 mW in the clock-tree estimate) and the 5.21 mW of tree
       and gates (3.179 + 2.019 + 0.011) agree with the estimate, and that
       figure includes the 5,445 hold buffers.
     - minor
     - Corrected to 5.1 and 1.4 mW.
     - specification, section 7.6
   * - P10
     - With correction disabled S3 writes nothing, and the count must still
       equal the count with correction enabled. This holds when no root of
       the kept locator is one of the kept vector's own flipped positions.
       The argument of section 3.7 works: a root at x_k makes both
       coefficients vanish there (a(x_k) = 0), so Q_v = (x + x_k)P and v'
       (bit k cleared, earlier in the ascending test order) passes both the
       selection test and the check. The text says the output is "the only
       polynomial of weight 24 or less". It is only the lowest such, since
       multiples by x also qualify, but the case split does not depend on
       this. It relies on distinct positions (no point where both
       discrepancies are zero) and on the truncation claim of section 3.3,
       as the text says. In the RTL the root and flip writes carry
       ``cb_we_q <= mode_q`` and the merge no longer depends on the mode.
     - none-held
     - Wording corrected in section 3.7.
     - model assertion on every decoded codeword; ``make bench`` mode cases;
       planted fault ``disabled_writes_hard``

5 Speed-grade findings
======================

The plan for the 1,200 MHz grade (sections 6.1, 7.3, 7.6 and 8, the mode
constraints, the enable trees and the two sign-off configurations) was
reviewed by working cases through it at 833.3 ps. Two builds were timed. The
build of cc38e52 runs the flow at grade 1200 without the enable trees, and was
timed after the route and the ECO stage with the flow's extracted parasitics
(for release 1.5 that extraction equalled sign-off's line for line). The build
of d020489 has the enable trees but not the 15 ps setup margin of 7b4e6f1. It
was timed on its clock-tree and global-route databases with wires estimated
from placement (M5 for clock nets). Timing used sign-off's Liberty files and
the project's constraints with ``SABANG_GRADE`` 1200, in functional mode unless
stated. Power and static drop come from sign-off's power and ir groups run on
the routed build at both grades. No build of the planned flow has been routed,
so the enable trees, the setup margin and the ECO stage together are not yet
measured.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - Stage gate enables at 833.3 ps. The enable is high before the first edge
       of each window. ``cw_done`` is registered in cycle T+1 and enters
       ``s1_active`` directly, and ``s2_start_q`` and ``s3_start_q`` do the same
       for S2 and S3, so the edge that ends the start cycle reaches the unit.
       The worst ENA setup at SS, from the reset term and from the window term,
       was as follows on the routed build without trees: S1 71.8 and 91.2 ps, S2
       44.2 and 89.8 ps, S3 40.6 and 177.0 ps, the EVU copies 112.9 and 158.4
       ps, and the SRAM access gates 195.3 and 103.0 ps. The symbol and bank
       gates have no reset term and met by 168.2 and 244.7 ps. On the
       global-route database with the trees (its clock-tree database gave the
       same figures), the reset terms were 71.7, 86.6 and 192.9 ps, against 5.5,
       14.5 and 34.4 ps on the global-route database without them. The S1 window
       term fell from 39.4 to 32.1 ps. ENA hold at FF is at least 57.3 ps. Every
       enable path also loses the leaf gate's clock lead over the registers
       (about 65 ps) and the gate's setup time. That setup is 108 to 117 ps for
       ICGx8DC (every S2 leaf, the bank gates and the S1 leaves of more than 16
       registers) against 61 to 66 ps for ICGx5. Section 8.1 gives no budget for
       enables.
     - minor
     - Section 8.1 should give the enable budget at grade 1200 (833.3 ps less 28
       ps, the clock lead and up to 117 ps of gate setup, about 620 ps). Section
       8.2 should say that the build without trees met every enable after the
       route. If the route takes the S1 window term below zero, the largest
       leaves should be split to 16 registers and ICGx5 instead.
     - sign-off slack of the routed build with the trees (clock-gating checks on
       ENA at SS and FF); ``core_reset``, ``workload``
   * - G2
     - The constraints hold 13 exceptions. Functional mode has the reset ports'
       bound and hold cut, two crossing bounds, two crossing hold cuts and the
       flow's setup cut from ``scan_en``. Shift mode has the same six without
       the last, with its crossing bounds starting at registers. There is no
       multicycle path. The only exception inside one clock is the setup cut
       from ``scan_en``, which sign-off never reads. Functional sign-off holds
       ``scan_en`` at 0 by case analysis, and shift mode times its edge over the
       10 ns period at which it changes (section 6.5). Every bound is 833.3 ps,
       equal to the locked 0.8333 ns. On the routed build at SS the worst slack
       under them was 382.5 ps from ``clk_core`` to ``clk_reg``
       (``core_reset_sync.rst`` into the register side's synchronizer), 428.8 ps
       from ``clk_reg`` to ``clk_core`` and 768.4 ps from the reset ports, in
       both modes.
     - none
     - None.
     - sign-off groups exceptions, constrained, crossings and slack of
       ``signoff/sabang_rsd_1200.toml``; ``reg_reset``, ``core_reset_access``
   * - G3
     - Port budgets at grade 1200. On the routed build at SS, ``in_*`` met by
       272.7 ps, ``out_*`` by 223.1 ps, ``scan_in`` by 258.4 ps, ``scan_out`` by
       252.4 ps and the register port by over 2,300 ps. Port hold at FF was at
       least 13.6 ps. The ``in_*`` registers sit 9.2 to 20.8 ps and the
       ``out_*`` registers 15.0 to 19.5 ps before the mean arrival of 252.9 ps.
       This is within the specification's 30 ps and sign-off's 41.7 ps (5% of
       the period). The global-route databases read 16.5 to 21.9 ps. The
       ``out_*`` budget of 418 ps is derived as a share of the period. However,
       the 470 ps it replaces is the wire to a buffer manager across the die,
       which does not get shorter with the clock. The block would still meet 470
       ps at grade 1200, by about 171 ps.
     - minor
     - The integration notes should give both figures for ``out_*`` at grade
       1200: the locked 418 ps and the margin at 470 ps. The limits stay as
       locked.
     - sign-off port budgets and port skew at grade 1200; timing of ``out_*``
       with a 470 ps output delay on the release database
   * - G4
     - Hold after setup moves. On the routed build, hold at FF was +5.0 ps in
       both modes, with 660 endpoints below 15 ps, 14 below 10 ps and none below
       5 ps. One threshold swap to SLVT on a cell of these paths cost 1.2 to
       10.3 ps of hold (median 2.3 ps over 58 cells). An OA22x2 on the worst
       hold path went from +5.0 to -3.6 ps. A BUFx2 upsized to BUFx3 went from
       +7.4 to -3.9 ps. The ECO stage repairs hold first and setup afterwards,
       and it does not time hold again on extracted wires. On this build, its
       setup swap of ``_097952_`` (INVx1, regular to SLVT) gained 49.6 ps of
       setup and cost 11.0 ps of hold on its paths. Nothing failed there,
       because the hold-critical paths share no data cell with setup paths below
       30 ps. Only clock buffers are shared.
     - minor
     - The ECO stage should repair setup first and hold last, or time hold again
       after its setup repair and repair anything below 3 ps.
     - ECO log (hold after the last repair, extracted); sign-off hold at FF
   * - G5
     - Stage spread at 833.3 ps. Section 8.3 treats release 1.5's 124.9 ps as
       the figure of both grades, which leaves 0.1 ps of margin. The routed
       build gives 147.3 ps, from ``recovery:4`` (61.7 ps) to ``stage2.evu1:2``
       (209.0 ps). This fails the 125.0 ps limit and also the 140.6 ps limit of
       grade 1066. The same build read 111.6 ps at global route. In the route,
       ``recovery:4`` lost 28.5 ps and ``stage2.evu1:2`` gained 16.4 ps. Against
       release 1.5, ``evu1:2`` gained 54.3 ps from a changed placement. Its
       worst path now starts at ``value_s1`` instead of ``choice_s1``, with 51.2
       ps less data delay. ``recovery:4`` is a read stage of 639.8 ps from the
       macro clock (239.8 ps of it the read), against the 450 to 550 ps of
       section 8.3, and the macro clock arrives 65 ps after the mean.
     - serious
     - Recovery stage 4 should be cut to the sizing of section 8.3, and its
       macro clock brought back to its registers' mean (finding F1). Section 8.3
       should set a target at global route that keeps the route's measured shift
       as margin.
     - own check ``stage_balance`` on the routed database at both grades (``make
       signoff``); global-route figure in the run record
   * - G6
     - Static drop at the scaled macro power (11.04 mW). The routed build read
       2.517% (15.9 mV) on VSS at grade 1200 and 2.257% at grade 1066. VDD read
       1.961% and 1.757%. The worst point is the same as on release 1.5
       (``codeword_buffers.g_buffer[0]``). The new layout therefore leaves the
       2.51% miss where it was. VSS is fed at 56 points and VDD at 108.
     - serious
     - The grid revision of section 7.3 must bring VSS below 2.5% at 11.04 mW.
     - ``signoff run signoff/sabang_rsd_1200.toml --only power,ir`` on the
       routed database (drop per rail)
   * - G7
     - Power on the routed build. The base grade read 27.14 mW against the 28.9
       mW goal, and the 1,200 MHz grade read 30.17 mW against 32.5 mW (943.9 and
       940.7 nJ for the workload). Both equal release 1.5 within 0.02 mW. The
       enable trees add 98 buffers, which were not routed or measured.
     - none
     - None.
     - power group of both configurations on the routed build with the trees
   * - G8
     - Finding P8 records that the two S2 gate copies for the EVU memories stay
       ICGx4. On the clock-tree database with the trees, both are ICGx8DC, the
       size that leaf gate 0 got from the leaf sizing. Each drives one access
       gate's clock pin, and each costs about 50 ps of ENA setup over an ICGx4.
     - minor
     - The copies should be sized for one load (ICGx3), and P8's record
       corrected.
     - post-tree log of ``clock_attach``; ENA slack of the copies in sign-off

The release build of the planned flow (024d5d0, ECO stage of 08fec39, sign-off
of 4a914a3) covers the two serious findings. The stage-balance own check gave
116.6 ps at both grades, against 125.0 ps and 140.6 ps (G5), and the ir group
of the 1,200 MHz configuration gave 1.99% on VSS and 1.73% on VDD with the
twin M8 straps, 1.78% and 1.55% at 1,066.7 MHz (G6). Its stage clock-gate
enables met setup at SS by at least 78.2 ps at 1,200 MHz. G1, G3, G4 and G8
stay open as minor findings.
