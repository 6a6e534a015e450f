# Sabang-RSD

Sabang-RSD is a re-encoded low-complexity Chase soft-decision Reed-Solomon
decoder for RS(458,410) over GF(2^10), hardened as one flat ASAP7 block
(`sabang_rsd`) with eight SRAM macros. One layout is signed off at two speed
grades of the core clock, 1,066.7 MHz and 1,200 MHz. It takes two symbols per
beat from a tape read channel, each with a hard decision, a second choice and
a reliability, tests 256 vectors built on the eight least reliable positions,
and writes the corrected codeword out at a fixed latency of 10,950 cycles.
With correction disabled it passes the hard decisions with the decoder's
verdict and count. The specification is `doc/specification.rst`, and the
ports, registers and reset behaviour are in `doc/interface.rst`.

![Routed layout: five codeword buffers on the north edge, the 128x64 and the two 64x28 on the south edge, the keep-out in the north-east corner](runs/layout_final.png)

The picture is the routed final database of release 1.6 (the build of 024d5d0 with the ECO stage of 08fec39 in a clean clone, `make picture`).

## Status

**Release 1.6 (4a914a3)** adds a 1,200 MHz grade to the 1,066.7 MHz one, and
both grades are judged on one layout. The core clock stays eight times the
read channel's symbol clock (150 Msymbol/s at the new grade), so function,
latency and every cycle count are unchanged. One table
(`constraints/grade.tcl`, selected by `SABANG_GRADE`) gives each grade's
period and port budgets to both mode constraints, and the flow implements
against grade 1200. Release 1.5's layout timed at 1,200 MHz missed setup by
53.6 ps on 63 endpoints and the VSS drop limit at 2.51% (`runs/speed.rst`).
The measures taken are buffer trees by location for the split gates' enables,
with the core reset's branch into them starting at the reset register, a setup
repair margin of 15 ps, the hold margin kept at 15 ps on a new derivation
(specification, section 8.2), and the M8 grid between the macros
(specification, section 7.3, VSS drop 1.99% at 1,200 MHz).

The release build was made in a clean clone with an empty build folder.
`make views` built the flow of 024d5d0 and, at 08fec39, which adds a slew
repair to the ECO stage, that stage and the ones after it again.
`make signoff` of 4a914a3 then judged the one layout with
`signoff/sabang_rsd_1200.toml` and then `signoff/sabang_rsd.toml`, and the
release run (`make signoff-release`) is of the 1,200 MHz configuration. The
table gives the targets of each grade against the recorded runs, the own
checks and the views check of that `make signoff` (`runs/signoff.csv`).

| Target | Required | 1,200 MHz | 1,066.7 MHz |
|---|---|---|---|
| Power at SS on the workload | at most 32.5 mW and 28.9 mW | 30.18 mW | 27.15 mW |
| Limits | every limit of the grade's limits file, static drop at most 2.5% per rail | met, drop VDD 1.73%, VSS 1.99% | met, drop VDD 1.55%, VSS 1.78% |
| Setup at SS, `func` | not negative | +36.3 ps | +140.5 ps |
| Setup at SS, `shift` | not negative | +353.8 ps | +458.0 ps |
| Hold at FF | at least +2 ps | +6.3 ps | +6.3 ps |
| Function | the locked testbench passes, decode interval at most 3,600 cycles | 12 of 12 runs, 2,102 cycles | 12 of 12 runs, 2,102 cycles |
| Own checks | every one passes, stage spread at most 125.0 ps and 140.6 ps | 9 of 9, spread 116.6 ps | 9 of 9, spread 116.6 ps |
| Abstract and views | abstract equal pin for pin to release 1.5's, each grade's SDC period and budgets | 187 of 187 pins, check passes | 187 of 187 pins, check passes |
| Sign-off | SIGNOFF PASS at both grades, then the release run at 1,200 MHz | SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks, faults 10 of 10, record 16 of 16) | SIGNOFF PASS (29 checks) |

Release 1.5 (1559fc0) is the last signed-off release before it. Its status
and targets, and the history of releases 1.0 to 1.4, are in
`doc/releases.rst`.

## Build and test

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used, read in
place. Only SIGNOFF PASS is signed off. SIGNOFF OPEN means that every failure
is listed in `tb/pending` with its figure and cause.

| Command | What it does |
|---|---|
| `make ci` | the test command: the flow to placement with the early sign-off of both grades, floorplan and clone checks, sign-off's lock, design, bench, coverage and mutants, the model cross-check, the four-state reset simulation and the read-restart proof, in groups side by side (1,088 s, 8 of 8 steps, on a clean clone of 024d5d0 with `.ci/run` and an empty HOME, beside the release build) |
| `make synth` to `make gds` | flow stages (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`), each redone only when its inputs' content changes |
| `make signoff` | the flow to GDS and the views, the recorded sign-off runs of `signoff/sabang_rsd_1200.toml` and then `signoff/sabang_rsd.toml` on the one layout (figures to `runs/signoff.csv`), the own checks with the stage balance at each grade (`make own-checks`) and the views check at both grades |
| `make signoff-release` | the release run of `signoff/sabang_rsd_1200.toml`, after a recorded run |
| `make views`, `make views-check`, `make release-views` | the hand-off views in `build/views` (one abstract, SS and FF models, and `sabang_rsd_func.sdc`, `sabang_rsd_shift.sdc`, `sabang_rsd_1200_func.sdc`, `sabang_rsd_1200_shift.sdc`), their checks, and their copy into `handoff/` |
| `make picture`, `make sources` | the layout pictures, and the bump feed points of the drop analysis |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check`, `make clones`, `make own-counter_read` | the steps of `make ci` one at a time |

## Closed and open

Closed: the specification, interface and design review, the reference model,
the full-size RTL with ECO 1 and ECO 2 in it, the twelve-run self-checking
testbench, the flow to GDS with spare-cell clusters, the ECO stage, the own
checks, the hand-off views with their report and integration notes, and
releases 1.1 to 1.5, each signed off (`doc/releases.rst`), and in release 1.6
the speed-grade table, the configurations of both grades, the timing of
release 1.5 at 1,200 MHz, the enable trees, the setup and hold margins, the
M8 grid between the macros, the ECO stage's slew repair and the views of both
grades.

Open:

- `tb/pending`: empty.
- The stage spread is judged against 125.0 ps at 1,200 MHz, which release
  1.5's layout met by less than 0.2 ps. Release 1.6 has 116.6 ps, from
  recovery stage 2 to EVU 1 stage 2.
- Hold after the route rests on the 15 ps margin, which covers the route's
  loss to its 1st percentile, and on the ECO stage for the tail
  (specification, section 8.2). In release 1.6 the ECO stage read hold
  +6.4 ps on the extracted routed database and repaired only slew (nine
  pins). Sign-off reads +6.3 ps at FF.
- Mutants that survive the locked bench: the same four as release 1.5. The
  bench is locked, so no case was added. A second mutant draw (`--seed 2`)
  caught 25 of 30, below the 85% bar (`runs/bench_reset.rst`).
- The proof of specification section 3.7 rests on the truncation claim of
  section 3.3, which was checked on samples only.
- Minor review findings left as they are: the leaf-gate split counts the two
  EVU access gates' clock pins, and their stage-gate copies are oversized
  (design review, P8).
- Gates on each unit's branch of the tree above the leaf gates (about 1.4 mW)
  and threshold recovery were not tried (`runs/power.rst`).
- The bench and the gate-level runs of both configurations drive the core
  clock at design.json's 0.9375 ns; only the power workload of the 1,200 MHz
  configuration runs at 0.8333 ns. The simulations carry no cell delays, so
  the period changes no result, but no function run was made at 0.8333 ns.
- Figures that rest on the SRAM models are estimates, since the kit gives
  those macros typical timing only.

The other open items are in `doc/releases.rst`, sections 3.5 and 4.5.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sabang_rsd` |
| `model/` | bit-exact reference model, its cross-check, SRAM macro models |
| `tb/`, `tests/cases/` | testbench, its pending list, its model-generated cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the table of speed grades |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades and their shared settings, locked limits of both grades, ECO 1 and ECO 2 |
| `power/` | power breakdown, clock-tree estimate and idle-toggle tools |
| `speed/` | endpoint classes, worst paths and hold loss of a sign-off run |
| `eco/` | the ECO stage for a change on a routed database |
| `doc/` | specification, interface, design review, ECO documents, hand-off report, integration notes, release notes (`doc/releases.rst`) |
| `handoff/` | released abstract, SS and FF Liberty models, SDC of each mode at each grade, release 1.5's abstract for the views check |
| `runs/` | run table, run records and report excerpts |
