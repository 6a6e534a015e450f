# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------
# Run through ORFS's run target, so that the flow's settings and procedures are
# loaded. The routed database is extracted and timed at both corners. Only if
# setup or hold misses does the repair run, and then only the nets of new and
# resized cells are routed again. The result is written as 6_1_fill.odb, which
# the final report reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/groups.tcl

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The extraction runs in a session of its own (eco_extract.tcl), because
# extract_parasitics drops the router's patches from the database in memory,
# and this session writes its database. On the build of 6234ef8, whose ECO
# stage extracted in place, sign-off found no patch on any wire and 21,470
# minimum-area markers on M2.
exec [info nameofexecutable] -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/eco_extract.tcl >@ stdout 2>@ stderr

# Read for each corner: read once, the fast corner's hold is timed off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_start.spef
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts "eco: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"

# Pins over their slew limit at either corner. On the build of 024d5d0 the
# extracted routed database had one SRAM write-data inverter at 342 ps at SS
# and eight scan-enable pins at 326 ps at FF, against 320 ps, which the repairs
# on estimated wires had not seen.
proc slew_violators {} {
  set text [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_pins [slew_violators]
puts "eco: [llength $slew_pins] pins over their slew limit"

# Hold must end above the specification's floor at FF, less the difference
# seen between this timing and sign-off's, so a positive slack below the
# target is repaired too.
set hold_target $::env(ECO_HOLD_TARGET)
if {$setup_slack >= 0 && $hold_slack >= $hold_target && [llength $slew_pins] == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}
if {!$::env(ECO_REPAIR)} {
  puts "eco: repair held off (ECO_REPAIR = 0)"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ----------------------------------------------------------------------------
# Hold by threshold swap
# ----------------------------------------------------------------------------
# A cell on a short path is swapped for its regular-Vt twin, which has the same
# footprint and pins, so the routed wires stay as they are. Only a cell whose
# output has setup slack to spare is swapped. Buffers are added further down
# only for what this leaves, since every added cell costs a detailed route.
set hold_margin   $::env(ECO_HOLD_MARGIN)
set setup_reserve $::env(ECO_SWAP_SETUP_RESERVE)
set swapped       {}
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }

  # The paths are read to their output pins before any cell changes, since a
  # swap invalidates every path found.
  set outputs {}
  foreach end $ends {
    set pins {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
    lappend outputs $pins
  }

  set candidates {}
  foreach pins $outputs {
    foreach pin $pins {
      set inst    [sta::sta_to_db_inst [$pin instance]]
      set master  [[$inst getMaster] getName]
      set regular [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R}]
      set cell    [$inst getName]
      if {$regular eq $master || [dict exists $swapped $cell] || [$inst isDoNotTouch]} {
        continue
      }
      if {[dict exists $candidates $cell]} {
        break
      }
      set twin [[ord::get_db] findMaster $regular]
      if {$twin eq "NULL" || [get_property $pin slack_max] < $setup_reserve} {
        continue
      }
      dict set candidates $cell [list $inst $twin $master $regular]
      break
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {cell swap} $candidates {
    lassign $swap inst twin master regular
    $inst swapMaster $twin
    dict set swapped $cell "$master $regular"
  }

  # Incremental timing after several rounds of swaps reported -769 ps of setup
  # slack where a fresh session with the same swaps found +19.2 ps, so every
  # round's delays are computed again in full.
  sta::delays_invalid
}
puts "eco: [dict size $swapped] cells swapped to regular Vt"
dict for {name masters} $swapped {
  puts "eco: swap $name [lindex $masters 0] -> [lindex $masters 1]"
}
report_worst_slack -max
report_worst_slack -min
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack >= 0 && $hold_slack >= $hold_target && [llength $slew_pins] == 0} {
  puts "eco: met by threshold swaps, no wire changed"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every instance and its master before the repair, so that the nets of new and
# resized cells can be found afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(FLOW_SCRIPTS)/spare_guard.tcl
spare_flops_release
# Slew first. A driver whose own output is over its limit is sized up one
# step in its family; where the driver has no larger size, or its loads are
# over the limit at the end of a long wire, a buffer at the centre of those
# loads takes them over. Each change touches only its own nets.
set slew_buffers 0
for {set round 0} {$round < 4 && [llength $slew_pins] > 0} {incr round} {
  set by_net  {}
  set sta_pin {}
  foreach name $slew_pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "eco: slew pin $name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    dict lappend by_net [$net getName] $iterm
    dict set sta_pin $iterm $pin
  }
  dict for {net_name iterms} $by_net {
    set net    [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^(.*?x)([0-9]+)(f?)(_ASAP7_75t_\w+)$} $master -> stem size suffix flavour]} {
      for {set next [expr {$size + 1}]} {$next <= 16 && $larger eq ""} {incr next} {
        foreach candidate [list $stem$next$suffix$flavour ${stem}${next}f$flavour] {
          if {$larger eq "" && [[ord::get_db] findMaster $candidate] ne "NULL"} {
            set larger $candidate
          }
        }
      }
    }
    set loads [lmap iterm $iterms {if {[$iterm isOutputSignal]} continue; set iterm}]
    if {$larger ne "" && ([llength $loads] < [llength $iterms] || $round == 0)} {
      puts "eco: size [$inst getName] $master -> $larger for slew"
      $inst swapMaster [[ord::get_db] findMaster $larger]
    } elseif {[llength $loads] > 0} {
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [centre [$iterm getInst]] cx cy
        incr x $cx
        incr y $cy
      }
      set dbu [$block getDbUnitsPerMicron]
      set x [expr {double($x) / [llength $loads] / $dbu}]
      set y [expr {double($y) / [llength $loads] / $dbu}]
      incr slew_buffers
      set pins [lmap iterm $loads {dict get $sta_pin $iterm}]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location [list $x $y] -buffer_name eco_slew_buffer_$slew_buffers \
        -net_name eco_slew_net_$slew_buffers
      puts "eco: buffer eco_slew_buffer_$slew_buffers for [llength $loads] loads of $net_name at ([format %.2f $x], [format %.2f $y]) um"
    } else {
      puts "eco: no larger size of $master on $net_name"
    }
  }
  sta::delays_invalid
  set slew_pins [slew_violators]
}
if {[llength $slew_pins] > 0} {
  error "eco: [llength $slew_pins] pins still over their slew limit: [lrange $slew_pins 0 9]"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
spare_flops_hold

# Wires of every net on a changed cell are rebuilt.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets rerouted"

global_route -end_incremental

# The router keeps every untouched wire and routes the destroyed nets to the
# end of its own schedule. It can stop with DRT-1231 on a pin of a net that
# was not touched, whose old wire blocks the pin's access points: that net's
# wire is destroyed too and the route is run again.
# The layer range comes from set_routing_layers in FASTROUTE_TCL, since this
# router refuses its own layer options (DRT-0509).
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  if {![catch eco_route message]} {
    break
  }
  puts "eco: route attempt $attempt stopped: $message"
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error "eco: detailed route failed: $message"
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s(){}]+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [$iterm getNet]
    }
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      lappend blocked $net
    }
  }
  if {[llength $blocked] == 0} {
    error "eco: no net found in the DRT-1231 message"
  }
  foreach net [lsort -unique $blocked] {
    puts "eco: wire of [$net getName] destroyed for pin access"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Fill and supply
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect

puts "eco: after, rerouted nets without extracted parasitics"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
