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

The picture is the routed final database of release 1.7 (the build of 22cc4ba in a clean clone, `make picture`).

## Status

**Release 1.7 (46a1ddc)** closes two items that release 1.6 left against the
requirements, on one new layout judged at both grades; no behaviour at the
ports changes. The S2 stage-control registers are cloned from placed timing
like the other broadcast registers: the S2 state and phase are now one scalar
flip-flop a state, which synthesis keeps under its RTL name, so the
netlist-against-RTL check pairs the clones (specification, section 7.4).
Shift mode checks hold between `clk_core` and `clk_reg`, since a capture cycle
clocks both domains on one tester edge (specification, sections 6.5 and 8.3),
and the flow repairs it. The attempts and figures are in
`runs/clone_crossing.rst`.

The release build was made in a clean clone with an empty build folder:
`make views` built the flow of 22cc4ba and wrote the views, and a61c298
commits them. `make signoff` of a61c298 judged the one layout with
`signoff/sabang_rsd_1200.toml` and then `signoff/sabang_rsd.toml`, and ran the
own checks and the views check. Its 1,200 MHz run failed one planted fault
(`slvt_swap` no longer lifted the share past the bar), so 46a1ddc strengthens
that fault and the recorded 1,200 MHz run was made again on the same
database. The table gives the targets of each grade against those recorded
runs (`runs/signoff.csv`).

| Target | Required | 1,200 MHz | 1,066.7 MHz |
|---|---|---|---|
| Power at SS on the workload | at most 32.5 mW and 28.9 mW | 29.90 mW | 26.88 mW |
| Limits | every limit of the grade's limits file, static drop at most 2.5% per rail | met, drop VDD 1.73%, VSS 1.98% | met, drop VDD 1.55%, VSS 1.77% |
| Setup at SS, `func` | not negative | +49.4 ps | +153.6 ps |
| Setup at SS, `shift` | not negative | +235.2 ps | +339.4 ps |
| Hold at FF | at least +2 ps | +8.3 ps | +8.3 ps |
| Hold between `clk_core` and `clk_reg` in `shift`, FF | checked, not negative | 147 endpoints, least +29.8 ps (`speed/crossing_hold.tcl`); within sign-off's hold above | the same figures |
| Clones of the broadcast and S2 stage-control registers | cloned from placed timing, at most 24 loads a clone, in the scan chains, netlist-against-RTL and equivalence checks passing | 57 registers with 193 clones, at most 23 loads; `state_select_q` 4 clones; `rtl` and `equiv` pass; 8 of 8 chains shift | the same layout |
| Function | the locked testbench passes, decode interval at most 3,600 cycles | 12 of 12 runs, 2,102 cycles | 12 of 12 runs, 2,102 cycles |
| Own checks | every one passes, stage spread at most 125.0 ps and 140.6 ps | 9 of 9, spread 78.5 ps | 9 of 9, spread 78.5 ps |
| Abstract and views | abstract equal pin for pin to release 1.5's, each grade's SDC period and budgets | 187 of 187 pins, check passes | 187 of 187 pins, check passes |
| Sign-off | SIGNOFF PASS at both grades | SIGNOFF PASS (30 checks, faults 10 of 10) | SIGNOFF PASS (29 checks) |

Release 1.6 (4a914a3) is the last signed-off release before it. Its status
and targets, and the history of releases 1.0 to 1.5, are in
`doc/releases.rst`.

## Build and test

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used, read in
place. Only SIGNOFF PASS is signed off. SIGNOFF OPEN means that every failure
is listed in `tb/pending` with its figure and cause.

| Command | What it does |
|---|---|
| `make ci` | the test command: the flow to placement with the early sign-off of both grades, floorplan and clone checks, sign-off's lock, design, bench, coverage and mutants, the model cross-check, the four-state reset simulation and the read-restart proof, in groups side by side (1,173 s, 8 of 8 steps, on a clean clone of a61c298 with `.ci/run` and an empty HOME, beside the release sign-off) |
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
releases 1.1 to 1.6, each signed off (`doc/releases.rst`), and in release 1.7
the clones of the S2 stage-control registers with the clone check's list of
the registers named for cloning, and hold between the two clocks in shift
mode.

Open:

- `tb/pending`: empty.
- Hold after the route rests on the 15 ps margin, which covers the route's
  loss to its 1st percentile, and on the ECO stage for the tail
  (specification, section 8.2). In release 1.7 the ECO stage read hold
  +8.3 ps on the extracted routed database and repaired only slew (47 pins,
  by one resize and one buffer). Sign-off reads +8.3 ps at FF.
- Mutants that survive the locked bench: on release 1.7's RTL the 1,200 MHz run caught 27 of 30 (3 more proved equivalent) and the 1,066.7 MHz run 26 of 30 (2 more equivalent), control 18 of 20 in both. Among the survivors is a stuck-at-0 on the FETCH-to-EVALUATE step of `phase_evaluate_q` in the new S2 coding (`rtl/rsd_stage2.sv`, line 294), which the bench does not catch. The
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

- The release run (`make signoff-release`) was not run on release 1.7.
- The clone check's failure on release 1.6 was shown on a placement rebuilt
  from release 1.6's sources (01ba041), since release 1.6's final database
  is not on this machine.
- Why the clones of a one-hot state vector are not paired by the
  netlist-against-RTL check, when those of scalar flip-flops are, was not
  found (`runs/clone_crossing.rst`, section 2).

The other open items are in `doc/releases.rst`, sections 4.5 and 5.5.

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
| `eco/` | the ECO stage for a change on a routed database, used for ECO 1 (release 1.2, 65370a6) and ECO 2 (release 1.4, e4c60d2); release 1.7 is a new layout and needed no ECO script |
| `doc/` | specification, interface, design review, ECO documents, hand-off report, integration notes, release notes (`doc/releases.rst`) |
| `handoff/` | released abstract, SS and FF Liberty models, SDC of each mode at each grade, release 1.5's abstract for the views check |
| `runs/` | run table, run records and report excerpts |
