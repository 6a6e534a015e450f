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

The picture is the final database of the signed-off build (`runs/stage_clone.rst`), routed to the end of the router's schedule with no violation.

## Status

Release 1.2 is release 1.1 with one functional change made as an ECO on its
routed database: a read of CORRECTED, FAILURES or DECODE_INTERVAL returns the
value and restarts the register in the core cycle that serves it
(`doc/eco1_counter_read.rst`, run record `runs/eco1.rst`). The RTL, bench and
interface changes are patches in `eco/`, and the layout change is a script on
the release 1.1 final database. Release 1.1's sources and scripts are as they
were, and its database, rebuilt at 4449acb from an empty build folder in a
clean clone, gave the same final netlist byte for byte.

**Release 1.2 (65370a6) is signed off.** One `make signoff` of 65370a6 in a clean clone gave SIGNOFF PASS on both configurations: `signoff/sabang_rsd_eco1.toml` on the ECO database with 31 checks passed, and `signoff/sabang_rsd.toml` on the release 1.1 database with 30 checks passed. The clone's release 1.1 stages had been built from an empty build folder at 4449acb and were kept, since their inputs' content had not changed; the ECO stage, the views, both recorded runs and the own checks ran in that `make signoff` (`runs/eco1.rst`, section 5). The release run of `signoff/sabang_rsd_eco1.toml` (`--release`, same clone and commit) then ended in SIGNOFF PASS with 32 checks passed: 4 of 4 planted faults caught (the release-only scan-link fault among them) and 16 of 16 figures matching the record. The own checks pass on both databases: 6 of 6 on release 1.1 and 7 of 7 on the ECO database, the read-restart proof among them. The views check passes on the release 1.2 views (working build at aa859ef, views equal to the clean clone's by sign-off's rebuilt check). Figures are in `runs/signoff.csv`.

Release 1.1 (73a3170) is **signed off**: its whole sign-off run ended in
SIGNOFF PASS with 30 checks passed, the own checks passed on the same
database, and its release run passed with 6 of 6 planted faults caught and
16 of 16 figures on record (`runs/stage_clone.rst`). Release 1.0 (b2a4eb2)
missed the stage-slack spread (`runs/clean_release.rst`). The table below
gives release 1.1's figures.

### ECO 1 targets

The ECO database's figures come from the recorded sign-off run of 65370a6, its own checks and the ECO stage's log, all from the same `make signoff`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function, patched bench | every run passes | 12 of 12 runs (16 of 16 items); the workload's sums of reads equal the counted totals | sign-off run |
| Failing case on release 1.1 | the sum of reads fails | CORRECTED reads add up to 2,127 against 97 counted; 4 of 12 runs fail | `runs/eco1.rst` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass (both checks) | sign-off run |
| Gate simulation | every run passes | 24 of 24 items | sign-off run |
| Equivalence with the patched RTL's synthesis | every register | 6 of 6 items (12,270 registers) | sign-off run |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | 6 of 6 items, no change | sign-off run |
| Setup and hold, both modes, SS and FF | 0 ps or more | +19.2 ps setup, +5.4 ps hold (36 items pass) | sign-off run |
| Routing | no open, short or rule violation | pass (6 items), no router violation | sign-off run |
| DRC, LVS | clean | pass (3 and 7 items) | sign-off run |
| Static drop, power | at most 2.5% per rail | pass (2 and 4 items) | sign-off run |
| ECO size | goals: 102 cells added, 0 removed, 0 moved, at most 210 nets rerouted (207 from the change, 3 held nets on M2 met at a corner) | 102, 0, 0 and 210 (6 of 6 goals pass); 763 fill cells replaced by 776 | sign-off run, ECO stage |
| ECO stage time | a small fraction of the route (6,535 s) | 1,390 s to the routed and timed database (three route passes), 519 s for the final report and GDS | ECO stage |
| Own checks on the ECO database | pass | 7 of 7: SLVT 10.77%, stage spread 77.7 ps, 202 clones at most 23 loads, eight chains shift, read-restart proof | own checks of the same `make signoff` |
| Views | check passes, abstract equal to release 1.1's | views check passes; 187 of 187 pins equal, supply pins listed first | views check, `checks/lef_compare.py` |

### Release 1.1 targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model, failures included | 12 of 12 bench runs pass (16 of 16 items), every beat checked | sign-off run |
| Decode interval | at most 3,600 cycles | 2,102 cycles (`FIGURE decode_interval 2102`) | bench run `workload` |
| Latency | 10,950 cycles, fixed | checked on every codeword of every run | bench |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | sign-off run |
| Mutants | 85% caught, 70% in control logic | 26 of 30 (86.7%, one more proved equivalent), 18 of 20 (90%), default draw | sign-off run |
| Gate simulation | every run passes | 24 of 24 items, synthesized and final netlists | sign-off run |
| Equivalence | final netlist equal to the synthesized one | 6 of 6 items | sign-off run |
| Netlist against RTL | every register matched | 7 of 7 items, with 202 register clones | sign-off run |
| Crossings | every crossing listed with its scheme | 8 of 8 items | sign-off run |
| Core clock, setup at SS | 937.5 ps with 28 ps uncertainty and 5% OCV | +19.2 ps in `func`, +473.7 ps in `shift`, extracted | sign-off run |
| Hold at SS and FF | 8 ps uncertainty | +5.4 ps at FF and +24.8 ps at SS, both modes | sign-off run |
| Clocks | built tree, slew at most 60 ps, port skew | pass; slew 23.2 ps, port skew at most 19.2 ps | sign-off run |
| Electrical, SDC, exceptions | limits of Liberty and the specification | pass (13, 23 and 3 items) | sign-off run |
| Routing | no overflow before detailed route; clean route | no overflow; 0 violations, opens or shorts | sign-off run |
| DRC | no class of error beyond a stock block's | passes (258 rules, 61 windows drawn) | sign-off run |
| LVS | every pin on its net | passes, no short and no open over 75,966 nets | sign-off run |
| Static IR drop | at most 2.5% per rail | VDD 1.78%, VSS 2.27% | sign-off run |
| Power | on the workload | 31.64 mW at SS | sign-off run |
| Outline | 1.25:1, 53% starting utilization | die 189.000 x 151.200 um (28,576.8 um2), core 183.600 x 146.880 um (26,967.2 um2) | sign-off run |
| Keep-out, layers, pins, macros | as planned | floorplan check passes on the final database | `make own-checks` |
| SLVT share | at most 28% of cells | 10.79% (8,200 of 76,006) | `make own-checks` |
| Stage-slack spread | at most 140.6 ps after route | 77.7 ps (EVU 0 stage 1 at 183.7 ps, recovery stage 1 at 261.4 ps) | `make own-checks` |
| Clones | at most 24 loads each | 202 clones, at most 23 loads | `make own-checks` |
| Scan | full scan, eight chains | shift simulation passes on all eight chains of the final netlist (7 x 1,744 and 49 flip-flops) | `make own-checks` |
| Reset | no control output unknown after reset | passes | `make own-checks` |
| Hand-off views | LEF, Liberty at SS and FF, SDC of each mode | views check passes; committed views equal the rebuilt ones | views check, sign-off run |
| Cell count | about 48,000 planned, at most 96,000 | 72,178 after synthesis, 76,006 placed | sign-off run |

Stage times of that build: synthesis 304 s, floorplan 210 s, placement 544 s, clock tree 1,286 s, global route 807 s, detailed route 6,535 s (12 threads), ECO 278 s, final report 534 s, GDS 23 s, sign-off run 2,336 s.

### RTL freeze

The RTL was frozen at commit 19af122. The frozen outline is the one placed by the CI run at 444c011 (`runs/place_ci.rst`): die 189.000 um wide and 151.200 um high (28,576.8 um2), core 183.600 um wide and 146.880 um high (26,967.2 um2). An RTL change after the freeze needs a reason from a report, a review finding or a failing test. Two such changes follow: the datapaths were rebalanced across their stage registers after the stage-balance check failed at 305.2 ps (`runs/stage_rebalance.rst`), and the recovery flip pass registers both test entries and picks the operand at the multiplier (4801190, `runs/closure_trial.rst`). Neither changes a unit's cycle behaviour or latency.

### Closed

- Specification, interface, design review with the closure findings F1 to F8, and the reference model with its cross-check against a plain decoder.
- Full-size RTL of every unit, with `LANES` = 6 chosen from the first synthesis count.
- Self-checking testbench with twelve runs, coverage and mutants in CI. The `core_reset` run also resets the core twice inside stage 2 of a codeword (`runs/bench_reset.rst`).
- Constraints for both modes, with scan enable timed as an input on both clocks in shift mode and given a hold relation to both clocks in the flow, floorplan, macro and pin placement, power grid, placement with register clones and eight scan chains.
- Clock tree with leaf clock gates, and SRAM access gates clocked from the tree point that meets the mean arrival of their macro's registers. On the final database the SRAM clocks average 275.1 ps against 260.4 ps for the registers at SS, and 160.0 against 157.0 ps at FF (`checks/clock_insertion.tcl`).
- Stage balance: the recovery read-buffer number `cb_last_q`, which reached about 100 loads through two buffers, is cloned by load location. The spread fell from 172.2 ps to 77.7 ps after route (`runs/stage_clone.rst`), and the stage-slow fault is judged again.
- Detailed routing to the end of the router's schedule in 1 h 41 min on 12 threads, with no violation.
- ECO stage on the routed database: 12 regular-Vt swaps took extracted hold from -0.65 ps to +2.3 ps without changing a wire.
- `make signoff` through GDS, the whole sign-off run and the own checks, and the hand-off views (`handoff/`), with their checks, the hand-off report (`doc/handoff.rst`) and integration notes (`doc/integration.rst`).
- ECO 1 (release 1.2): specification of the change with every case where two events meet on a counter, RTL, bench and interface patches in `eco/`, the failing case shown on the release 1.1 RTL (the workload's sum of CORRECTED reads is 2,127 against 97 counted), directed checks in the existing runs, a proof of the read restart (`checks/counter_read.sh`), the ECO stage (102 gates, 210 nets rerouted in three route passes, 1,390 s to the routed and timed database), its own checks and the release 1.2 views (`handoff/eco1/`).
- ECO route passes: the router's own checker runs around the new wires after each splice and sends the nets of each corner-spacing marker through another pass, since the router checks no corner spacing against the held nets (9 markers, then 1, then none). Sign-off's routing check passes on the ECO database.
- Release 1.2: `make signoff` of 65370a6 in a clean clone, with SIGNOFF PASS on both configurations, its recorded figures in `runs/signoff.csv`, and the release run of `signoff/sabang_rsd_eco1.toml` (SIGNOFF PASS, 32 checks, 4 of 4 faults caught, record 16 of 16).

### Open

- A read at saturation is not reached by the bench (2^32 events); the proof covers it. The read sweeps that put a read's serve cycle on a count cycle were placed with a probe and depend on the crossing latency and codeword spacing. The proof reads some internal names and leaves resets and synchronizer timing out.
- The ECO route holds every other net as a special net, against which the router checks no corner spacing; the route passes find such corners with the router's checker, which also marks places at its own tiles' edges and counts a marker only when a second box around it finds it again. A marker cut by both boxes would be left to sign-off's routing check. The passes stop at six.
- The ECO repair session's timer stopped once with a segmentation fault in the clean clone on a database that had timed cleanly in the working build; the stage now starts it again, three times at most. The cause is not known.
- The release 1.2 abstract holds the same pins, shapes and obstructions as release 1.1's but lists the supply pins first, so the files are not byte-equal (`checks/lef_compare.py`).
- The ECO's buffer-and-reroute branch has not run to its end, since the ECO database met timing without a repair (setup +19.2 ps, hold +2.3 ps in the flow's own extraction). Its first use stopped on a layer option, since fixed, and on incremental timing that read -769 ps where a fresh session read +19.2 ps, since replaced by a full update after each round of swaps.
- Route time is 1 h 41 min in the router, and the first pass still leaves about 15,700 violations, three quarters of them end-of-line keep-out markers on M2 and recheck markers on M2 and M3. They were counted by kind, not by region, and the M4 and M6 derates did not lower them.
- A second mutant draw (`--seed 2`) catches 25 of 30 (83.3%), below the 85% bar, and 15 of 20 in control logic (`runs/bench_reset.rst`). The five survivors of the whole draw (an unread bit of the preset word, the S2 stage gate held open, the 64x28 access gate during reset, a step compare shadowed by a later step, and the validity of sorted entry 46) are argued from the RTL to change no output at the ports, but the command's proofs did not finish within their time. Its proofs depend on machine load: control mutant 98 was proved equivalent in one run and left undecided in the next, and the default draw read 27 of 30 on the release 1.0 build and 26 of 30 on this one with the same RTL and bench reach.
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
| `checks/` | the project's own checks (four-state reset simulation, scan shift, floorplan and layout targets) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, hand-off report, integration notes |
| `handoff/` | released abstract LEF, SS and FF Liberty models and the SDC of each mode, written by `make release-views` (release 1.1) and `make eco1-release-views` (release 1.2, in `handoff/eco1/`) |
| `eco/` | ECO 1: RTL, bench and interface patches, the ECO stage scripts and the route of its touched nets |
| `runs/` | run table, run records and report excerpts |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used, read in place.

| Command | What it does |
|---|---|
| `make ci` | the test command, about 13 minutes (754 s in `runs/ci_time.rst`): three groups side by side, on 15 threads in all. The flow through placement (8 threads) with the early sign-off on the placed database, the floorplan check and the clone check; sign-off of the lock, design, bench, coverage and mutants (6 jobs); and the model cross-check, the four-state reset simulation and the read-restart proof |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | flow stages, each redone only when its inputs' content changes; times go to `build/flow/stage_times.txt`. `make eco` extracts and times the routed database and repairs it only on a miss (regular-Vt swaps first, then buffers and a reroute of the touched nets) |
| `make signoff` | the flow to GDS and the views, then `signoff run signoff/sabang_rsd.toml -j 11 --record` (figures to `runs/signoff.csv`) and the project's own checks on the final database (`make own-checks`); the stage times follow. `make signoff-release` runs `signoff run signoff/sabang_rsd.toml --release` after a recorded run, since the command refuses both flags together |
| `make sources` | writes the bump feed points of `signoff/power_sources.toml` from the floorplan's grid |
| `make picture` | the layout picture of the final database |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, a Liberty model per corner written in a session of its own from the SDC without input driving cells, netlist, SPEF and the SDC of each mode |
| `make views-check` | the views against the layout (`checks/views_check.py`: pin plan, keep-out, supply layers, each model's setup, hold and clock-to-output against its own timing session and the port budgets), the clock insertion delay at SS and FF (`checks/clock_insertion.tcl`) and the hand-off report's tables (`checks/handoff_tables.py`) |
| `make release-views` | copies the abstract, both Liberty models and both mode constraints into `handoff/`, which sign-off holds equal to the views just built |
| `make eco1-source`, `make eco1-synth`, `make eco1` | the patched copy under `build/eco1/src`, its synthesis (the equivalence reference) and the ECO stage on the release 1.1 final database, each redone only when its inputs' content changes |
| `make eco1-views`, `make eco1-views-check`, `make eco1-release-views`, `make eco1-signoff-run`, `make eco1-signoff-release`, `make eco1-own-checks`, `make eco1-bench` | the same steps for the ECO database and `signoff/sabang_rsd_eco1.toml`; `make signoff` runs both configurations' recorded runs side by side and both sets of own checks |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check` | the steps of `make ci` one at a time |

The build of the signed-off database started from an empty build folder at 0ac30c2 (`runs/stage_clone.rst`). Its flow stages took 10,521 s to GDS (the stopped first ECO run aside), and the sign-off run 2,336 s.
