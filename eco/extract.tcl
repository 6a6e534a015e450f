# ----------------------------------------------------------------------------
# extract.tcl  Extraction of the ECO's routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_start.sdc
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_routed.spef
