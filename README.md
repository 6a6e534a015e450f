# Sabang-RSD

Sabang-RSD is a re-encoded low-complexity Chase soft-decision Reed-Solomon
decoder for RS(458,410) over GF(2^10), hardened as one flat ASAP7 block
(`sabang_rsd`) with a 1,066.7 MHz core clock and eight SRAM macros. It takes
two symbols per beat from a tape read channel, each with a hard decision, a
second choice and a reliability, tests 256 vectors built on the eight least
reliable positions, and writes the corrected codeword out at a fixed latency of
10,950 cycles. The specification is `doc/specification.rst`, and the ports,
registers and reset behaviour are in `doc/interface.rst`.

![Routed layout: five codeword buffers on the north edge, the 128x64 and the two 64x28 on the south edge, the keep-out in the north-east corner](runs/layout_final.png)

The picture is the final database of release 1.3, routed to the end of the router's schedule with no violation (`runs/release13.rst`). The one below shows its cells alone, with the 62 spare-cell clusters highlighted.

![Cells of the final database with the spare-cell clusters highlighted](runs/layout_spares.png)

## Status

**Release 1.4 (e4c60d2) is signed off.** It is release 1.3 with ECO 2 made in metal alone: with correction disabled (MODE bit 0 at 0) a codeword still leaves with its hard decisions, and now also with the decoder's verdict and count, which CORRECTED and FAILURES add up, so that a drive's read-after-write verify gets each codeword's error count without altering the data (`doc/eco2_fail_report.rst`). Every cell of release 1.3, fill included, keeps its master and place. 44 spare cells (20 XOR2, 20 NOR2, 4 OR2) from eight clusters join the logic, 103 nets are rerouted with the route held to M5, and only the masks of M1 to M5 and V1 to V4 change (`runs/eco2.rst`). In a clean clone, `make views` at 7c8daed built release 1.3 from an empty build folder, with netlist, DEF and views byte-equal to those of the release 1.3 build. `make signoff` of e4c60d2 in that clone kept those stages, since no input of theirs changed, applied the change and gave SIGNOFF PASS on both configurations: `signoff/sabang_rsd.toml` (30 checks) and `signoff/sabang_rsd_eco2.toml` (31 checks, frozen 17 of 17, cells added, removed, moved and resized 0, nets rerouted 103). The own checks passed on both databases (8 of 8 and 7 of 7). The release run of the ECO configuration (`signoff run signoff/sabang_rsd_eco2.toml --release`, same clone and commit, 1,569 s) then ended in SIGNOFF PASS with 32 checks passed, both planted faults of the change caught and 16 of 16 figures matching the record. Figures are in `runs/signoff.csv`, and `signoff/pending` is empty. The change region is pictured below, with the rerouted nets in green and the used spares highlighted.

![Region of ECO 2 on the release 1.4 database: rerouted nets and used spare cells highlighted, wires of other nets hidden](runs/eco2_region.png)

Release 1.3 (8d9b5ad) is the base of release 1.4 and is what main's sources build: the read restart of ECO 1 is the RTL's own behaviour, and 62 clusters of spare cells let a functional fix be made in metal (`runs/release13.rst`). Release 1.2 (65370a6) is release 1.1 with ECO 1 made on its routed database (`runs/eco1.rst`), and release 1.1 (73a3170) the first signed-off build (`runs/stage_clone.rst`).

Each release is rebuilt from its own commit. The lock check of a commit fails on the limits files that were locked after it, so the later ones are taken from main first:

| Release | Commands |
|---|---|
| 1.1 | `git checkout 73a3170 && git checkout main -- signoff/sabang_rsd_eco1.limits.toml signoff/sabang_rsd_eco2.limits.toml && make signoff` |
| 1.2 | `git checkout 65370a6 && git checkout main -- signoff/sabang_rsd_eco2.limits.toml && make signoff` (builds release 1.1, applies ECO 1 and signs off both configurations) |
| 1.3 | `git checkout 8d9b5ad && git checkout main -- signoff/sabang_rsd_eco2.limits.toml && make signoff` |
| 1.4 | `git checkout e4c60d2 && make signoff` (builds release 1.3, applies ECO 2 and signs off both configurations) |

The limits step was tried as a new user would, in a fresh clone with the lock check alone (`signoff run signoff/sabang_rsd.toml --only lock`): at 73a3170 it failed on `sabang_rsd_eco1.limits.toml` and `sabang_rsd_eco2.limits.toml`, and at 8d9b5ad on `sabang_rsd_eco2.limits.toml`, and after the `git checkout main -- ...` step it passed on both. Main no longer holds the ECO 1 configuration, patches or targets; `signoff/sabang_rsd_eco1.limits.toml` stays, as the locked limits of release 1.2.

### Release 1.4 targets

The figures come from the recorded sign-off runs of e4c60d2 and the own checks of the same `make signoff` (`runs/eco2.rst`). Every other target of release 1.3 below holds on the ECO database with the same or nearly the same figure.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function with correction disabled | hard decisions out, verdict and count as with correction enabled, counted by CORRECTED and FAILURES | 12 of 12 bench runs of the patched copy pass (16 of 16 items); the patched bench fails the `mode` run on the release 1.3 RTL | ECO 2 sign-off run; `runs/eco2.rst`, section 1 |
| Equivalence, netlist against RTL | the patched RTL | 6 of 6 and 7 of 7 items | ECO 2 sign-off run |
| Metal only | no cell added, removed, moved or resized; base layers kept | 0, 0, 0, 0; frozen 17 of 17 (ports, pins, pin order, outline, base layers, clock tree, V0 and every layer from V5 up) | ECO 2 sign-off run |
| Nets rerouted | at most the designed 103 | 103 | ECO 2 sign-off run |
| Setup at SS | not negative | +43.4 ps (release 1.3 +43.5 ps) | ECO 2 sign-off run |
| Hold at SS and FF | not negative, not below release 1.3's +0.1 ps | +0.127 ps at FF (release 1.3 +0.103 ps), +12.5 ps at SS | ECO 2 sign-off run |
| Routing, DRC, LVS | clean | 0 violations, opens or shorts; DRC and LVS pass | ECO 2 sign-off run |
| Static drop, power | at most 2.5% per rail | VDD 1.78%, VSS 2.28%; 32.13 mW | ECO 2 sign-off run |
| Coverage, mutants | 90%; 85% and 70% | 99.7% and 98.8%; 28 of 30 and 18 of 20 | ECO 2 sign-off run |
| Spare cells | used ones listed, unused ones tied, open and in place | pass; 44 used, left 228 XOR2, 166 NOR2, 58 OR2 and every other kind whole | own checks on the ECO database |
| Scan, stage spread, SLVT, clones | every chain; at most 140.6 ps; 28%; 24 loads | 8 of 8 chains shift; 103.0 ps; 12.79%; at most 23 | own checks on the ECO database |
| Abstract | equal pin for pin to release 1.3's | 187 of 187 pins; views check passes | `make eco2-views-check` |
| Planted faults | each caught | `eco2_writes_corrections` fails the bench, `spare_unlisted` fails the spare-cell check | ECO 2 sign-off and release runs |
| Release run | SIGNOFF PASS with `--release` | 32 checks passed, record 16 of 16 | ECO 2 release run |

### Release 1.3 targets

The figures come from the recorded sign-off run of 8d9b5ad and the own checks of the same `make signoff`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model, failures included, reads restarting counters | 12 of 12 bench runs pass (16 of 16 items) | sign-off run |
| Read restart | proved on the RTL | `counter_read` passes; its planted fault fails the bench and the proof | own checks, sign-off faults |
| Decode interval | at most 3,600 cycles | 2,102 cycles (`FIGURE decode_interval 2102`) | bench run `workload` |
| Coverage, mutants | 90%; 85% and 70% | 99.7% lines, 98.8% branches; 28 of 30 (93.3%), 18 of 20 (90%) in control logic, default draw | sign-off run |
| Gate simulation, equivalence, netlist against RTL | every run passes, every register | 24, 6 and 7 items pass | sign-off run |
| Crossings | every crossing listed with its scheme | 8 of 8 items | sign-off run |
| Core clock, setup at SS | 937.5 ps with 28 ps uncertainty and 5% OCV | +43.5 ps in `func`, +517.9 ps in `shift`, extracted | sign-off run |
| Hold at SS and FF | 8 ps uncertainty | +0.1 ps at FF and +13.1 ps at SS, both modes | sign-off run |
| Clocks | built tree, slew at most 60 ps, port skew | pass; slew 25.8 ps, port skew at most 23.9 ps | sign-off run |
| Electrical, SDC, exceptions | limits of Liberty and the specification | pass (13, 23 and 3 items) | sign-off run |
| Routing | no overflow before detailed route; clean route | no overflow; 0 violations, opens or shorts | sign-off run, flow |
| DRC, LVS | clean | pass (258 rules, 61 windows; no short or open over 76,398 nets) | sign-off run |
| Static IR drop | at most 2.5% per rail | VDD 1.78%, VSS 2.28% | sign-off run |
| Power | on the workload | 32.12 mW at SS | sign-off run |
| Outline, keep-out, layers, pins, macros | as frozen | floorplan check passes on the final database | own checks |
| SLVT share | at most 28% of cells | 12.79% (9,939 of 77,696) | own checks |
| Stage-slack spread | at most 140.6 ps after route | 103.9 ps (re-encoder stage 2 at 177.4 ps, recovery stage 1 at 281.3 ps) | own checks |
| Clones | at most 24 loads each | 201 clones, at most 23 loads | own checks |
| Scan | full scan, eight chains, spare flip-flops in them | shift simulation passes on all eight chains (1,761 or 1,762 flip-flops in chains 0 to 6, 49 in chain 7) | own checks |
| Spare cells | every placed cell within 20 um of a cluster, at most 2% of the cell area, content as specified, inputs tied, outputs open, kept in place | 62 clusters, 1,550 cells, worst distance 17.60 um, 1.68%, every cell of its master at its place | own checks |
| Reset | no control output unknown after reset | passes | own checks |
| Hand-off views | LEF, Liberty at SS and FF, SDC of each mode; abstract as released | views check passes; committed views equal the rebuilt ones; abstract byte-equal to release 1.1's, pin for pin equal to release 1.2's | views check, `checks/lef_compare.py`, sign-off run |
| Cell count | about 48,000 planned, at most 96,000 | 72,223 after synthesis, 77,696 placed | sign-off run |

Stage times of the release build: synthesis 193 s, floorplan 99 s, placement 356 s, clock tree 581 s, global route 361 s, detailed route 3,093 s (14 threads), ECO 103 s, final report 249 s, GDS 12 s. Against release 1.2, cell area grew from 11,232.8 to 11,444.6 um2 (the spare cells are 192.5 um2), wire length from 408,661 to 413,129 um and power from 31.54 to 32.12 mW; the router's first pass left 16,426 markers against 15,685 and the route took 48 min in the router against 1 h 41 min (`runs/release13.rst`, section 6).

### RTL freeze

The RTL was frozen at commit 19af122. The frozen outline is the one placed by the CI run at 444c011 (`runs/place_ci.rst`): die 189.000 um wide and 151.200 um high (28,576.8 um2), core 183.600 um wide and 146.880 um high (26,967.2 um2). An RTL change after the freeze needs a reason from a report, a review finding or a failing test. Three such changes follow: the datapaths were rebalanced across their stage registers after the stage-balance check failed at 305.2 ps (`runs/stage_rebalance.rst`), and the recovery flip pass registers both test entries and picks the operand at the multiplier (4801190, `runs/closure_trial.rst`); neither changes a unit's cycle behaviour or latency. In release 1.3 the released ECO 1 joined the sources (23d624b): a read of CORRECTED, FAILURES or DECODE_INTERVAL restarts the register in the cycle that serves it, as release 1.2 does in its layout (`doc/eco1_counter_read.rst`). ECO 2 (release 1.4) leaves main's RTL as release 1.3's: its RTL change is a patch in `eco/`, applied to the copy whose synthesis is the equivalence reference, and its layout is made in metal on the release 1.3 database.

### Closed

- Specification, interface, design review with the closure findings F1 to F8, and the reference model with its cross-check against a plain decoder.
- Full-size RTL of every unit, with `LANES` = 6 chosen from the first synthesis count.
- Self-checking testbench with twelve runs, coverage and mutants in CI. The `core_reset` run also resets the core twice inside stage 2 of a codeword (`runs/bench_reset.rst`).
- Constraints for both modes, with scan enable timed as an input on both clocks in shift mode and given a hold relation to both clocks in the flow, floorplan, macro and pin placement, power grid, placement with register clones and eight scan chains.
- Clock tree with leaf clock gates, and SRAM access gates clocked from the tree point that meets the mean arrival of their macro's registers. On the release 1.3 final database the SRAM clocks average 276.9 ps against 259.6 ps for the registers at SS, and 161.3 against 156.6 ps at FF (`checks/clock_insertion.tcl`).
- Stage balance: the recovery read-buffer number `cb_last_q`, which reached about 100 loads through two buffers, is cloned by load location. The spread fell from 172.2 ps to 77.7 ps after route (`runs/stage_clone.rst`), and the stage-slow fault is judged again.
- Detailed routing to the end of the router's schedule in 1 h 41 min on 12 threads, with no violation.
- ECO stage on the routed database: 12 regular-Vt swaps took extracted hold from -0.65 ps to +2.3 ps without changing a wire.
- `make signoff` through GDS, the whole sign-off run and the own checks, and the hand-off views (`handoff/`), with their checks, the hand-off report (`doc/handoff.rst`) and integration notes (`doc/integration.rst`).
- ECO 1 (release 1.2): specification of the change with every case where two events meet on a counter, RTL, bench and interface patches in `eco/`, the failing case shown on the release 1.1 RTL (the workload's sum of CORRECTED reads is 2,127 against 97 counted), directed checks in the existing runs, a proof of the read restart (`checks/counter_read.sh`), the ECO stage (102 gates, 210 nets rerouted in three route passes, 1,390 s to the routed and timed database), its own checks and the release 1.2 views (`handoff/eco1/` at 65370a6).
- ECO route passes: the router's own checker runs around the new wires after each splice and sends the nets of each corner-spacing marker through another pass, since the router checks no corner spacing against the held nets (9 markers, then 1, then none). Sign-off's routing check passes on the ECO database.
- Release 1.2: `make signoff` of 65370a6 in a clean clone, with SIGNOFF PASS on both configurations, and the release run of `signoff/sabang_rsd_eco1.toml` (SIGNOFF PASS, 32 checks, 4 of 4 faults caught, record 16 of 16).
- Release 1.3: ECO 1 in the RTL, testbench and interface document, its proof among the own checks and its planted faults in `signoff/sabang_rsd.toml`; spare cells specified (section 7.5), placed at the end of the floorplan by `flow/scripts/spare_cells.tcl`, kept through every repair (`flow/scripts/spare_guard.tcl`) and checked by `checks/spare_cells.tcl`, with its planted fault `spare_moved`; the spare-cell plan reviewed before the full build (findings S1 to S6 in `doc/design_review.rst`), and the checks that spare cells touch (structure, crossings, equivalence, netlist against RTL, scan shift) run on a placed database before it; the release build, its sign-off, views and release run (`runs/release13.rst`).
- CI in three groups side by side: 754 s and 881 s on clean clones against 1,453 s with the steps one after another (`runs/ci_time.rst`).
- ECO 2 (release 1.4): the change's document with every case where it meets another request (`doc/eco2_fail_report.rst`), patches of the interface document, RTL, model and bench in `eco/`, the failing case on the release 1.3 RTL (the `mode` run reads count 0 where the model gives 20), the gate-level change designed on the release 1.3 netlist by query from register names (seven gate inputs moved, 44 spare cells) and proved equal to the patched RTL before the route, the ECO stage's metal-only mode (pin moves only, the route held to M5, timing only after it), the spare selection by distance, the spare-cell check with a used list, the ECO 2 configuration with its frozen layers, goals and two planted faults, and CI running the patched copy's lock, design and bench.

### Open

- A read at saturation is not reached by the bench (2^32 events); the proof covers it. The read sweeps that put a read's serve cycle on a count cycle were placed with a probe and depend on the crossing latency and codeword spacing. The proof reads some internal names and leaves resets and synchronizer timing out.
- The ECO route holds every other net as a special net, against which the router checks no corner spacing; the route passes find such corners with the router's checker, which also marks places at its own tiles' edges and counts a marker only when a second box around it finds it again. A marker cut by both boxes would be left to sign-off's routing check. The passes stop at six.
- The ECO stage's repair session's timer stopped once with a segmentation fault in the clean clone on a database that had timed cleanly in the working build; the stage now starts it again, three times at most. The cause is not known.
- Hold at FF is +0.1 ps on the scan input `scan_in[0]` into `input_stage.entry_x[29][1]`: it meets the bar with no margin, since the ECO stage repairs only a miss and the flow's own extraction read +1.0 ps.
- 19 of the 51 leaf buffers that clock spare flip-flops clock nothing else.
- ECO 2's second-choice writes, which keep the count equal to the enabled mode's where a root of the kept candidate is also one of its flipped test positions, are reached by no bench case: the bench passes on a copy with no disabled-mode writes at all. The equivalence check against the patched RTL covers them, and the change's document (section 6) argues why no case reaches them.
- ECO 2's metal-only stage has no timing fix of its own: a miss after its route stops the stage, and a fix would be a spare buffer or gate added to the change script. The change met timing without one.
- The release 1.4 abstract lists the supply pins first, as release 1.2's did, since the ECO's route passes read the database back from DEF; pins, shapes and obstructions are those of release 1.3. Its Liberty models list VDD and VSS as pins and give the block's area as 1.07 um2 more than release 1.3's, which was not traced further.
- The ECO's buffer-and-reroute branch has not run to its end, since the ECO database met timing without a repair (setup +19.2 ps, hold +2.3 ps in the flow's own extraction). Its first use stopped on a layer option, since fixed, and on incremental timing that read -769 ps where a fresh session read +19.2 ps, since replaced by a full update after each round of swaps.
- The router's first pass leaves about 16,400 markers in release 1.3 (15,685 in release 1.1), three quarters of them end-of-line keep-out markers on M2 and recheck markers on M2 and M3; the spare cells' 741 more are mostly recheck markers on M2 to M4. They were counted by kind, not by region, and the M4 and M6 derates did not lower them. The route took 48 min in the router on 14 threads.
- A second mutant draw (`--seed 2`) catches 25 of 30 (83.3%), below the 85% bar, and 15 of 20 in control logic (`runs/bench_reset.rst`). The five survivors of the whole draw (an unread bit of the preset word, the S2 stage gate held open, the 64x28 access gate during reset, a step compare shadowed by a later step, and the validity of sorted entry 46) are argued from the RTL to change no output at the ports, but the command's proofs did not finish within their time. Its proofs depend on machine load: control mutant 98 was proved equivalent in one run and left undecided in the next, and the default draw read 27 of 30 on the release 1.0 build, 26 of 30 on release 1.1's and 28 of 30 (18 of 20 in control logic, 3 more proved equivalent) in the release 1.3 sign-off run.
- The core-side wait-for-low guard (`armed_q`) is reached by the minimum-width core resets of `core_reset_access`, but removing it changes nothing at the ports in that run. The register-side guard is reached in `reg_reset` on a 40 times slower core, and a copy of the RTL without it fails that run.
- An EVU walk-mode register without reset is caught by no bench run, since the next stage-2 start loads it before use.
- Figures that rest on the SRAM models are estimates, since the kit gives those macros typical timing only.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sabang_rsd` |
| `model/` | bit-exact Python reference model, its cross-check against a plain decoder, and the SRAM macro models |
| `tb/`, `tests/cases/` | self-checking top testbench and its model-generated cases with their generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the project's Tcl hooks (floorplan, pins, macros, power grid, scan, clones, clock gates and tree, routing layers, ECO, layout picture) |
| `checks/` | the project's own checks (four-state reset simulation, scan shift, read-restart proof, spare cells, floorplan and layout targets) |
| `signoff/` | sign-off configurations of release 1.3 (`sabang_rsd.toml`) and of ECO 2 (`sabang_rsd_eco2.toml`), and the specification's locked limits |
| `doc/` | specification, interface, design review, hand-off report, integration notes |
| `handoff/` | released abstract LEF, SS and FF Liberty models and the SDC of each mode of release 1.3, written by `make release-views`, and those of release 1.4 in `handoff/eco2/`, written by `make eco2-release-views` (release 1.2's are in `handoff/eco1/` at 65370a6) |
| `eco/` | the ECO stage for a change on a routed database (`eco/stage.sh`): route passes of the touched nets with every other net held, the router's check around them, repair and extraction, and a metal-only mode; ECO 2's patches of the interface document, RTL, model and bench, its change script on spare cells (`eco/eco2_change.tcl`) and the spare selection (`eco/spare_select.tcl`) |
| `runs/` | run table, run records and report excerpts |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used, read in place.

| Command | What it does |
|---|---|
| `make ci` | the test command, 13 to 15 minutes (754 s, 881 s and, with the ECO 2 group, 895 s on a loaded machine in `runs/ci_time.rst`): four groups side by side. The flow through placement (8 threads) with the early sign-off on the placed database, the floorplan check and the clone check; sign-off of the lock, design, bench, coverage and mutants (6 jobs); the model cross-check, the four-state reset simulation and the read-restart proof; and the lock, design and bench of the ECO 2 patched copy (2 jobs) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | flow stages, each redone only when its inputs' content changes; times go to `build/flow/stage_times.txt`. `make eco` extracts and times the routed database and repairs it only on a miss (regular-Vt swaps first, then buffers and a reroute of the touched nets) |
| `make signoff` | the flow to GDS and the views of release 1.3, then ECO 2 on its final database (`make eco2`) with its views and the synthesis of the patched copy, then both recorded sign-off runs side by side (`signoff/sabang_rsd.toml` and `signoff/sabang_rsd_eco2.toml`, 7 jobs each, figures to `runs/signoff.csv`), the eight own checks on the release 1.3 database (`make own-checks`) and seven on the ECO database (`make eco2-own-checks`, the spare-cell check with the used list); the stage times follow. `make signoff-release` and `make eco2-signoff-release` run the release bars after a recorded run, since the command refuses both flags together |
| `make sources` | writes the bump feed points of `signoff/power_sources.toml` from the floorplan's grid |
| `make picture` | the layout pictures of the final database: routed, and the cells alone with the spare cells highlighted |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, a Liberty model per corner written in a session of its own from the SDC without input driving cells, netlist, SPEF and the SDC of each mode |
| `make views-check` | the views against the layout (`checks/views_check.py`: pin plan, keep-out, supply layers, each model's setup, hold and clock-to-output against its own timing session and the port budgets), the clock insertion delay at SS and FF (`checks/clock_insertion.tcl`) and the hand-off report's tables (`checks/handoff_tables.py`) |
| `make release-views` | copies the abstract, both Liberty models and both mode constraints into `handoff/`, which sign-off holds equal to the views just built |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check`, `make clones`, `make own-counter_read` | the steps of `make ci` one at a time |
| `make eco2-source`, `make eco2-synth`, `make eco2`, `make eco2-views`, `make eco2-views-check`, `make eco2-release-views`, `make eco2-bench`, `make picture-eco2` | ECO 2: the patched copy under `build/eco2/src`, its synthesis (the equivalence reference), the metal-only ECO stage on the release 1.3 final database with the final report and GDS, its views (held pin for pin to release 1.3's abstract), their release copy in `handoff/eco2/`, the patched copy's lock, design and bench, and the picture of the change's region |

The build of the signed-off database started from an empty build folder in a clean clone (`runs/release13.rst`). Its flow stages took 5,047 s to GDS, and the sign-off run 1,599 s.
