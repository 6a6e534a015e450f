# ----------------------------------------------------------------------------
# route_check.tcl  The router's checker around the ECO's new wires
# ----------------------------------------------------------------------------
# route_touched.tcl routes the touched nets with every other net held as a
# special net, and the router checks no corner spacing against special nets.
# This session runs the router's own checker (drt::check_drc) on the spliced
# database, in the box around every net rerouted so far (ECO_CHECK_BOX, from
# def_nets.py box), and lists the nets of each marker on a rerouted net. The
# checker also marks shapes cut at the edges of its own tiles, so each such
# marker is checked once more in a 4 um box centred on it, and only a marker
# found again with the same rule, layer, objects and box counts.
#
# The nets of a counted marker that the last pass routed (6_0_route_set.txt)
# go through another pass. Each other net of the marker stays where it is,
# and its shape in the scratch design gets a guard: the marker's box widened
# by 10 nm on its layer, which the router keeps its spacing from. Rerouting
# the held net as well only moved the corner to its own neighbours. On the
# lowest routing layer the corners sit at pin access, where a guard shorts the
# pass's own net, and a marker there, or one with no net of the last pass,
# sends all its nets through the route.
#
# Writes 6_0_conflicts.txt (one net a line, empty when nothing is left),
# appends to 6_0_guards.txt (net, layer and box in database units, one a
# line, read by def_nets.py hold), and leaves the checker's reports in the
# reports folder.

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/6_0_routed.odb
set pass $::env(ECO_PASS)

# Net names of a list file, one a line, without DEF escapes
proc read_names {file} {
  set names {}
  set channel [open $file]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set names [string map {\\ ""} $name] 1
    }
  }
  close $channel
  return $names
}
set rerouted  [read_names $::env(RESULTS_DIR)/6_0_rerouted.txt]
set route_set [read_names $::env(RESULTS_DIR)/6_0_route_set.txt]

# Markers of a check_drc report: rule, layer, objects and box of each.
proc read_markers {file} {
  set markers {}
  set channel [open $file]
  set marker {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> rule]} {
      set marker [dict create rule [string trim $rule]]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      dict set marker sources [lsort [string map {\\ ""} [string trim $sources]]]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lappend markers $marker
    } elseif {[string trim $line] ne ""} {
      error "eco: unread line in $file: $line"
    }
  }
  close $channel
  return $markers
}

proc same_marker {a b} {
  foreach key {rule layer sources box} {
    if {[dict get $a $key] ne [dict get $b $key]} {
      return 0
    }
  }
  return 1
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/6_0_eco_check_$pass.rpt
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $report -marker_name eco_check_$pass
set markers [read_markers $report]
puts "eco: pass $pass, the router's checker marks [llength $markers] places in [join $::env(ECO_CHECK_BOX) { }]"

set conflicts {}
set guards {}
set counted 0
set elsewhere 0
set index 0
foreach marker $markers {
  set nets {}
  set touches 0
  foreach source [dict get $marker sources] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      lappend nets $name
      if {[dict exists $rerouted $name]} {
        set touches 1
      }
    }
  }
  if {!$touches} {
    incr elsewhere
    continue
  }
  lassign [dict get $marker box] x1 y1 x2 y2
  set x [expr {round(($x1 + $x2) / 2.0 * $units)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $units)}]
  set half [expr {2 * $units}]
  incr index
  set again $::env(REPORTS_DIR)/6_0_eco_check_${pass}_$index.rpt
  drt::check_drc -box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
    -output_file $again -marker_name eco_check_${pass}_$index
  set found 0
  foreach other [read_markers $again] {
    if {[same_marker $marker $other]} {
      set found 1
    }
  }
  if {!$found} {
    puts "eco: not found again in its own box: [dict get $marker rule] [dict get $marker layer] [dict get $marker sources] at [dict get $marker box]"
    continue
  }
  incr counted
  puts "eco: counted: [dict get $marker rule] [dict get $marker layer] [dict get $marker sources] at [dict get $marker box]"
  set moving {}
  foreach name $nets {
    if {[dict exists $route_set $name]} {
      lappend moving $name
    }
  }
  if {$moving eq {} || [dict get $marker layer] eq $::env(MIN_ROUTING_LAYER)} {
    set moving $nets
  }
  set margin [expr {round(0.010 * $units)}]
  foreach name $nets {
    if {$name in $moving} {
      dict set conflicts $name 1
    } else {
      lappend guards [list $name [dict get $marker layer] \
        [expr {round($x1 * $units) - $margin}] [expr {round($y1 * $units) - $margin}] \
        [expr {round($x2 * $units) + $margin}] [expr {round($y2 * $units) + $margin}]]
    }
  }
}

set channel [open $::env(RESULTS_DIR)/6_0_guards.txt a]
foreach guard $guards {
  puts $channel [join $guard " "]
}
close $channel

set channel [open $::env(RESULTS_DIR)/6_0_conflicts.txt w]
puts -nonewline $channel [join [lsort [dict keys $conflicts]] \n]
close $channel
puts "eco: pass $pass, $elsewhere markers on no rerouted net left out"
puts "eco: pass $pass, $counted markers counted, [dict size $conflicts] nets to route again, [llength $guards] guards added"
