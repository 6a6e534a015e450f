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

The picture is the final database of `make signoff` run from a clean checkout of commit 014d0ff (`runs/clean_signoff.rst`), whose detailed route stopped after the router's first pass with 15,036 violations.

## Status

The block is **not signed off**. `make signoff` from a clean checkout of 014d0ff reached GDS, the whole sign-off run and the project's own checks in 9,568 s, with detailed routing stopped after the router's first pass. The same build, routed afterwards to the end of the router's schedule (no violation after 2 h 28 min, `runs/route_full.rst`), passes the routing, DRC and LVS checks; that route setting is now committed, and `make signoff` has not yet run with it from a clean checkout. Setup, static drop, clocks, power, equivalence, gate simulation and the other logic checks pass. In the clean-checkout run the routing rules, DRC and LVS fail on the first pass's leftovers; hold at FF misses by a few ps on codeword-buffer SRAM inputs; the netlist-against-RTL check and the stage balance miss. The run ended in SIGNOFF FAIL with 21 checks passed: `ir` and `clocks` failed only because their pending rows had nothing left under them, and those rows are now removed; the routing, DRC and LVS rows were removed after the full route passed them; every other miss stands in `signoff/pending` with its figure and cause. Figures below come from the clean-checkout run (`runs/clean_signoff.rst`) unless the table names the full-route trial (`runs/route_full.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model, failures included | 12 of 12 bench runs pass, every beat checked | whole sign-off run, `make ci` |
| Decode interval | at most 3,600 cycles | 2,102 cycles (`FIGURE decode_interval 2102`) | bench run `workload` |
| Latency | 10,950 cycles, fixed | checked on every codeword of every run | bench |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | whole sign-off run, `make ci` |
| Gate simulation | every run passes | 24 of 24 items, synthesized and final netlists | whole sign-off run |
| Equivalence | final netlist equal to the synthesized one | 6 of 6 items | whole sign-off run |
| Netlist against RTL | every register matched | open: 3,609 of 12,129 next states differ on the final netlist; the check passes on the floorplanned netlist and fails from placement on, where the register clones are made | whole sign-off run |
| Crossings | every crossing listed with its scheme | 6 of 6 items | whole sign-off run |
| Core clock, setup at SS | 937.5 ps with 28 ps uncertainty and 5% OCV | +34.3 ps, both modes, extracted | whole sign-off run |
| Hold at SS and FF | 8 ps uncertainty | SS and TT met; FF misses by 2.2 ps on 1 of 25,515 endpoints (`recovery.cb_wdata[46]` into `g_buffer[1]`), both modes; on the full route by 4.2 ps on 3 endpoints; the ECO repair is held off, since a repair calls the router again | whole sign-off run; full-route trial |
| Clocks | built tree, slew at most 60 ps, port skew | pass; worst slew 28.9 ps at TT | whole sign-off run |
| Electrical, SDC, exceptions | limits of Liberty and the specification | pass (13, 23 and 3 items) | whole sign-off run |
| Routing | no overflow before detailed route; clean route | no overflow. Full route: 0 violations after 2 h 28 min (12 threads), and the routing check passes (no open, short or rule violation). Clean-checkout run, first pass only: 15,036 violations, 35 of 39 rule items fail | full-route trial; whole sign-off run |
| DRC | no class of error beyond a stock block's | full route: passes in the 61 windows drawn, no GDS wire missing. First pass only: 9 rule classes, none with more than 24 markers | full-route trial; whole sign-off run |
| LVS | every pin on its net | full route: passes, no short and no open over 77,078 nets. First pass only: 777 shorts | full-route trial; whole sign-off run |
| Static IR drop | at most 2.5% per rail | VDD 1.79%, VSS 2.27% | whole sign-off run |
| Power | on the workload | 31.3 mW at SS | whole sign-off run |
| Outline | 1.25:1, 53% starting utilization | die 189.000 x 151.200 um (28,576.8 um2), core 183.600 x 146.880 um (26,967.2 um2) | whole sign-off run, `runs/place_ci.rst` |
| Keep-out, layers, pins, macros | as planned | floorplan check passes on the final database | `make own-checks` |
| SLVT share | at most 28% of cells | 17.41% (13,420 of 77,082) | `make own-checks` |
| Stage-slack spread | at most 140.6 ps after route | 227.7 ps (recovery stage 2 at 95.1 ps, stage 3 at 322.8 ps) | `make own-checks` |
| Clones | at most 24 loads each | 174 clones, at most 23 loads | `make own-checks` |
| Scan | full scan, eight chains | shift simulation passes on all eight chains of the final netlist | `make own-checks` |
| Reset | no control output unknown after reset | passes | `make own-checks` |
| Cell count | about 48,000 planned, at most 96,000 | 72,056 after synthesis, 77,082 in the final database | whole sign-off run, `make own-checks` |

Stage times of that run: synthesis 330 s, floorplan 201 s, placement 723 s, clock tree 346 s, global route 726 s, detailed route 2,698 s (12 threads, first pass only), ECO 181 s, final report 480 s, GDS 22 s, sign-off run and own checks 3,861 s. `make views` then wrote the hand-off views in the same checkout.

### RTL freeze

The RTL was frozen at commit 19af122. The frozen outline is the one placed by the CI run at 444c011 (`runs/place_ci.rst`): die 189.000 um wide and 151.200 um high (28,576.8 um2), core 183.600 um wide and 146.880 um high (26,967.2 um2). An RTL change after the freeze needs a reason from a report, a review finding or a failing test.

One such change follows the build of 6234ef8. The stage-balance check failed after route at 305.2 ps against 140.6 ps, so the re-encoder, recovery and EVU datapaths move logic across their existing stage registers without adding a stage or changing any unit's cycle behaviour (`runs/stage_rebalance.rst`). Built to layout in the clean-checkout run of 014d0ff, the spread is 227.7 ps: narrower, but recovery stage 2 is still the long one. Synthesis also maps register arrays to word flip-flops before the memory passes can merge them (`runs/rtl_pairing.rst`); the netlist-against-RTL check passes on the floorplanned netlist of the rebalanced RTL but fails from placement on (`runs/clean_signoff.rst`).

### Closed

- Specification, interface, design review and reference model with its cross-check against a plain decoder.
- Full-size RTL of every unit, with `LANES` = 6 chosen from the first synthesis count.
- Self-checking testbench with twelve runs, coverage and mutants in CI.
- Constraints for both modes, floorplan, macro and pin placement, power grid, placement with register clones and eight scan chains, with the early sign-off on the placed database, the floorplan check and the clone-load check in CI.
- Clock tree with leaf clock gates and SRAM gates hung on the register tree; global route without overflow.
- Supply stack pads at minimum width (`runs/route.rst`), and M8 straps over the macros, which took the static drop from 4.99% to 1.79% on VDD and from 2.72% to 2.27% on VSS (`runs/clean_signoff.rst`).
- The ECO stage extracts in a session of its own, so that the database it writes keeps the router's patches; this removed every minimum-area item, the V1-by-M2 enclosure markers and the 24 wires missing from the GDS (`runs/eco_patches.rst`).
- Detailed routing to the end of the router's schedule: 0 violations, and the routing, DRC and LVS checks pass on that route (`runs/route_full.rst`).
- `make signoff` from a clean checkout (014d0ff) to GDS, the whole sign-off verdict and the own checks, with its stage times (`runs/clean_signoff.rst`); `make views` wrote the hand-off views, one Liberty model per corner, each in a session of its own.
- Setup at both corners, static drop, clock slew and port skew, power, equivalence, gate simulation, crossings and the electrical and constraint checks pass; the scan shift, reset, SLVT, clone and floorplan checks pass on the final database.

### Open

- `make signoff` has not yet run from a clean checkout with the full route now committed; the full route passed routing, DRC and LVS as a trial on the build of 014d0ff, where the other checks, the own checks and the views were not run again. The route needs one uninterrupted run of about two and a half hours; a routed database cannot be resumed, since the router then starts over from its first pass.
- Hold at FF misses by 2.2 ps (first pass) and 4.2 ps on 3 endpoints (full route) on codeword-buffer write-data inputs, in the build of 014d0ff. Since 45e80b3 each SRAM access gate is clocked from the tree point that meets the mean arrival of the registers that talk to its macro: the eight SRAM clocks now sit -0.2 to +19.2 ps from that mean at the clock tree (+92.8 to +127.6 ps before), and hold at FF on SRAM inputs is +9.4 ps at global route (`runs/closure_trial.rst`). Not yet measured on an extracted full route.
- The ECO stage is switched on (`ECO_REPAIR` = 1) and first swaps cells on short paths to regular Vt, which changes no wire, before it adds buffers. It has not been run yet.
- Stage-slack spread 227.7 ps against 140.6 ps after route of 014d0ff. With the flip pass's operand selection moved into the multiply stage (4801190) and the SRAM clocks moved, the spread is 101.5 ps at placement and 148.3 ps at global route (recovery:2 at 137.8 ps), still 7.7 ps over the limit there (`runs/closure_trial.rst`).
- The netlist-against-RTL check failed on the final netlist of 014d0ff because the check pairs no clone of the stage-2 state register and then no other clone. Since 1b53e52 those registers are not cloned, and the check passes on the placed and clock-tree netlists with all 180 clones paired (`runs/closure_trial.rst`). The final netlist has not been checked, so the pending row stays.
- With the M4 and M6 derates of e3f9b98 the first detailed-route pass leaves 1,075 violations against 15,036 (29 minutes on 12 threads). The time of a clean route with it is not yet known.
- Scan enable is now timed in shift mode as an input at 4 ns on both clocks: at placement it reaches all 12,235 scan enables and the 5 stage clock-gate test enables (worst setup +3,926.7 ps at SS, hold +26.6 ps at FF, ideal clocks), and the early sign-off's constraint checks pass. The flow's own constraints still give it a delay on `clk_core` only, so its hold into the 49 `clk_reg` flops is judged only in shift mode. Not yet run through the whole sign-off.
- The stage-balance fault of the faults check cannot be judged while the clean project fails that check, and the scan-link fault is left to release runs (`runs/check_faults.rst`).
- A second mutant draw (`--seed 2`) on the RTL of 4801190 caught 25 of 30 (83.3%, one proved equivalent), below the 85% bar, and 17 of 20 in control logic; the default draw that CI runs passes. The survivors (EVU `flush_record` stuck at 0, bit 46 of the re-encoder preset word inverted, the S2 stage-gate enable stuck at 1, the 64x28 access gate ignoring reset, an input-stage `entry_valid` write, and three control mutants in the sequencer, S2 and the re-encoder) have no new test yet. The bench already has the maximum of twelve runs, so new checks must go into existing runs.
- The register block's two wait-for-low guards around a one-sided reset are not reached by any test at these clock rates, so a fault in either would go unseen.
- The EVU's 6-cycle assertion now measures with an 8-bit stamp (4801190). On a scratch copy of the RTL that delays the memory write to an 8-cycle recurrence, the `workload` run stops on that assertion, and it passes on the real RTL. The copy is not committed.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and report excerpts |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used, read in place.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants, the model cross-check, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | flow stages, each redone only when its inputs' content changes; times go to `build/flow/stage_times.txt`. `make eco` extracts and times the routed database and repairs it only on a miss (held off by `ECO_REPAIR` = 0 while the route stops after its first pass) |
| `make signoff` | the flow to GDS, then `signoff run signoff/sabang_rsd.toml -j 11 --record` (figures to `runs/signoff.csv`) and the project's own checks on the final database (`make own-checks`); the stage times follow |
| `make sources` | writes the bump feed points of `signoff/power_sources.toml` from the floorplan's grid |
| `make picture` | the layout picture of the final database |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, a Liberty model per corner written in a session of its own from the SDC without input driving cells, netlist, SPEF and the SDC of each mode |
| `make views-check` | the views against the layout (`checks/views_check.py`: pin plan, keep-out, supply layers, each model's setup, hold and clock-to-output against its own timing session and the port budgets), the clock insertion delay at SS and FF (`checks/clock_insertion.tcl`) and the hand-off report's tables (`checks/handoff_tables.py`) |
| `make release-views` | copies the abstract, both Liberty models and both mode constraints into `handoff/`, which sign-off holds equal to the views just built |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check` | the steps of `make ci` one at a time |

`make signoff` ran from a clean checkout of 014d0ff in 9,568 s (`runs/clean_signoff.rst`), with detailed routing stopped after the router's first pass (`DETAILED_ROUTE_END_ITERATION` = 0 at that commit). Since 0d3cc17 the router runs to the end of its schedule, which adds about two hours.
