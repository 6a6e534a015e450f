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

The picture is the final database of the build at commit 6234ef8 (`runs/route.rst`), whose detailed route stopped after its first pass with 16,857 violations.

## Status

The block is **not signed off**. The first full pass reached GDS and the whole sign-off run, but its detailed route stopped after the router's first pass with 16,857 violations, so DRC, LVS and the routing rules fail, and static drop, one hold path group at FF, one clock pin's slew and the stage balance miss too. The run ended in SIGNOFF FAIL with 21 checks passed; every miss now stands in `signoff/pending`, written from its results (`runs/signoff.rst`). The layout figures come from the build of commit 6234ef8 (`runs/route.rst`, `runs/signoff.rst`), run by `make gds` with the content-hashed stages and then `signoff run signoff/sabang_rsd.toml -j 11 --record` and `make own-checks`. The function figures come from the same run. Commits after 6234ef8 change synthesis naming and three datapath units' pipelining (section RTL freeze), which CI checked through placement but which have not been built to layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model, failures included | 12 of 12 bench runs pass, every beat checked | whole sign-off run, `make ci` |
| Decode interval | at most 3,600 cycles | 2,102 cycles (`FIGURE decode_interval 2102`) | bench run `workload` |
| Latency | 10,950 cycles, fixed | checked on every codeword of every run | bench |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | whole sign-off run |
| Gate simulation | every run passes | 24 of 24 items, synthesized and final netlists, from three random starts and from all ones | whole sign-off run |
| Equivalence | final netlist equal to the synthesized one | 6 of 6 items | whole sign-off run |
| Netlist against RTL | every register matched | open: 3,207 of 9,776 next states differ on the netlist of 6234ef8, because synthesis named array flip-flops after merged rows; with the word-flop mapping committed since, a scratch floorplan passed 7 of 7 | whole sign-off run, `runs/rtl_pairing.rst` |
| Crossings | every crossing listed with its scheme | 6 of 6 items | whole sign-off run |
| Core clock, setup at SS | 937.5 ps with 28 ps uncertainty and 5% OCV | +12.4 ps, both modes, extracted | whole sign-off run |
| Hold at SS and FF | 8 ps uncertainty | SS met; FF misses by 11.6 ps on 8 of 25,572 endpoints (recovery codeword-buffer write data into `g_buffer[2]`), both modes; the ECO repair is held off while routing is dirty | whole sign-off run |
| Clocks | built tree, slew at most 60 ps | 14 of 16 items; one pin at 61.5 ps at TT (`reencoded_values.slot_q`) | whole sign-off run |
| Electrical, SDC, exceptions | limits of Liberty and the specification | pass (13, 23 and 3 items) | whole sign-off run |
| Routing | no overflow before detailed route; clean route | no overflow; detailed route stopped after iteration 0 with 16,857 violations (12,196 on M2) | `runs/route.rst` |
| DRC | no class of error beyond a stock block's | fails: 15 rule classes that stock blocks do not break, most of all V1 enclosure by M2 (19,517 markers in 61 of 304 windows), and 24 database wires missing from the GDS | whole sign-off run |
| LVS | every pin on its net | fails: 815 shorts (from the unfinished route) and the 24 missing wires | whole sign-off run |
| Static IR drop | at most 2.5% per rail | VDD 4.99% and VSS 2.72%, worst at the codeword-buffer SRAMs, whose M4 pins reach M9 through single-cut stacks | whole sign-off run |
| Power | on the workload | 31.4 mW | whole sign-off run |
| Outline | 1.25:1, 53% starting utilization | die 189.000 x 151.200 um (28,576.8 um2), core 183.600 x 146.880 um (26,967.2 um2), 53.28% | `runs/place_ci.rst` |
| Keep-out, layers, pins, macros | as planned | floorplan check passes on the final database | `make own-checks` |
| SLVT share | at most 28% of cells | 14.12% (10,928 of 77,382) | `make own-checks` |
| Stage-slack spread | at most 140.6 ps after route | 305.2 ps (reencoder:2 at 12.4 ps, EVU 1 stage 2 at 317.6 ps) | `make own-checks` |
| Clones | at most 24 loads each | 188 clones, at most 23 loads | `make own-checks` |
| Scan | full scan, eight chains | shift simulation passes on all eight chains of the final netlist | `make own-checks` |
| Reset | no control output unknown after reset | passes | `make own-checks` |
| Cell count | about 48,000 planned, at most 96,000 | 71,977 after synthesis, 77,382 in the final database | `runs/synth_lanes.rst`, `make own-checks` |

The stage times of the build were 215 s for the floorplan, 830 s for placement, 346 s for the clock tree, 886 s for global route, 3,717 s for detailed route (12 threads), 187 s for the ECO stage, 482 s for the final report and 23 s for the GDS. Synthesis was reused from an earlier build with the same inputs (366 s in the clean clone of 7bfd68e). `make signoff` has not yet been run from a clean checkout.

### RTL freeze

The RTL was frozen at commit 19af122. The frozen outline is the one placed by the CI run at 444c011 (`runs/place_ci.rst`): die 189.000 um wide and 151.200 um high (28,576.8 um2), core 183.600 um wide and 146.880 um high (26,967.2 um2). An RTL change after the freeze needs a reason from a report, a review finding or a failing test.

One such change follows the build of 6234ef8. The stage-balance check failed after route at 305.2 ps against 140.6 ps, so the re-encoder, recovery and EVU datapaths move logic across their existing stage registers without adding a stage or changing any unit's cycle behaviour (`runs/stage_rebalance.rst`). In scratch placements with estimated wires the spread fell from 201.7 ps to 111.0 ps, and the bench passes. Synthesis now maps register arrays to word flip-flops before the memory passes can merge them, which gives the netlist-against-RTL proof its register names (`runs/rtl_pairing.rst`). Neither change has yet been built beyond placement. `.ci/run` on a clean clone with both passed 6 of 6.

### Closed

- Specification, interface, design review and reference model with its cross-check against a plain decoder.
- Full-size RTL of every unit, with `LANES` = 6 chosen from the first synthesis count.
- Self-checking testbench with twelve runs, coverage and mutants in CI.
- Constraints for both modes, floorplan, macro and pin placement, power grid, placement with register clones and eight scan chains, with the early sign-off on the placed database, the floorplan check and the clone-load check in CI.
- Clock tree with leaf clock gates and SRAM gates hung on the register tree; global route without overflow.
- Supply stack pads at minimum width, which took M6 spacing violations of the router's first pass from 1,283 to 146 (`runs/route.rst`).
- First full pass to GDS (`make gds`) and the whole sign-off run on it, with setup met at both corners, equivalence, gate simulation, crossings, power, electrical and constraint checks passing, and the scan shift, reset, SLVT, clone and floorplan checks passing on the final database.
- ECO stage (extraction and timing of the routed database, repair only on a miss) and hand-off views written one corner per session (`make views`, not yet run).

### Open

- Detailed routing does not converge in time. Its first pass takes 50 to 60 minutes on 12 threads and leaves 16,857 violations, two thirds of them M2 end-of-line keep-out, recheck and shorts spread evenly over the logic, and the second pass runs at half that speed. The first full pass stops after the first pass, so DRC (V1 enclosure by M2 above all) and LVS (815 shorts) fail. The cause on M2 is not yet found.
- 24 database wires on M2 are missing from the GDS (drc and lvs item `gds/wires`); not yet looked at.
- Static drop of 4.99% (VDD) and 2.72% (VSS) against 2.5%, worst at the codeword-buffer SRAMs. Their M4 supply pins reach the M9 straps through single-cut stacks, which the SRAM grid could widen since no signal track under the straps is at stake there.
- Hold at FF misses by 11.6 ps on 8 SRAM write-data endpoints, and one clock pin's slew is 61.5 ps at TT against 60 ps. The ECO repair, held off while the route is dirty, is meant to take both.
- Stage-slack spread 305.2 ps after route against 140.6 ps; the rebalanced RTL is not yet built to layout (`signoff/pending`).
- The netlist-against-RTL proof fails on the build of 6234ef8 because synthesis merged register arrays into wide rows and named their flip-flops after the rows. The word-flop mapping and a `[[retimed]]` entry for five tied-off bits passed the check on a scratch floorplan; the layout has not been rebuilt with them (`runs/rtl_pairing.rst`).
- `make signoff` has not yet run from a clean checkout, and `make views` has not run.
- The stage-balance fault cannot be shown to turn a pass into a failure while the clean database fails the bar, and the scan-link fault is left to release runs (`runs/check_faults.rst`).
- The SRAM clocks arrive about 100 ps after the registers, because the nearest ungated register of a codeword buffer is about 50 um away; the FF hold misses lie on such SRAM inputs.
- A second mutant draw (`--seed 2`) caught 24 of 30, below the 85% bar; the default draw that CI runs passes.
- The register block's two wait-for-low guards around a one-sided reset are not reached by any test at these clock rates, so a fault in either would go unseen.
- The EVU's 6-cycle assertion measures with a 3-bit stamp, so a recurrence of 8 cycles or more would wrap unseen (`runs/assertions.rst`).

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
| `make signoff` | the flow to GDS, then `signoff run signoff/sabang_rsd.toml` and the project's own checks on the final database (`make own-checks`) |
| `make sources` | writes the bump feed points of `signoff/power_sources.toml` from the floorplan's grid |
| `make picture` | the layout picture of the final database |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, a Liberty model per corner written in a session of its own from the SDC without input driving cells, netlist, SPEF and SDC (not yet run) |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check` | the steps of `make ci` one at a time |

`make signoff` has not yet run from a clean checkout. Its stages ran in place on the build of 6234ef8, with synthesis reused from an earlier build of the same inputs.
