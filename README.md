# Sabang-RSD

Sabang-RSD is a re-encoded low-complexity Chase soft-decision Reed-Solomon
decoder for RS(458,410) over GF(2^10), hardened as one flat ASAP7 block
(`sabang_rsd`) with a 1,066.7 MHz core clock and eight SRAM macros. It takes
two symbols per beat from a tape read channel, each with a hard decision, a
second choice and a reliability, tests 256 vectors built on the eight least
reliable positions, and writes the corrected codeword out at a fixed latency of
10,950 cycles. The specification is `doc/specification.rst`, and the ports,
registers and reset behaviour are in `doc/interface.rst`.

![Placed layout: five codeword buffers on the north edge, the 128x64 and the two 64x28 on the south edge, the keep-out in the north-east corner](runs/layout_place.png)

The picture is the placed database of the CI run at commit 444c011 (`runs/place_ci.rst`). The block has not been routed yet.

## Status

The block is **not signed off**. It has been placed, not yet routed, and no whole sign-off run has been made. The placement figures come from commit 444c011, on which `bash .ci/run` (`make ci`) passed from a clean clone with `5 passed, 0 failed`. Clones and scan chains joined placement afterwards: on commit b7bdb34 every CI step passed but the floorplan check, whose chain tracing did not follow the scan_out port buffers; with that fixed (531f1c9) the check passed on the same database. Each figure names the run or record that gave it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model, failures included | 12 of 12 bench runs pass, every beat checked | `signoff run --only bench`; `make ci` |
| Decode interval | at most 3,600 cycles | 2,102 cycles (`FIGURE decode_interval 2102`) | bench run `workload` |
| Latency | 10,950 cycles, fixed | checked on every codeword of every run | bench |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | `signoff run --only mutants` |
| Gate simulation, synthesized netlist | every run passes | 12 of 12 (final netlist not yet built) | `signoff run --only gatesim` |
| Core clock, setup at SS | 937.5 ps with 28 ps uncertainty and 5% OCV | no negative slack at placement, ideal clocks (worst +106.0 ps at 444c011; none negative with clones at b7bdb34, hold +10.6 ps); -243.8 ps on a clock-gate enable in a first clock-tree probe | `runs/place_ci.rst`, `runs/cts_probe.rst` |
| Hold at SS and FF | 8 ps uncertainty | +12.7 ps at SS with ideal clocks; FF and the built tree not yet measured | `runs/place_ci.rst` |
| Outline | 1.25:1, 53% starting utilization | die 189.000 x 151.200 um, core 183.600 x 146.880 um, 53.28% | `runs/place_ci.rst` |
| Keep-out | 25 x 25 um, no cells, no M1 to M4 | clean (floorplan check) | `make check` |
| Layers | signals M1 to M7, supply M8 and M9 | held by the flow settings and the floorplan check | `make check` |
| SLVT share | at most 28% of cells | 15.69% at placement | `checks/slvt_share.tcl` on `runs/place_ci.rst` |
| Stage-slack spread | at most 140.6 ps after route | 220.4 ps at placement (estimated wires); after route not measured | `checks/stage_balance.tcl` on `runs/place_ci.rst` |
| Clones | at most 24 loads each | 188 clones, at most 23 loads on any driver, at placement | `checks/clone_loads.tcl` in the CI run of b7bdb34 |
| Scan | full scan, eight chains | 12,022 SDFH plus clones; chains of 1,737 or 1,738 flops (0 to 6) and 49 (7, `clk_reg`), stitched at placement; shift simulation passed on a trial database, not yet on the final netlist | `make check` in the CI run of b7bdb34; `checks/scan_shift.sh` |
| Static IR drop | at most 2.5% per rail | not yet measured | |
| Cell count | about 48,000 planned, at most 96,000 | 71,977 at `LANES` = 6 | `runs/place_ci.rst`, `runs/synth_lanes.rst` |

### Closed

- Specification, interface, design review and reference model with its cross-check against a plain decoder.
- Full-size RTL of every unit, with `LANES` = 6 chosen from the first synthesis count.
- Self-checking testbench with twelve runs, coverage and mutants in CI.
- Constraints for both modes, floorplan, macro and pin placement, power grid, placement with register clones and eight scan chains, with the early sign-off on the placed database, the floorplan check and the clone-load check in CI.

### Open

- Clock tree, routing, GDS and the whole sign-off run (`signoff/pending` lists the project check that misses so far).
- Stage-slack spread of 220.4 ps at placement against 140.6 ps: the recovery unit's operand stage and the re-encoder's buffer-read stage are about 740 ps long.
- A first clock tree (`runs/cts_probe.rst`) showed the stage clock-gate enables 244 ps short, because the ungated flip-flops are delayed to match the gated subtrees while the gates sit early on the tree.
- RTL freeze has not been declared.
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
| `flow/` | ORFS settings and the project's Tcl hooks (floorplan, pins, macros, power grid, scan, clones) |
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
| `make synth`, `make floorplan`, `make place` | flow stages, each redone only when its inputs' content changes |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check` | the steps of `make ci` one at a time |

The flow stops at placement for now: there is no clock-tree, routing or GDS stage yet, and so no `make signoff`.
