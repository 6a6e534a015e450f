# Sabang-RSD

Sabang-RSD is a re-encoded low-complexity Chase soft-decision Reed-Solomon
decoder for RS(458,410) over GF(2^10), hardened as one flat ASAP7 block
(`sabang_rsd`) with a 1,066.7 MHz core clock and eight SRAM macros. It takes
two symbols per beat from a tape read channel, each with a hard decision, a
second choice and a reliability, tests 256 vectors built on the eight least
reliable positions, and writes the corrected codeword out at a fixed latency of
10,950 cycles. With correction disabled it passes the hard decisions with the
decoder's verdict and count. The specification is `doc/specification.rst`, and
the ports, registers and reset behaviour are in `doc/interface.rst`.

![Routed layout: five codeword buffers on the north edge, the 128x64 and the two 64x28 on the south edge, the keep-out in the north-east corner](runs/layout_final.png)

The picture is the routed final database of release 1.5 (build of fddf8f7 in a clean clone, `make picture`).

## Status

**Release 1.5 (1559fc0) is signed off.** It recovers power on a new base that
has release 1.4's function, at 27.14 mW on the workload against release
1.4's 32.13 mW. The tree builder now builds trees for the clock ports only, so
each of the 681 leaf clock gates drives its registers directly instead of
through three BUFx12, and the tree has no dummy loads (`runs/power.rst`,
specification section 7.6). With correction disabled, stage 3 now writes
nothing into the codeword buffer, which a proof in the specification (section
3.7) shows changes no output. ECO 2 is now part
of the RTL, model, cases, interface document and specification, and its
configuration, patches and make targets have left main.
In a clean clone with an empty build folder, `make views` built the flow at
fddf8f7, and `make signoff` at 1559fc0, which changed no flow input, kept those
stages and gave SIGNOFF PASS with 30 checks, every own check passing (8 of 8)
and the views check passing. The release run of the same commit then ended in
SIGNOFF PASS with 31 checks, 10 of 10 planted faults caught and 16 of 16
figures matching the record (`make signoff-release`, about 46 minutes).
The testbench, its pending list (`tb/pending`) and the workload's cases are
locked copies, which the lock check of every sign-off run compares.

Release 1.4 (e4c60d2) is the last signed-off release before it. The history of
releases 1.0 to 1.4, their figures, runs and how each is rebuilt are in
`doc/releases.rst`.

### Release 1.5 targets

The figures come from the recorded sign-off run of 1559fc0 in a clean clone
and the own checks of the same `make signoff` (`runs/signoff.csv`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Power at SS on the workload | at most 28.9 mW (release 1.4: 32.13 mW) | 27.14 mW | sign-off run |
| Limits | every limit of `signoff/sabang_rsd.limits.toml` | SIGNOFF PASS, 30 checks; static drop 2.25% (limit 2.5%) | sign-off run |
| Setup at SS | not negative | +50.6 ps (release 1.4: +43.4 ps) | sign-off run |
| Hold at SS and FF | not negative, at least +2 ps at FF | +15.3 ps at SS, +6.6 ps at FF (release 1.4: +0.1 ps) | sign-off run |
| Function | the locked testbench passes, decode interval at most 3,600 cycles | 16 of 16 items, 2,102 cycles; gate-level 24 of 24 | sign-off run |
| Own checks | every one passes | 8 of 8 (stage spread 124.9 ps, SLVT 14.25%, clones at most 23 loads) | `make own-checks` |
| Abstract | equal pin for pin to release 1.4's | 187 of 187 pins equal; the LEF is byte-equal | `make views-check` |
| Sign-off | SIGNOFF PASS, then the release run | SIGNOFF PASS (30 checks); release run SIGNOFF PASS (31 checks, faults 10 of 10, record 16 of 16) | sign-off and release runs |

## Build and test

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit is used, read in
place. Only SIGNOFF PASS is signed off. SIGNOFF OPEN means that every failure
is listed in `tb/pending` with its figure and cause.

| Command | What it does |
|---|---|
| `make ci` | the test command: the flow to placement with the early sign-off, floorplan and clone checks, sign-off's lock, design, bench, coverage and mutants, the model cross-check, the four-state reset simulation and the read-restart proof, in groups side by side (851 s, 8 of 8 steps, on a clean clone of 451afd3) |
| `make synth` to `make gds` | flow stages (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`), each redone only when its inputs' content changes |
| `make signoff` | the flow to GDS and the views, the recorded sign-off run of `signoff/sabang_rsd.toml` (figures to `runs/signoff.csv`), the own checks (`make own-checks`) and the views check |
| `make signoff-release` | the release run, after a recorded run |
| `make views`, `make views-check`, `make release-views` | the hand-off views in `build/views`, their checks, and their copy into `handoff/` |
| `make picture`, `make sources` | the layout pictures, and the bump feed points of the drop analysis |
| `make bench`, `make mutants`, `make crosscheck`, `make xprop`, `make early`, `make check`, `make clones`, `make own-counter_read` | the steps of `make ci` one at a time |

## Closed and open

Closed: the specification, interface and design review, the reference model,
the full-size RTL with ECO 1 and ECO 2 in it, the twelve-run self-checking
testbench, the flow to GDS with spare-cell clusters, the ECO stage, the own
checks, the hand-off views with their report and integration notes, and
releases 1.1 to 1.4, each signed off (`doc/releases.rst`), and in release 1.5
the power recovery, the proof that leaves the disabled-mode writes out, the
supply pins of the timing models and the short README.

Open:

- `tb/pending` is empty: nothing of release 1.5 is open.
- Four mutants survive the locked bench (`s1_active` stuck at 1 in the S1 gate
  enable, `rb_addr[4]` stuck at 0, `~first_q` stuck at 1 in `live`, `s2_start`
  stuck at 1 in stage 2), within the mutant bars (93.3% and 90.0%). The bench
  is locked, so no case was added.
- A second mutant draw (`--seed 2`) catches 25 of 30, below the 85% bar
  (`runs/bench_reset.rst`).
- The proof of specification section 3.7 rests on the truncation claim of
  section 3.3, which was checked on samples only.
- Minor review findings left as they are: the leaf-gate split counts the two
  EVU access gates' clock pins, and their stage-gate copies are oversized
  (design review, P8).
- The detailed route took 15.1 ps of hold against the 9 ps that the
  specification allowed, and the ECO stage restored it by three threshold
  swaps (+6.6 ps at FF). The repair's buffer tree on `scan_en` is 21 repeaters
  deep, which the spare-cell check's trace first missed.
- Gates on each unit's branch of the tree above the leaf gates (about 1.4 mW)
  and threshold recovery were not tried (`runs/power.rst`).
- Figures that rest on the SRAM models are estimates, since the kit gives
  those macros typical timing only.

The other open items are in `doc/releases.rst`, section 3.5.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sabang_rsd` |
| `model/` | bit-exact reference model, its cross-check, SRAM macro models |
| `tb/`, `tests/cases/` | testbench, its pending list, its model-generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits of the block, ECO 1 and ECO 2 |
| `power/` | power breakdown, clock-tree estimate and idle-toggle tools |
| `eco/` | the ECO stage for a change on a routed database |
| `doc/` | specification, interface, design review, ECO documents, hand-off report, integration notes, release notes (`doc/releases.rst`) |
| `handoff/` | released abstract, SS and FF Liberty models, SDC of each mode; release 1.4's abstract for the views check |
| `runs/` | run table, run records and report excerpts |
