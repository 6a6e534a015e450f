# ----------------------------------------------------------------------------
# clock_insertion.tcl  Clock insertion delay at registers and SRAMs
# ----------------------------------------------------------------------------
# One corner and speed grade per session:
#   CORNER=slow|fast SABANG_GRADE=1066|1200 [DATABASE=x.odb] [SPEF=x.spef] openroad -no_init -exit checks/clock_insertion.tcl

set root      [file dirname [file dirname [file normalize [info script]]]]
set results   $root/build/flow/results/asap7/sabang_rsd/base
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set_thread_count 1

proc stop {reason} {
  puts "CLOCK INSERTION FAIL: $reason"
  exit 1
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} {
  stop "CORNER must be slow or fast, not '$corner'"
}
if {![info exists ::env(SABANG_GRADE)]} {
  stop "SABANG_GRADE must name the speed grade of the constraints"
}
set grade $::env(SABANG_GRADE)
set database [expr {[info exists ::env(DATABASE)] ? [file normalize $::env(DATABASE)] : "$results/6_final.odb"}]
set spef     [expr {[info exists ::env(SPEF)] ? [file normalize $::env(SPEF)] : "$results/6_final.spef"}]
set work     [expr {[info exists ::env(WORK)] ? [file normalize $::env(WORK)] : "$root/build/checks/clock_insertion"}]
file mkdir $work

# ----------------------------------------------------------------------------
# Libraries of the corner, as the flow resolves them
# ----------------------------------------------------------------------------
set key [string toupper $corner]_LIB_FILES
if {[catch {exec make --no-print-directory -f $flow_home/Makefile FLOW_HOME=$flow_home \
       DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$work/orfs \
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
if {[catch {read_db $database} message]} {
  stop "database $database not read: $message"
}
if {[catch {read_spef $spef} message]} {
  stop "SPEF $spef not read: $message"
}

# The functional constraints without the input driving cells, so that each
# delay counts from an ideal edge at the clock port, as the Liberty models do.
set sdc $work/func_${grade}_$corner.sdc
set source [open $root/constraints/func.sdc]
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
# The copy reads the speed grade's table from beside it.
file copy -force $root/constraints/grade.tcl [file join [file dirname $sdc] grade.tcl]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "constraints not read: $message"
}
set core_clock [get_clocks -quiet clk_core]
if {$core_clock eq ""} {
  stop "the constraints define no clk_core"
}
set period [get_property $core_clock period]

# ----------------------------------------------------------------------------
# Arrival at each sink
# ----------------------------------------------------------------------------
# The derates make an early and a late arrival. Each sink counts at the midpoint
# of the two, which is the nominal arrival that the port budgets count from.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {pins} {
  set values {}
  set missing 0
  foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      incr missing
    } else {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return [list 0 $missing - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $missing [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *]] {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    lappend sram_pins $pin
  }
}
if {[llength $sram_pins] != 8} {
  stop "[llength $sram_pins] SRAM clock pins, not 8"
}

# The timer lists the SRAM clock pins among the registers, so they are
# taken out of that group.
set sram_names [lmap pin $sram_pins {get_full_name $pin}]

set rows {}
set failed 0
foreach clock {clk_core clk_reg} {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "the constraints define no $clock"
  }
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $sram_names} {
      lappend registers $pin
    }
  }
  lappend rows [list $clock registers {*}[summary $registers]]
  if {$clock eq "clk_core"} {
    lappend rows [list $clock "SRAM clock pins" {*}[summary $sram_pins]]
  }
}

# Every register clock pin of the database must be reached by one of the two
# clocks, or the figures above leave it out.
set clocked 0
foreach row $rows {
  if {[lindex $row 1] eq "registers"} {
    incr clocked [lindex $row 2]
    incr clocked [lindex $row 3]
  }
}
set all_sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $sram_names} {
    incr all_sinks
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set rule "==========  ================  =====  =========  =========  ========="
puts ""
puts "Clock insertion delay at [expr {$corner eq "slow" ? "SS" : "FF"}] ($corner corner), grade $grade\
  (clk_core [format %.1f $period] ps), [file tail $database]"
puts ""
puts $rule
puts "Clock       Sinks             Count  Min (ps)   Mean (ps)  Max (ps)"
puts $rule
foreach row $rows {
  lassign $row clock sinks count missing least mean most
  if {$count == 0 || $missing > 0} {
    set failed 1
  }
  if {$count == 0} {
    puts [format "%-10s  %-16s  %5d  %9s  %9s  %9s" $clock $sinks $count - - -]
  } else {
    puts [format "%-10s  %-16s  %5d  %9.1f  %9.1f  %9.1f" $clock $sinks $count $least $mean $most]
  }
  if {$missing > 0} {
    puts "  $missing sinks of $clock without a propagated arrival"
  }
}
puts $rule
puts ""
if {$clocked != $all_sinks} {
  puts "  [expr {$all_sinks - $clocked}] of $all_sinks register clock pins reached by neither clock"
  set failed 1
}

if {$failed} {
  stop "a clock reaches no sink, some sinks have no arrival, or a register has no clock"
}
puts "CLOCK INSERTION PASS: $corner corner, grade $grade, [llength $rows] sink groups measured"
exit 0
