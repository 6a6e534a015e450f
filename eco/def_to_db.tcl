# ----------------------------------------------------------------------------
# def_to_db.tcl  Database of the ECO's spliced layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_routed.def

# A DEF holds no dont_touch, so the spare cells and their tie nets get it
# back, as the floorplan set it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^spare_c[0-9]+_tie[0-9]+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# A DEF holds no routing layer range, so the block gets the flow's range
# again, as the release 1.1 database has it.
source $::env(FASTROUTE_TCL)

write_db $::env(RESULTS_DIR)/6_0_routed.odb
