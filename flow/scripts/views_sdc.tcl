# ----------------------------------------------------------------------------
# views_sdc.tcl  Constraints of one sign-off mode for hand-off
# ----------------------------------------------------------------------------
# Run with VIEWS_MODE set to func or shift, VIEWS_GRADE to a speed grade of
# constraints/grade.tcl and both corners loaded, so that each port budget's
# reference pin is the register nearest the mean clock arrival at both
# corners. The written SDC needs no helper from sign-off.

source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(VIEWS_MODE)
set constraints $::env(PROJECT_ROOT)/constraints/$mode.sdc
if {![file exists $constraints]} {
  error "views: no constraints for mode '$mode'"
}
if {![info exists ::env(VIEWS_GRADE)]} {
  error "views: VIEWS_GRADE is not set (1066 or 1200)"
}
set grade $::env(VIEWS_GRADE)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The flow exports its own grade, which the views' grade replaces.
set ::env(SABANG_GRADE)  $grade
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $constraints

# The base grade keeps the names of the releases before the grades.
set name $::env(DESIGN_NAME)[expr {$grade eq "1066" ? "" : "_$grade"}]_$mode
set sdc  $::env(RESULTS_DIR)/$name.sdc
write_sdc -no_timestamp $sdc

# Macro derates come once for each corner's library, in no fixed order: keep
# one of each, sorted, where the first stood.
set channel [open $sdc]
set lines   [split [string trimright [read $channel] \n] \n]
close $channel
set derates [lsearch -all -inline -glob $lines {set_timing_derate *get_lib_cells*}]
set first   [lsearch -glob $lines {set_timing_derate *get_lib_cells*}]
set kept    {}
foreach line $lines {
  if {![string match {set_timing_derate *get_lib_cells*} $line]} {
    lappend kept $line
  } elseif {[llength $kept] == $first} {
    lappend kept {*}[lsort -unique $derates]
  }
}

set channel [open $sdc w]
puts $channel "# Written by flow/scripts/views_sdc.tcl from constraints/$mode.sdc at grade $grade on 6_final.odb and 6_final.spef"
puts $channel [join $kept \n]
close $channel
