# Sabang-RSD

Sabang-RSD is a re-encoded low-complexity Chase soft-decision Reed-Solomon
decoder for RS(458,410) over GF(2^10), hardened as one flat ASAP7 block
(`sabang_rsd`) with a 1,066.7 MHz core clock and eight SRAM macros. It takes
two symbols per beat from a tape read channel, each with a hard decision, a
second choice and a reliability, tests 256 vectors built on the eight least
reliable positions, and writes the corrected codeword out at a fixed latency of
10,950 cycles. The specification is `doc/specification.rst`, and the ports,
registers and reset behaviour are in `doc/interface.rst`.

![Globally routed layout: five codeword buffers on the north edge, the 128x64 and the two 64x28 on the south edge, the keep-out in the north-east corner](runs/layout_grt.png)

The picture is the globally routed database of the build at commit 2c48a28 (`runs/route_first.rst`), with cells and macros shown and no wires. Detailed routing has not finished yet.

## Status

The block is **not signed off**. It has been placed, clock-tree built and globally routed, but detailed routing has not yet finished, so there is no GDS and no whole sign-off run. The figures below name the run or record that gave them. The clock-tree figures and the first route come from the build of commit 8bd9832 (`runs/cts.rst`, `runs/route_first.rst`), the second global route from the build of 2c48a28, and the function figures from the CI run of this commit.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model, failures included | 12 of 12 bench runs pass, every beat checked | `signoff run --only bench`; `make ci` |
| Decode interval | at most 3,600 cycles | 2,102 cycles (`FIGURE decode_interval 2102`) | bench run `workload` |
| Latency | 10,950 cycles, fixed | checked on every codeword of every run | bench |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | `signoff run --only coverage` in `make ci` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | `signoff run --only mutants` in `make ci` |
| Gate simulation | every run passes | 12 of 12 on the synthesized netlist; final netlist not yet built | `signoff run --only gatesim` |
| Core clock, setup at SS | 937.5 ps with 28 ps uncertainty and 5% OCV | +4.0 ps after the clock tree (estimated wires), +8.5 ps after the second global route (global-route parasitics); not yet extracted | `runs/cts.rst`, `runs/route_first.rst` |
| Hold at SS and FF | 8 ps uncertainty | +10.0 ps at SS after repair at the second global route (4,850 hold buffers after the tree, 186 more at global route); FF and extracted wires not yet timed | `runs/route_first.rst` |
| Clock tree | built on M5 and above, SRAM clocks hung on the register tree | 658 leaf clock gates, 17 delay buffers, registers at 308 to 361 ps, SRAM clocks at about 460 ps | `runs/cts.rst` |
| Routing | no overflow before detailed route | no overflow in either global route; both detailed routes were stopped in their second pass, with 21,317 and 18,127 violations after the first | `runs/route_first.rst` |
| Outline | 1.25:1, 53% starting utilization | die 189.000 x 151.200 um (28,576.8 um2), core 183.600 x 146.880 um (26,967.2 um2), 53.28% | `runs/place_ci.rst` |
| Keep-out | 25 x 25 um, no cells, no M1 to M4 | clean (floorplan check at placement) | `make check` |
| Layers | signals M1 to M7, supply M8 and M9 | held by the flow settings and the floorplan check | `make check` |
| SLVT share | at most 28% of cells | 15.69% at placement | `checks/slvt_share.tcl`, `runs/place_ci.rst` |
| Stage-slack spread | at most 140.6 ps after route | 220.4 ps at placement, 324.1 ps after the clock tree; after route not measured | `checks/stage_balance.tcl`, `runs/place_ci.rst`, `runs/check_faults.rst` |
| Clones | at most 24 loads each | 188 clones, at most 23 loads on any driver, at placement | `checks/clone_loads.tcl` in `make ci` |
| Scan | full scan, eight chains | 12,022 SDFH plus clones; chains of 1,737 or 1,738 flops (0 to 6) and 49 (7, `clk_reg`); shift simulation passes on every chain of the globally routed netlist of 2c48a28 | `make check`; `checks/scan_shift.sh`, `runs/logic_grt.rst` |
| Crossings | every crossing listed with its scheme | 6 of 6 items pass on the globally routed netlist | `runs/logic_grt.rst` |
| Equivalence | final netlist equal to the synthesized one | 6 of 6 items pass on the globally routed netlist of 2c48a28 (the first global route failed on the two EVU memory clock gates, fixed in 15d0813) | `runs/logic_grt.rst` |
| Netlist against RTL | every register matched | fails: 3,207 of 9,776 registers' next states differ, with 2,400 RTL registers unpaired; the cause is not yet found, and equivalence with the synthesized netlist passes | `runs/logic_grt.rst` |
| Static IR drop | at most 2.5% per rail | not yet measured; the bump feed model is in `signoff/power_sources.toml` | |
| Cell count | about 48,000 planned, at most 96,000 | 71,977 after synthesis at `LANES` = 6, 77,323 after the clock tree | `runs/synth_lanes.rst`, `runs/cts.rst` |

### RTL freeze

The RTL is frozen at commit 19af122, the last commit that changed `rtl/`. The frozen outline is the one placed by the CI run at 444c011 (`runs/place_ci.rst`): die 189.000 um wide and 151.200 um high (28,576.8 um2), core 183.600 um wide and 146.880 um high (26,967.2 um2). From here an RTL change needs a reason from a report, a review finding or a failing test.

### Closed

- Specification, interface, design review and reference model with its cross-check against a plain decoder.
- Full-size RTL of every unit, with `LANES` = 6 chosen from the first synthesis count.
- Self-checking testbench with twelve runs, coverage and mutants in CI.
- Constraints for both modes, floorplan, macro and pin placement, power grid, placement with register clones and eight scan chains, with the early sign-off on the placed database, the floorplan check and the clone-load check in CI.
- Clock tree with leaf clock gates and SRAM gates hung on the register tree, meeting setup after repair; global route without overflow, meeting setup and hold with global-route parasitics.
- Crossing entries, the bump feed model for the static drop, and faults that show the project's own checks failing on bad inputs (`runs/check_faults.rst`).

### Open

- Detailed routing, GDS, the whole sign-off run and one `make signoff` from a clean checkout. The first pass of the detailed router takes 1 h 18 min and leaves 18,127 violations with global-route capacity held back on M2 to M4 (21,317 in 1 h 37 min without), and no route has finished (`runs/route_first.rst`).
- The netlist-against-RTL proof leaves 2,400 RTL registers unpaired and 3,207 next states different on the globally routed netlist; the cause is not yet found (`signoff/pending`).
- Stage-slack spread of 220.4 ps at placement and 324.1 ps after the clock tree, against 140.6 ps: the re-encoder's buffer-read stage and the recovery unit's operand stage are long, and EVU stage 2 is short (`signoff/pending`).
- The stage-balance fault cannot be shown to turn a pass into a failure while the clean database fails the bar, and the scan-link fault is left to release runs (`runs/check_faults.rst`).
- The SRAM clocks arrive about 100 ps after the registers, because the nearest ungated register of a codeword buffer is about 50 um away.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | flow stages, each redone only when its inputs' content changes; times go to `build/flow/stage_times.txt` |
| `make signoff` | the flow to GDS, then `signoff run signoff/sabang_rsd.toml` and the project's own checks on the final database (`make own-checks`) |
| `make sources` | writes the bump feed points of `signoff/power_sources.toml` from the floorplan's grid |
| `make picture` | the layout picture of the final database |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, a Liberty model per corner, netlist, SPEF and SDC (not yet run, since there is no final database) |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check` | the steps of `make ci` one at a time |

`make signoff` has not yet run to its end: detailed routing is open.
