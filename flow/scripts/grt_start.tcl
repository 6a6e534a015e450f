# ----------------------------------------------------------------------------
# grt_start.tcl  Global-route layers, spares open to repair
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
source $::env(FLOW_SCRIPTS)/spare_guard.tcl
spare_flops_release
