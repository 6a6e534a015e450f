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
