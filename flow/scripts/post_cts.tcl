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

# The tree builder has hung the spare flip-flops on leaf nets; from here on no
# repair may resize or move them (spare_cells.tcl).
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "post_cts: $spare_flops spare flip-flops made dont_touch"
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# The split gates' enables and scan enable now fan out to many leaf gates.
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose

# Supply pins of the repair buffers
global_connect
