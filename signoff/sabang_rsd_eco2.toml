# ----------------------------------------------------------------------------
# sabang_rsd_eco2.toml  Sign-off of ECO 2, failures reported without correction
# ----------------------------------------------------------------------------

include = ["signoff/sabang_rsd_eco2.limits.toml", "signoff/power_sources.toml"]
design  = "build/eco2/design.json"

# ============================================================================
# Built views
# ============================================================================
# The equivalence reference is the synthesis of the patched copy of the RTL.

[files]
synth = "build/eco2/synth/results/asap7/sabang_rsd/base/1_2_yosys.v"
odb   = "build/eco2/flow/results/asap7/sabang_rsd/base/6_final.odb"
gds   = "build/eco2/flow/results/asap7/sabang_rsd/base/6_final.gds"

# Released abstract, timing models and mode constraints of release 1.4
# (make eco2-release-views)
[[rebuilt]]
committed = "handoff/eco2/sabang_rsd.lef"
built     = "build/eco2/views/sabang_rsd.lef"

[[rebuilt]]
committed = "handoff/eco2/sabang_rsd_*.lib"
built     = "build/eco2/views/sabang_rsd_*.lib"

[[rebuilt]]
committed = "handoff/eco2/sabang_rsd_*.sdc"
built     = "build/eco2/views/sabang_rsd_*.sdc"

# ============================================================================
# Frozen layout
# ============================================================================
# A metal-only change: the change is wired from spare cells already on the
# die, and every cell keeps its master and place. The touched nets' present
# wires lie on M1 to M5 (two of them reach M5 through V4), and those wires
# are replaced, so the change needs M1 to M5 and V1 to V4 and its route is
# held to M5 (ECO_TOP_LAYER). Every other layer keeps its masks.

[frozen]
start  = "build/flow/results/asap7/sabang_rsd/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 2 on the release 1.3 database in metal alone: ports, pins, outline, every cell in its place and the clock tree stay as signed off, and the wires and vias of V0 and of V5 upward are those of release 1.3, since the touched nets' wires lie on M1 to M5"

# ============================================================================
# ECO targets
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The change's design (eco/eco2_change.tcl, doc/eco2_fail_report.rst) touches
# 102 nets: 44 new outputs of spare cells, 20 second-choice read nets and 10
# merge values that gain a load, 2 selects, the mode and its inverse, the
# verdict and start nets whose pins move, and the tie nets that the spares
# leave. The route holds every other net as a special net, and its checker
# sends a held net that meets a new wire at a corner through the route: one
# on this change, from the ECO stage log of the commit that set this bound
# ("eco: counted: Corner Spacing M2 net:_003527_ net:_042168_").
# 102 + 1 = 103 nets.
[[goal]]
figure = "nets_rerouted"
max    = 103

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
# Faults in the change and in the own checks
# ============================================================================

# Corrections written into the hard decisions with correction disabled
[[fault]]
name  = "eco2_writes_corrections"
patch = "tests/faults/eco2_writes_corrections.patch"
fails = "bench"

# A spare that the change wired in, left off the list of used spares
[[fault]]
name    = "spare_unlisted"
build   = "SPARE_USED=build/eco2/flow/results/asap7/sabang_rsd/base/6_0_spares_used.txt tclsh tests/faults/spare_unlisted.tcl"
command = "DATABASE=build/eco2/flow/results/asap7/sabang_rsd/base/6_final.odb SPARE_REPORT=build/flow/reports/asap7/sabang_rsd/base/spare_cells.rpt SCAN_CHAINS=build/flow/reports/asap7/sabang_rsd/base/scan_chains.rpt SPARE_USED=build/eco2/flow/results/asap7/sabang_rsd/base/6_0_spares_used.txt openroad -no_init -no_splash -exit checks/spare_cells.tcl"
says    = "SPARE CELLS FAIL"
needs   = ["build/eco2/flow/results/asap7/sabang_rsd/base/6_final.odb",
           "build/eco2/flow/results/asap7/sabang_rsd/base/6_0_spares_used.txt",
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
