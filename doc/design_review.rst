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
     - Clones of the stage-2 state bits are never paired by the check, and
       then no other clone is. Those registers are no longer cloned.
     - ``clean_release.rst``, sign-off ``rtl``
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
