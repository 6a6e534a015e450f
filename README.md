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

The picture is the final database of the release build (`runs/clean_release.rst`), routed to the end of the router's schedule with no violation.

## Status

The block is **not signed off**. Release 1.0 is commit b2a4eb2. Its database was built from an empty build folder through a full detailed route and the ECO stage to GDS. The flow's stages are content-hashed, and no flow input has changed since 4569b62. The whole sign-off run and the project's own checks ran on that final database (`runs/clean_release.rst`). Setup and hold pass in both modes at SS and FF, and so do routing, DRC, LVS, static drop, clocks, electrical limits, equivalence, netlist against RTL, gate simulation, coverage and mutants. One target of the specification is missed: the stage-slack spread is 172.2 ps against 140.6 ps. The stage-slow fault of the faults check cannot be judged while that miss stands. Both are listed in `signoff/pending`. The release run (`signoff run signoff/sabang_rsd.toml --release`) on that database ended in SIGNOFF FAIL with 30 checks passed. Its only failure is the stage-slow item of the faults check. Every planted fault was caught, the release fault `scan_link` among them. Figures below come from the recorded sign-off run and `make own-checks` of that build. The release run matched them within the record's 2% (`runs/clean_release.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model, failures included | 12 of 12 bench runs pass (16 of 16 items), every beat checked | sign-off run |
| Decode interval | at most 3,600 cycles | 2,102 cycles (`FIGURE decode_interval 2102`) | bench run `workload` |
| Latency | 10,950 cycles, fixed | checked on every codeword of every run | bench |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | sign-off run |
| Mutants | 85% caught, 70% in control logic | 27 of 30 (90%), 18 of 20 (90%), default draw | sign-off run |
| Gate simulation | every run passes | 24 of 24 items, synthesized and final netlists | sign-off run |
| Equivalence | final netlist equal to the synthesized one | 6 of 6 items | sign-off run |
| Netlist against RTL | every register matched | passes, with all 180 clones paired | sign-off run |
| Crossings | every crossing listed with its scheme | 8 of 8 items | sign-off run |
| Core clock, setup at SS | 937.5 ps with 28 ps uncertainty and 5% OCV | +23.6 ps in `func`, +474.9 ps in `shift`, extracted | sign-off run |
| Hold at SS and FF | 8 ps uncertainty | +1.6 ps at FF and +13.2 ps at SS, both modes | sign-off run |
| Clocks | built tree, slew at most 60 ps, port skew | pass; slew 37.9 ps, port skew at most 29.4 ps | sign-off run |
| Electrical, SDC, exceptions | limits of Liberty and the specification | pass (13, 23 and 3 items) | sign-off run |
| Routing | no overflow before detailed route; clean route | no overflow; 0 violations, opens or shorts | sign-off run |
| DRC | no class of error beyond a stock block's | passes (258 rules, 61 windows drawn) | sign-off run |
| LVS | every pin on its net | passes, no short and no open over 76,225 nets | sign-off run |
| Static IR drop | at most 2.5% per rail | VDD 1.77%, VSS 2.28% | sign-off run |
| Power | on the workload | 31.65 mW at SS | sign-off run |
| Outline | 1.25:1, 53% starting utilization | die 189.000 x 151.200 um (28,576.8 um2), core 183.600 x 146.880 um (26,967.2 um2) | sign-off run |
| Keep-out, layers, pins, macros | as planned | floorplan check passes on the final database | `make own-checks` |
| SLVT share | at most 28% of cells | 10.76% (8,208 of 76,275) | `make own-checks` |
| Stage-slack spread | at most 140.6 ps after route | **172.2 ps** (recovery stage 4 at 85.6 ps, re-encoder stage 1 at 257.7 ps) | `make own-checks` |
| Clones | at most 24 loads each | 180 clones, at most 23 loads | `make own-checks` |
| Scan | full scan, eight chains | shift simulation passes on all eight chains of the final netlist | `make own-checks` |
| Reset | no control output unknown after reset | passes | `make own-checks` |
| Hand-off views | LEF, Liberty at SS and FF, SDC of each mode | views check passes; committed views equal the rebuilt ones | `make views-check`, sign-off run |
| Cell count | about 48,000 planned, at most 96,000 | 72,178 after synthesis, 76,275 placed | sign-off run |

Stage times of that build: synthesis 317 s, floorplan 201 s, placement 615 s, clock tree 1,054 s, global route 605 s, detailed route 6,417 s (12 threads), ECO 169 s, final report 391 s, GDS 18 s, sign-off run 2,130 s.

### RTL freeze

The RTL was frozen at commit 19af122. The frozen outline is the one placed by the CI run at 444c011 (`runs/place_ci.rst`): die 189.000 um wide and 151.200 um high (28,576.8 um2), core 183.600 um wide and 146.880 um high (26,967.2 um2). An RTL change after the freeze needs a reason from a report, a review finding or a failing test. Two such changes follow: the datapaths were rebalanced across their stage registers after the stage-balance check failed at 305.2 ps (`runs/stage_rebalance.rst`), and the recovery flip pass registers both test entries and picks the operand at the multiplier (4801190, `runs/closure_trial.rst`). Neither changes a unit's cycle behaviour or latency.

### Closed

- Specification, interface, design review with the closure findings F1 to F8, and the reference model with its cross-check against a plain decoder.
- Full-size RTL of every unit, with `LANES` = 6 chosen from the first synthesis count.
- Self-checking testbench with twelve runs, coverage and mutants in CI.
- Constraints for both modes, with scan enable timed as an input on both clocks in shift mode, floorplan, macro and pin placement, power grid, placement with register clones and eight scan chains.
- Clock tree with leaf clock gates, and SRAM access gates clocked from the tree point that meets the mean arrival of their macro's registers. On the final database the SRAM clocks average 290.2 ps against 277.4 ps for the registers at SS.
- Detailed routing to the end of the router's schedule in 1 h 40 min on 12 threads, with no violation.
- ECO stage on the routed database: 13 regular-Vt swaps took extracted hold from -8.2 ps to +5.4 ps without changing a wire.
- `make signoff` from an empty build folder through GDS, the whole sign-off run and the own checks, and the hand-off views (`handoff/`), with their checks, the hand-off report (`doc/handoff.rst`) and integration notes (`doc/integration.rst`).

### Open

- Stage-slack spread 172.2 ps against 140.6 ps after route. Recovery stages 4 and 2 start at `codeword_buffers.cb_last_q[1]`, which drives about 100 loads through two buffers from the ungated register tree, about 52 ps after the gated capture registers' clock. Cloning that register, or balancing the two trees, has not been tried (`runs/clean_release.rst`).
- The stage-slow fault cannot be judged while the clean project fails the stage-balance check.
- The ECO's buffer-and-reroute branch has not been needed or run. Its threshold swaps may take a clock-tree buffer, as one did here.
- The M4 and M6 derates of e3f9b98 did not lower the router's violation counts. The earlier reading of 1,075 against 15,036 compared counts after different iterations.
- The flow's own constraints give `scan_en` an input delay on `clk_core` only, so the flow repairs its hold into the 49 `clk_reg` flops only as sign-off's shift mode finds it. Shift mode passes.
- A second mutant draw (`--seed 2`) catches 25 of 30 (83.3%), below the 85% bar, and 16 of 20 in control logic. The `flips` run now catches EVU `flush_record` stuck at 0. The remaining five survivors (an unread bit of the preset word, the S2 stage gate held open, the 64x28 access gate during reset, a step compare shadowed by a later step, and the validity of sorted entry 46) are argued from the RTL to change no output at the ports, but the command's proofs did not finish within their time, and the count of proved equivalents varied with machine load between runs.
- No bench run resets the core during a stage-2 window.
- The core-side wait-for-low guard (`armed_q`) is reached by the minimum-width core resets of `core_reset_access`, but removing it changes nothing at the ports in that run. The register-side guard is reached in `reg_reset` on a 40 times slower core, and a copy of the RTL without it fails that run.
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
| `handoff/` | released abstract LEF, SS and FF Liberty models and the SDC of each mode, written by `make release-views` |
| `runs/` | run table, run records and report excerpts |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used, read in place.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants, the model cross-check, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | flow stages, each redone only when its inputs' content changes; times go to `build/flow/stage_times.txt`. `make eco` extracts and times the routed database and repairs it only on a miss (regular-Vt swaps first, then buffers and a reroute of the touched nets) |
| `make signoff` | the flow to GDS and the views, then `signoff run signoff/sabang_rsd.toml -j 11 --record` (figures to `runs/signoff.csv`) and the project's own checks on the final database (`make own-checks`); the stage times follow. `make signoff-release` runs `signoff run signoff/sabang_rsd.toml --release` after a recorded run, since the command refuses both flags together |
| `make sources` | writes the bump feed points of `signoff/power_sources.toml` from the floorplan's grid |
| `make picture` | the layout picture of the final database |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, a Liberty model per corner written in a session of its own from the SDC without input driving cells, netlist, SPEF and the SDC of each mode |
| `make views-check` | the views against the layout (`checks/views_check.py`: pin plan, keep-out, supply layers, each model's setup, hold and clock-to-output against its own timing session and the port budgets), the clock insertion delay at SS and FF (`checks/clock_insertion.tcl`) and the hand-off report's tables (`checks/handoff_tables.py`) |
| `make release-views` | copies the abstract, both Liberty models and both mode constraints into `handoff/`, which sign-off holds equal to the views just built |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check` | the steps of `make ci` one at a time |

`make signoff` ran from an empty build folder at b553d07 (`runs/clean_release.rst`), with the full route, in 11,917 s including the sign-off run.
