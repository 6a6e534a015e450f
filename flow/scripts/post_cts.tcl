# ----------------------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree, then repair
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose

# Supply pins of the repair buffers
global_connect
