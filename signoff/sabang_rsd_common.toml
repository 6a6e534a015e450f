# ----------------------------------------------------------------------------
# sabang_rsd_common.toml  Sign-off settings shared by both speed grades
# ----------------------------------------------------------------------------
# Each grade's configuration (sabang_rsd.toml at 1,066.7 MHz, sabang_rsd_1200.toml
# at 1,200 MHz) includes this file with its own limits, modes and goals, so
# that both judge the one layout with the same views and structure.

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
# Scan, inserted in the layout
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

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
# Registers that synthesis ties off
# ============================================================================

[[retimed]]
registers = ["stage2.evu0.flush_address_q[4]", "stage2.evu0.flush_address_q[5]",
             "stage2.evu1.flush_address_q[4]", "stage2.evu1.flush_address_q[5]",
             "input_stage.entry_valid[0]"]
reason    = "each bit is loaded with a one and never read before that load, and has no reset, so synthesis replaces it by a constant"
