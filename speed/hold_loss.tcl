# ----------------------------------------------------------------------------
# hold_loss.tcl  Hold slack and clock arrivals per endpoint
# ----------------------------------------------------------------------------

set root      [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set_thread_count 2

proc stop {reason} {
  puts "HOLD LOSS FAIL: $reason"
  exit 1
}

foreach name {DATABASE PARASITICS CORNER SABANG_GRADE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {$::env(CORNER) ne "fast"} {
  stop "CORNER $::env(CORNER) is not fast, the only corner at which hold is measured here"
}
set output [file normalize $::env(OUTPUT)]
file mkdir [file dirname $output]
file delete $output

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
if {[catch {exec make --no-print-directory -f $flow_home/Makefile FLOW_HOME=$flow_home \
       DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=[file dirname $output] \
       print-FAST_LIB_FILES 2>@1} settings]} {
  stop "flow settings not read: $settings"
}
if {![regexp -line {^FAST_LIB_FILES: (.*)$} $settings -> libraries] || [llength $libraries] == 0} {
  stop "the flow gives no FAST_LIB_FILES"
}

# The kit's SIMPLE files time a few output pins, which the timer skips.
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} {
    stop "no Liberty file at $library"
  }
  if {[catch {read_liberty $library} message]} {
    stop "Liberty $library not read: $message"
  }
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
set database [file normalize $::env(DATABASE)]
if {![file readable $database]} {
  stop "no database at $database"
}
if {[catch {read_db $database} message]} {
  stop "database $database not read: $message"
}

source $flow_home/platforms/asap7/setRC.tcl
set parasitics $::env(PARASITICS)
switch -- $parasitics {
  placement -
  global_routing {
    set_wire_rc -clock -layer M5
    if {[catch {estimate_parasitics -$parasitics} message]} {
      stop "estimate_parasitics -$parasitics failed: $message"
    }
  }
  default {
    set parasitics [file normalize $parasitics]
    if {![file readable $parasitics]} {
      stop "PARASITICS is neither placement, global_routing nor a SPEF file: no file at $parasitics"
    }
    set divider /
    if {![catch {exec grep -m1 {^\*DIVIDER} $parasitics} line]} {
      set divider [lindex $line 1]
    }
    sta::set_path_divider $divider
    if {[catch {read_spef $parasitics} message]} {
      stop "SPEF $parasitics not read: $message"
    }
    sta::set_path_divider /
  }
}

# A SPEF of another database leaves drivers without parasitics. Release 1.5's
# databases leave 1,291 (under 2%), all spare-cell outputs, unused SRAM
# outputs and unused input ports, and its synthesized netlist against the
# routed SPEF leaves 6,459 (9%), so the bound is 5%.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "parasitic annotation not reported: $annotation"
}
set drivers 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
    incr drivers
  }
}
if {$unannotated > 0.05 * $drivers} {
  stop "$unannotated of $drivers nets have no parasitics from $parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The flow's form of the functional constraints leaves scan_en free, so a
# SIGNOFF_MODE left in the environment is dropped. The port delays refer to
# the mean clock arrival, so they are read after the parasitics.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
if {[catch {read_sdc $root/constraints/func.sdc} message]} {
  stop "constraints/func.sdc not read: $message"
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set early_arrivals [dict create]
set pin_drivers    [dict create]

# Earliest arrival of one clock edge at a clock pin, which is where a hold
# path's launch starts.
proc early_clock_arrival {pin clock edge} {
  global early_arrivals
  set key "[get_full_name $pin] $clock $edge"
  if {[dict exists $early_arrivals $key]} {
    return [dict get $early_arrivals $key]
  }
  set earliest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> tag_clock tag_edge]} {
        continue
      }
      if {$tag_clock eq $clock && $tag_edge eq $edge && ($earliest eq "" || [$path arrival] < $earliest)} {
        set earliest [$path arrival]
      }
    }
    $paths finish
  }
  if {$earliest eq ""} {
    stop "no arrival of $clock $edge at [get_full_name $pin]"
  }
  dict set early_arrivals $key $earliest
  return $earliest
}

# Instance driving the net of a clock pin
proc clock_driver {pin} {
  global pin_drivers
  if {[$pin is_top_level_port]} {
    return "-"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return "-"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  set name [$net getName]
  if {![dict exists $pin_drivers $name]} {
    set driver [$net getFirstOutput]
    dict set pin_drivers $name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
  }
  return [dict get $pin_drivers $name]
}

# Register behind a leaf clock gate or on the tree, SRAM pin, clock-gate
# enable or port
proc pin_class {pin clock_pin} {
  global block
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return gate_enable
  }
  set driver [clock_driver $clock_pin]
  if {$driver ne "-" && [string match ICG* [[[$block findInst $driver] getMaster] getName]]} {
    return gated_register
  }
  return tree_register
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# slack = launch_clock + data_path - capture_clock - check, where check holds
# the library hold time, the uncertainty and the reconvergence credit. An
# output port's capture clock is its delay's reference register.
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  stop "no hold path in $database"
}

set rows {}
set seen [dict create]
foreach end $ends {
  set endpoint [get_full_name [$end pin]]
  if {[dict exists $seen $endpoint]} {
    continue
  }
  dict set seen $endpoint 1

  set path   [$end path]
  set start  [$path start_path]
  set target [$end target_clk_path]
  if {$target eq "NULL"} {
    stop "$endpoint has no capture clock path"
  }
  set start_pin  [$start pin]
  set startpoint [get_full_name $start_pin]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$start tag] -> clock edge]} {
    stop "launch clock of $endpoint not read from tag '[$start tag]'"
  }

  if {[$start_pin is_top_level_port]} {
    set launch_pin   $start_pin
    set launch_clock [$start arrival]
  } else {
    set pins  [$path pins]
    set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $startpoint]
    if {$index < 0 || $index + 1 >= [llength $pins]} {
      stop "no launch clock pin before $startpoint on the path to $endpoint"
    }
    set launch_pin   [lindex $pins [expr {$index + 1}]]
    set launch_clock [early_clock_arrival $launch_pin $clock $edge]
  }
  set capture_pin   [$target pin]
  set capture_clock [$target arrival]
  set arrival       [$end data_arrival_time]
  set required      [$end data_required_time]

  lappend rows [list $endpoint $startpoint \
    [expr {($arrival - $required) * 1e12}] \
    [expr {$capture_clock * 1e12}] \
    [expr {$launch_clock * 1e12}] \
    [expr {($arrival - $launch_clock) * 1e12}] \
    [expr {($required - $capture_clock) * 1e12}] \
    [expr {[$end margin] * 1e12}] \
    [pin_class [$end pin] $capture_pin] \
    [pin_class $start_pin $launch_pin] \
    [get_full_name $capture_pin] [get_full_name $launch_pin] \
    [clock_driver $capture_pin] [clock_driver $launch_pin]]
}

# Every endpoint must be in the table, so its least slack is the worst.
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
set least [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
if {abs($least - $worst) > 1e-3} {
  stop [format "worst hold slack %.3f ps, but the table's least is %.3f ps" $worst $least]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set draft $output.part
set handle [open $draft w]
puts $handle "# Generated by speed/hold_loss.tcl: hold at FF, func mode in the flow's form, grade $::env(SABANG_GRADE), times in ps"
puts $handle "# database $database"
puts $handle "# parasitics $parasitics ($unannotated of $drivers nets without)"
puts $handle [join {endpoint startpoint slack capture_clock launch_clock data_path check library_hold
  capture_class launch_class capture_clock_pin launch_clock_pin capture_clock_driver launch_clock_driver} \t]
foreach row $rows {
  set numbers [lmap value [lrange $row 2 7] {format %.3f $value}]
  puts $handle [join [concat [lrange $row 0 1] $numbers [lrange $row 8 end]] \t]
}
close $handle
file rename -force $draft $output

puts [format "HOLD LOSS: %d endpoints, worst hold slack %.3f ps, %s" [llength $rows] $worst $output]
