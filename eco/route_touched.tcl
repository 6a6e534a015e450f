# ----------------------------------------------------------------------------
# route_touched.tcl  Route of the ECO's touched nets alone
# ----------------------------------------------------------------------------
# Reads the scratch design of def_nets.py, in which every net that the change
# did not touch is a special net with its wiring, and writes the routed
# scratch design. Only the regular nets get guides and wires.

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_scratch.def

source $::env(FASTROUTE_TCL)

# A metal-only change routes below the layers that it keeps (ECO_TOP_LAYER).
# The detailed router takes the same range.
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
}
global_route -verbose

# A guard of route_check.tcl can leave a marker that no iteration clears, so
# the iterations stop at 20; the first pass of ECO 1 ended clean after five,
# and route_check.tcl judges what is left.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 20 -verbose 1

write_def $::env(RESULTS_DIR)/6_0_scratch_routed.def
