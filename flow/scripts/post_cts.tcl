# ----------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks onto the tree, port budgets, then repair
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_attach.tcl

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# The split gates' enables and scan enable now fan out to many leaf gates.
# The enables get trees by location, and the core reset's branch into them
# starts at its register, ahead of the repair.
source $::env(FLOW_SCRIPTS)/enable_tree.tcl
source $::env(FLOW_SCRIPTS)/spare_guard.tcl
spare_flops_release
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
spare_flops_hold

# Supply pins of the repair buffers
global_connect
