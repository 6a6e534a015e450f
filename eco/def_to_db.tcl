# ----------------------------------------------------------------------------
# def_to_db.tcl  Database of the ECO's spliced layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_routed.def

# A DEF holds no routing layer range, so the block gets the flow's range
# again, as the release 1.1 database has it.
source $::env(FASTROUTE_TCL)

write_db $::env(RESULTS_DIR)/6_0_routed.odb
