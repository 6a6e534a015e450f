# ----------------------------------------------------------------------------
# crossing_hold.tcl  Hold between clk_core and clk_reg registers
# ----------------------------------------------------------------------------
# DATABASE=x.odb PARASITICS=placement|global_routing|x.spef CONSTRAINTS=shift|flow
#   [SABANG_GRADE=1200] openroad -no_init -exit speed/crossing_hold.tcl
# Fast corner only. CONSTRAINTS=shift reads the shift-mode SDC as sign-off
# does; flow reads func.sdc in the flow's form, which the repair sees.

set root      [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set_thread_count 2

proc stop {reason} {
  puts "CROSSING HOLD FAIL: $reason"
  exit 1
}

foreach name {DATABASE PARASITICS CONSTRAINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![info exists ::env(SABANG_GRADE)]} {
  set ::env(SABANG_GRADE) 1200
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
set work [file join [file dirname [file normalize $::env(DATABASE)]] crossing_hold_settings]
if {[catch {exec make --no-print-directory -f $flow_home/Makefile FLOW_HOME=$flow_home \
       DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$work print-FAST_LIB_FILES 2>@1} settings]} {
  stop "flow settings not read: $settings"
}
if {![regexp -line {^FAST_LIB_FILES: (.*)$} $settings -> libraries] || [llength $libraries] == 0} {
  stop "the flow gives no FAST_LIB_FILES"
}
suppress_message STA 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "Liberty $library not read: $message"
  }
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
if {[catch {read_db [file normalize $::env(DATABASE)]} message]} {
  stop "database not read: $message"
}
source $flow_home/platforms/asap7/setRC.tcl
set parasitics $::env(PARASITICS)
if {$parasitics in {placement global_routing}} {
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -$parasitics} message]} {
    stop "estimate_parasitics -$parasitics failed: $message"
  }
} elseif {[catch {read_spef [file normalize $parasitics]} message]} {
  stop "SPEF $parasitics not read: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
switch -- $::env(CONSTRAINTS) {
  shift {
    set ::env(SIGNOFF_MODE) shift
    set constraints $root/constraints/shift.sdc
  }
  flow {
    unset -nocomplain ::env(SIGNOFF_MODE)
    set constraints $root/constraints/func.sdc
  }
  default {
    stop "CONSTRAINTS is $::env(CONSTRAINTS), not shift or flow"
  }
}
if {[catch {read_sdc $constraints} message]} {
  stop "[file tail $constraints] not read: $message"
}

# ----------------------------------------------------------------------------
# Crossing endpoints
# ----------------------------------------------------------------------------
set failed 0
foreach {from to} {clk_reg clk_core clk_core clk_reg} {
  sta::redirect_string_begin
  report_checks -path_delay min -from [all_registers -clock $from] -to [all_registers -clock $to] \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*\((MET|VIOLATED)\)} $line -> endpoint required arrival slack]} {
      lappend slacks [list $slack $endpoint]
    }
  }
  if {[llength $slacks] == 0} {
    stop "no hold path from $from registers to $to registers"
  }
  set slacks   [lsort -real -index 0 $slacks]
  set violated [llength [lmap entry $slacks {if {[lindex $entry 0] < 0} {set entry} else continue}]]
  puts [format "%-8s -> %-8s endpoints %5d  worst %8.1f ps  violated %5d  (%s)" $from $to [llength $slacks] \
    [lindex $slacks 0 0] $violated [lindex $slacks 0 1]]
  foreach entry [lrange $slacks 0 4] {
    puts [format "    %8.1f  %s" {*}$entry]
  }
  if {$violated > 0} {
    set failed 1
  }
}
report_checks -path_delay min -from [all_registers -clock clk_reg] -to [all_registers -clock clk_core] \
  -fields {slew cap input_pins} -digits 1
puts "CROSSING HOLD [expr {$failed ? "MISSED" : "MET"}] ($::env(CONSTRAINTS) constraints, fast corner)"
