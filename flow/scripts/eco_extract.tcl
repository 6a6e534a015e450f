# ----------------------------------------------------------------------------
# eco_extract.tcl  Extraction of the routed database, in a session of its own
# ----------------------------------------------------------------------------
# extract_parasitics drops the router's patches (the minimum-area extensions of
# wires and via pads) from the database that it works on. So the extraction
# runs here, writes only the SPEF, and this session's database is never saved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_start.spef
