# ----------------------------------------------------------------------------
# sabang_rsd.toml  Sign-off configuration of the decoder block
# ----------------------------------------------------------------------------

include = ["signoff/sabang_rsd.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# ============================================================================
# Built views
# ============================================================================

[files]
synth = "build/flow/results/asap7/sabang_rsd/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/sabang_rsd/base/6_final.odb"
gds   = "build/flow/results/asap7/sabang_rsd/base/6_final.gds"

# Released abstract, timing models and mode constraints (make release-views)
[[rebuilt]]
committed = "handoff/sabang_rsd.lef"
built     = "build/views/sabang_rsd.lef"

[[rebuilt]]
committed = "handoff/sabang_rsd_*.lib"
built     = "build/views/sabang_rsd_*.lib"

[[rebuilt]]
committed = "handoff/sabang_rsd_*.sdc"
built     = "build/views/sabang_rsd_*.sdc"

# ============================================================================
# Macros: the kit's fakeram views with the project's own models
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Scan, inserted in the layout
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

# Release 1.5 target: 10% below release 1.4's 32.13 mW (specification,
# section "Power")
[[goal]]
figure = "power_mw"
max    = 28.9

# ============================================================================
# Allowed structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "MODE holds only bit 0, and a write to a counter clears it whatever the data, so write data bits 31 to 1 are never read"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["registers.acknowledge_q", "registers.mode_q", "registers.request_q", "registers.spacing_sticky_q", "core_reset_sync.rst"]
reason = "four-phase handshake levels, the MODE bit, the sticky spacing error and the core-reset status, each a level held until the far side has seen it"

[[crossing]]
scheme = "qualified"
from   = ["registers.core_rdata_q", "registers.op_write_q", "registers.op_select_q"]
reason = "held data of the register handshake, stable from before the request or acknowledge rises until it falls"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["reg_reset_sync.meta_q"]
reason = "register-port reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["core_reset_sync.meta_q"]
reason = "core reset, asserted asynchronously and released through its own synchronizer"

# ============================================================================
# Faults in the project's own checks
# ============================================================================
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
command = "DATABASE=build/flow/results/asap7/sabang_rsd/base/6_final.odb openroad -no_init -no_splash -exit checks/stage_balance.tcl"
says    = "STAGE BALANCE FAIL"
needs   = ["build/flow/results/asap7/sabang_rsd/base/6_final.odb"]

[[fault]]
name    = "clone_overload"
build   = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb openroad -no_init -no_splash -exit tests/faults/clone_overload.tcl"
command = "DATABASE=build/flow/results/asap7/sabang_rsd/base/3_place.odb openroad -no_init -no_splash -exit checks/clone_loads.tcl"
says    = "CLONE LOADS FAIL"
needs   = ["build/flow/results/asap7/sabang_rsd/base/3_place.odb"]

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

# ============================================================================
# Registers that synthesis ties off
# ============================================================================

[[retimed]]
registers = ["stage2.evu0.flush_address_q[4]", "stage2.evu0.flush_address_q[5]",
             "stage2.evu1.flush_address_q[4]", "stage2.evu1.flush_address_q[5]",
             "input_stage.entry_valid[0]"]
reason    = "each bit is loaded with a one and never read before that load, and has no reset, so synthesis replaces it by a constant"
