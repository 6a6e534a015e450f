# ----------------------------------------------------------------------------
# sabang_rsd_1200.toml  Sign-off configuration of the decoder block, 1,200 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/sabang_rsd_1200.limits.toml", "signoff/sabang_rsd_common.toml", "signoff/power_sources.toml"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SABANG_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SABANG_GRADE = "1200" }

# ============================================================================
# Power
# ============================================================================

# The workload run at the grade's core period, passed to the bench
[power]
workload = "test=workload +period_ns=0.8333"

# Release 1.6 target: the base grade's 28.9 mW scaled by the clock ratio
# 1,200 / 1,066.7 (specification, section "Power")
[[goal]]
figure = "power_mw"
max    = 32.5

# ============================================================================
# Faults in the project's own checks
# ============================================================================
# The faults are planted once, in the implementation grade's configuration;
# the stage-balance check reads the constraints of that grade.
# Each build rewrites the database of the fault's copy in place. To move a
# fault to the final database, change the path in its build, command and
# needs together (for example 3_place.odb to 6_final.odb).

[[fault]]
name    = "xprop_run_reset"
patch   = "tests/faults/output_run_reset.patch"
command = "make xprop"
says    = "XPROP FAIL"

[[fault]]
name    = "slvt_swap"
build   = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb openroad -no_init -no_splash -exit checks/slvt_share.tcl"
says    = "SLVT SHARE FAIL"
needs   = ["build/flow/results/asap7/sabang_rsd/base/3_place.odb"]

# The placed and clock-tree databases fail the spread bar without the fault,
# so this one waits for a final database that passes it.
[[fault]]
name    = "stage_slow"
build   = "DATABASE=build/flow/results/asap7/sabang_rsd/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/stage_slow.tcl"
command = "SABANG_GRADE=1200 DATABASE=build/flow/results/asap7/sabang_rsd/base/6_final.odb openroad -no_init -no_splash -exit checks/stage_balance.tcl"
says    = "STAGE BALANCE FAIL"
needs   = ["build/flow/results/asap7/sabang_rsd/base/6_final.odb"]

[[fault]]
name    = "clone_overload"
build   = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb openroad -no_init -no_splash -exit tests/faults/clone_overload.tcl"
command = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb openroad -no_init -no_splash -exit checks/clone_loads.tcl"
says    = "CLONE LOADS FAIL"
needs   = ["build/flow/results/asap7/sabang_rsd/base/3_place.odb"]

# The copies of the S2 state registers lose their clone names and rows.
[[fault]]
name    = "clone_missing"
build   = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb CLONE_LIST=build/flow/reports/asap7/sabang_rsd/base/clones.rpt openroad -no_init -no_splash -exit tests/faults/clone_missing.tcl"
command = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb openroad -no_init -no_splash -exit checks/clone_loads.tcl"
says    = "named registers not in the list: stage2.state_idle_q stage2.state_common_q"
needs   = ["build/flow/results/asap7/sabang_rsd/base/3_place.odb",
           "build/flow/reports/asap7/sabang_rsd/base/clones.rpt"]

# make -o place keeps the stage stamps from starting the flow again in the copy.
[[fault]]
name    = "pin_side"
build   = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb openroad -no_init -no_splash -exit tests/faults/pin_side.tcl"
command = "PLACED_ODB=build/flow/results/asap7/sabang_rsd/base/3_place.odb make -o place check"
says    = "FLOORPLAN CHECK FAIL"
needs   = ["build/flow/results/asap7/sabang_rsd/base/3_place.odb",
           "build/flow/results/asap7/sabang_rsd/base/2_1_floorplan.odb"]

# Each run of the scan shift simulation takes about 15 minutes, and the fault
# takes two of them, so it is left to release runs.
[[fault]]
name    = "scan_link"
build   = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb openroad -no_init -no_splash -exit tests/faults/scan_link.tcl"
command = "bash checks/scan_shift.sh build/flow/results/asap7/sabang_rsd/base/3_place.odb"
says    = "SCAN SHIFT FAIL"
needs   = ["build/flow/results/asap7/sabang_rsd/base/3_place.odb"]
release = true

# A read that restarts CORRECTED from 0 and drops its serve cycle's count
[[fault]]
name  = "restart_drops_event"
patch = "tests/faults/restart_drops_event.patch"
fails = "bench"

[[fault]]
name    = "restart_drops_event_proof"
patch   = "tests/faults/restart_drops_event.patch"
command = "bash checks/counter_read.sh rtl"
says    = "COUNTER READ FAIL"

# With correction disabled, corrections written into the hard decisions
[[fault]]
name  = "disabled_writes_hard"
patch = "tests/faults/disabled_writes_hard.patch"
fails = "bench"

# A spare cell moved off its place by legalisation
[[fault]]
name    = "spare_moved"
build   = "DATABASE=build/flow/results/asap7/sabang_rsd/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/spare_moved.tcl"
command = "DATABASE=build/flow/results/asap7/sabang_rsd/base/6_final.odb SPARE_REPORT=build/flow/reports/asap7/sabang_rsd/base/spare_cells.rpt SCAN_CHAINS=build/flow/reports/asap7/sabang_rsd/base/scan_chains.rpt openroad -no_init -no_splash -exit checks/spare_cells.tcl"
says    = "SPARE CELLS FAIL"
needs   = ["build/flow/results/asap7/sabang_rsd/base/6_final.odb",
           "build/flow/reports/asap7/sabang_rsd/base/spare_cells.rpt",
           "build/flow/reports/asap7/sabang_rsd/base/scan_chains.rpt"]

