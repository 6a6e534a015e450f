# ----------------------------------------------------------------------------
# views_check.tcl  Port timing of the final database at one grade
# ----------------------------------------------------------------------------
# Run by checks/views_check.py, one grade and corner per session:
#   DATABASE SPEF CORNER SABANG_GRADE PORTS OUTPUT openroad -no_init -exit checks/views_check.tcl

set root      [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set_thread_count 1

proc stop {reason} {
  puts "VIEWS CHECK FAIL: $reason"
  exit 1
}

foreach name {DATABASE SPEF CORNER SABANG_GRADE PORTS OUTPUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  stop "corner '$corner' is neither slow nor fast"
}

# ----------------------------------------------------------------------------
# Libraries of the corner, as the flow resolves them
# ----------------------------------------------------------------------------
set key [string toupper $corner]_LIB_FILES
if {[catch {exec make --no-print-directory -f $flow_home/Makefile FLOW_HOME=$flow_home \
       DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=[file dirname $::env(OUTPUT)]/orfs \
       print-$key 2>@1} settings]} {
  stop "flow settings not read: $settings"
}
set libraries {}
foreach line [split $settings \n] {
  regexp "^$key: (.*)\$" $line -> libraries
}
if {[llength $libraries] == 0} {
  stop "the flow gives no $key"
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "Liberty $library not read: $message"
  }
}

# ----------------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------------
if {[catch {read_db $::env(DATABASE)} message]} {
  stop "database not read: $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "SPEF not read: $message"
}

# The functional constraints in the flow's form, which the models are written
# from: scan_en is left free with its setup cut, so that the scan ports have
# the models' arcs. The input driving cells are left out (the chip's own
# drivers replace them), and so are the port delays, which are set to zero
# below so that each figure counts from the clock port.
set sdc [file join [file dirname $::env(OUTPUT)] func_ports_$corner.sdc]
set source [open $root/constraints/func.sdc]
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
# The copy reads the speed grade's table from beside it.
file copy -force $root/constraints/grade.tcl [file join [file dirname $sdc] grade.tcl]

unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "constraints not read: $message"
}
if {[catch {source $root/constraints/grade.tcl} message]} {
  stop "grade table not read: $message"
}

set output [open $::env(OUTPUT) w]
puts $output "corner $corner"
puts $output "grade $::env(SABANG_GRADE) $core_period $core_in $core_out"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $output "clock $name [get_property $clock period] [mean_clock_arrival $name]"
}

# Uncertainty is left to the comparison, so that the figures are those of the
# layout alone.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ----------------------------------------------------------------------------
# Port delays at zero from each port's own clock
# ----------------------------------------------------------------------------
set ports {}
set channel [open $::env(PORTS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line port clock
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    stop "no port $port in the database"
  }
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
  lappend ports [list $port $clock [get_property $object direction]]
}
close $channel

# Port loads set after the SPEF are timed wrongly until it is read again.
if {[catch {read_spef $::env(SPEF)} message]} {
  stop "SPEF not read again: $message"
}

# ----------------------------------------------------------------------------
# Slack at each port
# ----------------------------------------------------------------------------
proc figure {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format %.3f $value]
}

# An unread input or an undriven output has no path, and its slack reads 0.
set figures {}
foreach entry $ports {
  lassign $entry port clock direction
  set object [get_ports $port]
  set side   [expr {$direction eq "input" ? "-from" : "-to"}]
  if {[llength [find_timing_paths $side $object -path_delay min_max]] == 0} {
    dict set figures $port {- - - -}
    continue
  }
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend slacks [figure $object $property]
  }
  dict set figures $port $slacks
}

# The same slacks without the 5% derates, which write_timing_model leaves out
unset_timing_derate
foreach entry $ports {
  lassign $entry port clock direction
  set slacks [dict get $figures $port]
  if {$slacks ne {- - - -}} {
    set object [get_ports $port]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend slacks [figure $object $property]
    }
  } else {
    lappend slacks - - - -
  }
  puts $output "port $port $clock $direction $slacks"
}

# Signal ports, die and core in um
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
puts $output "signals [join [lsort -dictionary $signals] " "]"
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $output "$name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]\
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
}
close $output
puts "VIEWS CHECK session $corner at grade $::env(SABANG_GRADE): [llength $ports] ports written to $::env(OUTPUT)"
exit 0
