# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing view for one corner
# ----------------------------------------------------------------------------
# Run once for each corner, with CORNERS naming that corner alone: with both
# loaded, the fast view takes the slow corner's clock-to-output. The views are
# written without the input driving cells, which write_timing_model would
# otherwise count into every arc from an input.

source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner at a time, not '$corner'"
}

set source [open $::env(RESULTS_DIR)/6_final.sdc]
set target [open $::env(RESULTS_DIR)/6_final_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target

load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
