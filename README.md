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

The picture is the routed final database of release 1.8 (the build of 0f8f52a in a clean clone, `make picture`).

## Status

**Release 1.8 (87120ba)** changes the supply grid of release 1.7 alone.
Over each pair of codeword buffers that stand back to back, 0.02 um apart,
every M8 strap now runs unbroken across both macros (specification,
section 7.3). The GDS of every release from 1.0 to 1.7 breaks M8.S.1 at the
same 72 places there, two strap ends 20 nm apart, which the windows that
sign-off's DRC samples do not hold; release 1.8 supersedes releases 1.0 to
1.7. The new own check `checks/supply_space.py` measures every M8 and M9 gap
of the final GDS over the whole die, short edges and corners included,
against the spacing of its edge-length class. It fails with 72 violations on
a GDS of release 1.7's grid and passes on release 1.8's final GDS. The
placement and signal routing equal release 1.7's in every figure compared
(cells, cell area, wire length, slacks), and the views written from the new
database are byte-equal to `handoff/`. The record is `runs/supply_space.rst`.

The release was built in a clean clone of 0f8f52a with an empty build folder
(`make gds`, `make views`). At 87120ba, which changes no input of the flow,
the same clone ran the recipe of `make signoff` on those views: the recorded
runs of `signoff/sabang_rsd_1200.toml` and then `signoff/sabang_rsd.toml`,
the own checks and the views check. The table gives the targets of each grade
against those runs (`runs/signoff.csv`).

| Target | Required | 1,200 MHz | 1,066.7 MHz |
|---|---|---|---|
| M8 and M9 spacing over the whole die | no gap under the spacing of its edge-length class (40, 43, 46 nm) | none (`checks/supply_space.py`, 10,596 M8 and 68 M9 polygons) | the same layout |
| Power at SS on the workload | at most 32.5 mW and 28.9 mW | 29.90 mW | 26.88 mW |
| Limits | every limit of the grade's limits file, static drop at most 2.5% per rail | met, drop VDD 1.69%, VSS 1.97% | met, drop VDD 1.52%, VSS 1.77% |
| Setup at SS, `func` | not negative | +49.4 ps | +153.6 ps |
| Setup at SS, `shift` | not negative | +235.2 ps | +339.4 ps |
| Hold at FF | at least +2 ps | +8.3 ps | +8.3 ps |
| Hold between `clk_core` and `clk_reg` in `shift`, FF | checked, not negative | 147 endpoints, least +29.8 ps (`speed/crossing_hold.tcl`); within sign-off's hold above | the same figures |
| Clones of the broadcast and S2 stage-control registers | cloned from placed timing, at most 24 loads a clone, in the scan chains, netlist-against-RTL and equivalence checks passing | 57 registers with 193 clones, at most 23 loads; `state_select_q` 4 clones; `rtl` and `equiv` pass; 8 of 8 chains shift | the same layout |
| Function | the locked testbench passes, decode interval at most 3,600 cycles | 12 of 12 runs, 2,102 cycles | 12 of 12 runs, 2,102 cycles |
| Own checks | every one passes, stage spread at most 125.0 ps and 140.6 ps | 10 of 10, spread 78.5 ps | 10 of 10, spread 78.5 ps |
| Abstract and views | abstract equal pin for pin to release 1.5's, each grade's SDC period and budgets | 187 of 187 pins, check passes | 187 of 187 pins, check passes |
| Sign-off | SIGNOFF PASS at both grades | SIGNOFF PASS (30 checks, faults 10 of 10) | SIGNOFF PASS (29 checks) |

Releases 1.1 to 1.7 passed sign-off, but the GDS of each, and of release
1.0, breaks M8.S.1 at the 72 places above, so none of them is a release to
fall back to. Their status, targets and history are in `doc/releases.rst`.

## Build and test

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used, read in
place. Only SIGNOFF PASS is signed off. SIGNOFF OPEN means that every failure
is listed in `tb/pending` with its figure and cause.

| Command | What it does |
|---|---|
| `make ci` | the test command: the flow to placement with the early sign-off of both grades, floorplan and clone checks, sign-off's lock, design, bench, coverage and mutants, the model cross-check, the four-state reset simulation, the read-restart proof and the supply spacing check's test layouts, in groups side by side (1,488 s, 9 of 9 steps, on a clean clone of 825f9a3 with `.ci/run` and an empty HOME; 2,043 s at 87120ba beside the release build) |
| `make synth` to `make gds` | flow stages (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`), each redone only when its inputs' content changes |
| `make signoff` | the flow to GDS and the views, the recorded sign-off runs of `signoff/sabang_rsd_1200.toml` and then `signoff/sabang_rsd.toml` on the one layout (figures to `runs/signoff.csv`), the own checks with the stage balance at each grade and the whole-die supply spacing check (`make own-checks`) and the views check at both grades |
| `make signoff-release` | the release run of `signoff/sabang_rsd_1200.toml`, after a recorded run |
| `make views`, `make views-check`, `make release-views` | the hand-off views in `build/views` (one abstract, SS and FF models, and `sabang_rsd_func.sdc`, `sabang_rsd_shift.sdc`, `sabang_rsd_1200_func.sdc`, `sabang_rsd_1200_shift.sdc`), their checks, and their copy into `handoff/` |
| `make picture`, `make sources` | the layout pictures, and the bump feed points of the drop analysis |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check`, `make clones`, `make own-counter_read`, `make supply-space-cases` | the steps of `make ci` one at a time |

## Closed and open

Closed: the specification, interface and design review, the reference model,
the full-size RTL with ECO 1 and ECO 2 in it, the twelve-run self-checking
testbench, the flow to GDS with spare-cell clusters, the ECO stage, the own
checks, the hand-off views with their report and integration notes,
releases 1.1 to 1.6, each of which passed sign-off but carries the 72 M8.S.1
gaps that release 1.8 removes (`doc/releases.rst`), and in release 1.7 the
clones of the S2 stage-control registers with the clone check's list of
the registers named for cloning, and hold between the two clocks in shift
mode, and in release 1.8 the M8 straps across the back-to-back codeword
buffers with the whole-die supply spacing check.

Open:

- `tb/pending`: empty.
- Hold after the route rests on the 15 ps margin, which covers the route's
  loss to its 1st percentile, and on the ECO stage for the tail
  (specification, section 8.2). In release 1.8 the ECO stage read hold
  +8.3 ps on the extracted routed database and repaired only slew (47 pins,
  by one resize and one buffer). Sign-off reads +8.3 ps at FF.
- Mutants that survive the locked bench: in release 1.8's runs the 1,200 MHz run caught 26 of 30 (1 more proved equivalent) and the 1,066.7 MHz run 26 of 30 (1 more equivalent), control 18 of 20 in both; on the same RTL, release 1.7's runs caught 27 of 30 and 26 of 30. The survivors at 1,200 MHz are the stuck-at-1 enables of the S1 stage gate and of one codeword buffer's clock gate, an inverted reset constant of `load_done_q` in S2, and a stuck-at-0 on the FETCH-to-EVALUATE step of `phase_evaluate_q` in the S2 coding (`rtl/rsd_stage2.sv`, line 294), which the bench does not catch. The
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

- The release run (`make signoff-release`) was not run on release 1.8.
- The flow's whole DRC deck was not run over the whole die: a run over the
  floorplan GDS was stopped after 1 h 40 min in the M3 rules. Layers other
  than M8 and M9 are judged by sign-off's sampled windows and the router's
  own check (`runs/supply_space.rst`, section 6).
- The macros of each back-to-back pair stand 0.02 um apart with their M1 to
  M4 obstructions reaching their edges; no rule was measured between them.
- The clone check's failure on release 1.6 was shown on a placement rebuilt
  from release 1.6's sources (01ba041), since release 1.6's final database
  is not on this machine.
- Why the clones of a one-hot state vector are not paired by the
  netlist-against-RTL check, when those of scalar flip-flops are, was not
  found (`runs/clone_crossing.rst`, section 2).

The other open items are in `doc/releases.rst`, sections 5.5 and 6.5.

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
| `speed/` | endpoint classes, worst paths, hold loss and the crossing hold between the clocks of a sign-off run or database |
| `eco/` | the ECO stage for a change on a routed database, used for ECO 1 (release 1.2, 65370a6) and ECO 2 (release 1.4, e4c60d2); releases 1.7 and 1.8 are new layouts and needed no ECO script |
| `doc/` | specification, interface, design review, ECO documents, hand-off report, integration notes, release notes (`doc/releases.rst`) |
| `handoff/` | released abstract, SS and FF Liberty models, SDC of each mode at each grade, release 1.5's abstract for the views check |
| `runs/` | run table, run records and report excerpts |
