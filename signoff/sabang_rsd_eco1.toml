# ----------------------------------------------------------------------------
# sabang_rsd_eco1.toml  Sign-off of ECO 1, counters restarted by read
# ----------------------------------------------------------------------------

include = ["signoff/sabang_rsd_eco1.limits.toml", "signoff/power_sources.toml"]
design  = "build/eco1/design.json"

# ============================================================================
# Built views
# ============================================================================
# The equivalence reference is the synthesis of the patched copy of the RTL.

[files]
synth = "build/eco1/synth/results/asap7/sabang_rsd/base/1_2_yosys.v"
odb   = "build/eco1/flow/results/asap7/sabang_rsd/base/6_final.odb"
gds   = "build/eco1/flow/results/asap7/sabang_rsd/base/6_final.gds"

# Released abstract, timing models and mode constraints of release 1.2
# (make eco1-release-views)
[[rebuilt]]
committed = "handoff/eco1/sabang_rsd.lef"
built     = "build/eco1/views/sabang_rsd.lef"

[[rebuilt]]
committed = "handoff/eco1/sabang_rsd_*.lib"
built     = "build/eco1/views/sabang_rsd_*.lib"

[[rebuilt]]
committed = "handoff/eco1/sabang_rsd_*.sdc"
built     = "build/eco1/views/sabang_rsd_*.sdc"

# ============================================================================
# Frozen layout
# ============================================================================
# The change adds gates in front of the counters' flip-flops and replaces no
# start gate, so nothing is excepted.

[frozen]
start  = "build/flow/results/asap7/sabang_rsd/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 on the release 1.1 database: pins, outline, every placed cell and the clock tree stay as signed off"

# ============================================================================
# ECO targets
# ============================================================================
# From the change's design: 7 read-strobe gates, 2 gates for each counter bit
# that loads the serve cycle's event (CORRECTED bits 0 to 5, FAILURES bit 0,
# the 12 DECODE_INTERVAL bits) and 1 for each bit that restarts at 0 (26 of
# CORRECTED, 31 of FAILURES): 7 + 2 x 19 + 57 = 102 cells.

[[goal]]
figure = "cells_added"
max    = 102

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 102 new nets, the 76 old next-state nets whose load moves to a new
# gate, and the 29 source nets that gain a load: 207 nets. The route holds
# every other net as a special net, against which the router checks no corner
# spacing, and the router's checker around the new wires (eco/route_check.tcl)
# sends held nets that meet them at a corner on M2 through the route as well:
# three on this change (_008290_, _008713_, _032346_; ECO stage log of the
# commit that set this figure). 207 + 3 = 210 nets.
[[goal]]
figure = "nets_rerouted"
max    = 210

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

# A read that restarts CORRECTED from 0 and drops its serve cycle's count
[[fault]]
name  = "restart_drops_event"
patch = "tests/faults/eco1_restart_drops_event.patch"
fails = "bench"

[[fault]]
name    = "restart_drops_event_proof"
patch   = "tests/faults/eco1_restart_drops_event.patch"
command = "bash checks/counter_read.sh build/eco1/src/rtl"
says    = "COUNTER READ FAIL"

[[fault]]
name    = "stage_slow"
build   = "DATABASE=build/eco1/flow/results/asap7/sabang_rsd/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/stage_slow.tcl"
command = "DATABASE=build/eco1/flow/results/asap7/sabang_rsd/base/6_final.odb openroad -no_init -no_splash -exit checks/stage_balance.tcl"
says    = "STAGE BALANCE FAIL"
needs   = ["build/eco1/flow/results/asap7/sabang_rsd/base/6_final.odb"]

# Each run of the scan shift simulation takes about 15 minutes, and the fault
# takes two of them, so it is left to release runs.
[[fault]]
name    = "scan_link"
build   = "DATABASE=build/eco1/flow/results/asap7/sabang_rsd/base/6_final.odb openroad -no_init -no_splash -exit tests/faults/scan_link.tcl"
command = "bash checks/scan_shift.sh build/eco1/flow/results/asap7/sabang_rsd/base/6_final.odb"
says    = "SCAN SHIFT FAIL"
needs   = ["build/eco1/flow/results/asap7/sabang_rsd/base/6_final.odb"]
release = true

# ============================================================================
# Registers that synthesis ties off
# ============================================================================

[[retimed]]
registers = ["stage2.evu0.flush_address_q[4]", "stage2.evu0.flush_address_q[5]",
             "stage2.evu1.flush_address_q[4]", "stage2.evu1.flush_address_q[5]",
             "input_stage.entry_valid[0]"]
reason    = "each bit is loaded with a one and never read before that load, and has no reset, so synthesis replaces it by a constant"
