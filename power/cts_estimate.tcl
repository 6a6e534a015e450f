# ----------------------------------------------------------------------------
# cts_estimate.tcl  Workload power of a placed or clock-tree database
# ----------------------------------------------------------------------------
# Usage: DATABASE=4_cts.odb ACTIVITY=activity.tcl OUTPUT=dir [SPEF=x.spef] \
#          openroad -no_init -exit power/cts_estimate.tcl
# ACTIVITY is the activity file of a sign-off power run, whose pin names are
# matched by name; pins it does not name are propagated by the timer. Wires
# are estimated from placement, as the flow does, unless SPEF is given. The
# clock gates' internal power is counted whatever their enable, as sign-off
# counts it.

set root [file dirname [file dirname [file normalize [info script]]]]
set output $::env(OUTPUT)
file mkdir $output/power $output/activity
file copy -force $::env(ACTIVITY) $output/activity/activity.tcl

# Slow-corner Liberty of the flow, with the clock gates' power conditions
# taken out of a run-time copy
set platform /opt/orfs/flow/platforms/asap7
foreach flavour {R L SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set name [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_[string map {R RVT L LVT SL SLVT} $flavour]_SS_nldm_*] 0]
    if {$family eq "SEQ"} {
      set copy $output/[file rootname [file tail $name]].lib
      set text [exec zcat -f $name]
      regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
      set handle [open $copy w]
      puts $handle $text
      close $handle
      read_liberty $copy
    } else {
      read_liberty $name
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

namespace eval ::so {}
source $output/activity/activity.tcl

set table [open $output/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
