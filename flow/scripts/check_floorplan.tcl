# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, layer and scan targets
# ----------------------------------------------------------------------------

# Databases from the flow's results, unless given
set results_dir   $::env(RESULTS_DIR)
set placed_odb    [expr {[info exists ::env(PLACED_ODB)]    ? $::env(PLACED_ODB)    : "$results_dir/3_place.odb"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results_dir/2_1_floorplan.odb"}]

set failures 0
proc report {ok item detail} {
  global failures
  if {$ok eq "skip"} {
    puts [format "SKIP  %-24s %s" $item $detail]
    return
  }
  if {!$ok} {
    incr failures
  }
  puts [format "%s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# NAME: VALUE lines, as the flow's print- targets write them
set settings {}
set settings_file [open $::env(FLOW_SETTINGS)]
foreach line [split [read $settings_file] "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $settings_file

proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

report [expr {[setting FLOORPLAN_UTILIZATION] == 0.53}] "setting utilization"  "FLOORPLAN_UTILIZATION [setting FLOORPLAN_UTILIZATION]"
report [expr {[setting FLOORPLAN_ASPECT] == 1.25}]      "setting aspect"       "FLOORPLAN_ASPECT [setting FLOORPLAN_ASPECT]"
report [expr {[setting MIN_ROUTING_LAYER] in {M1 M2} && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "setting signal layers" "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
report [expr {"DFFHQx4*" in [setting DONT_USE_CELLS]}]  "setting scan flops"   "DONT_USE_CELLS [setting DONT_USE_CELLS]"

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# Cells and macros over the core, as the floorplan left them (after the scan
# swap, before taps).
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu             [$floorplan_block getDbUnitsPerMicron]

set used_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization    [expr {$used_area / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
report [near $utilization 0.53 0.01] "utilization" [format "%.2f%% at the floorplan (53 +/- 1)" [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
read_db $placed_odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set margin_x    [um [$core xMin]]
set margin_y    [um [$core yMin]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
report [expr {[$die xMin] == 0 && [$die yMin] == 0 && [near [expr {$die_width / $die_height}] 1.25 1e-6]}] \
  "die aspect" [format "%.3f x %.3f um, %.6f" $die_width $die_height [expr {$die_width / $die_height}]]
report [near [expr {$core_width / $core_height}] 1.25 1e-6] \
  "core aspect" [format "%.3f x %.3f um, %.6f" $core_width $core_height [expr {$core_width / $core_height}]]
report [expr {[near [expr {$margin_x / $margin_y}] 1.25 1e-6] && [$core xMax] + [$core xMin] == [$die xMax] \
                && [$core yMax] + [$core yMin] == [$die yMax]}] \
  "core margins" [format "%.3f %.3f um on each side" $margin_x $margin_y]

set site      [[lindex [$block getRows] 0] getSite]
set on_grid   [expr {[$core xMin] % [$site getWidth] == 0 && [$core dx] % [$site getWidth] == 0 \
                       && [$core yMin] % [$site getHeight] == 0 && [$core dy] % [$site getHeight] == 0}]
report $on_grid "site grid" [format "site %.3f x %.3f um" [um [$site getWidth]] [um [$site getHeight]]]
report [expr {[$core dx] == [$floorplan_core dx] && [$core dy] == [$floorplan_core dy]}] \
  "core unchanged" "placed core equals the floorplan's"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set turned {}
set misplaced {}
foreach macro $macros {
  set name   [$macro getName]
  set master [[$macro getMaster] getName]
  set box    [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend turned "$name [$macro getOrient]"
  }
  if {$master eq "fakeram_256x64"} {
    set flush [expr {[um [expr {[$core yMax] - [$box yMax]}]] < 0.05}]
  } else {
    set flush [expr {[$box yMin] == [$core yMin]}]
  }
  if {!$flush || ![$macro isFixed]} {
    lappend misplaced $name
  }
}
report [expr {[llength $macros] == 8 && ![llength $turned]}] "macro orientation" \
  "[llength $macros] macros[expr {[llength $turned] ? ", turned: [join $turned {, }]" : ", all R0 or MY"}]"
report [expr {![llength $misplaced]}] "macro edges" \
  [expr {[llength $misplaced] ? "off their edge or not fixed: [join $misplaced {, }]" : "256x64 flush north, others flush south, all fixed"}]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The 25 um square at the core's north-east corner, out to the die edge
set keepout [list [expr {[$core xMax] - 25 * $dbu}] [expr {[$core yMax] - 25 * $dbu}] [$die xMax] [$die yMax]]

# True when a box shares area with the keep-out; touching its edge is allowed
proc in_keepout {box} {
  lassign $::keepout left bottom right top
  return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

proc covers_keepout {box} {
  lassign $::keepout left bottom right top
  return [expr {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top}]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
report [expr {![llength $intruders]}] "keep-out cells" \
  [expr {[llength $intruders] ? "[llength $intruders] cells, e.g. [lindex $intruders 0]" : "no cell overlaps it"}]

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} {
    set blocked 1
  }
}
report $blocked "keep-out blockage" "hard placement blockage over the square"

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_keepout $box]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing [lmap layer {M1 M2 M3 M4} {expr {$layer in $obstructed ? [continue] : $layer}}]
report [expr {![llength $missing]}] "keep-out obstruction" \
  [expr {[llength $missing] ? "no obstruction on [join $missing {, }]" : "M1 to M4 obstructed"}]

# Supply shapes and vias whose lowest layer is M1 to M4, and pins
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![in_keepout $box]} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set low [$via getBottomLayer]
      } else {
        set low [$box getTechLayer]
      }
      if {[$low getRoutingLevel] <= 4} {
        lappend shapes "[$net getName] [$low getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_keepout $box] && [[$box getTechLayer] getRoutingLevel] <= 4} {
        lappend shapes "pin [$bterm getName]"
      }
    }
  }
}
report [expr {![llength $shapes]}] "keep-out routing" \
  [expr {[llength $shapes] ? "[llength $shapes] shapes on M1 to M4, e.g. [lindex $shapes 0]" : "no supply or pin shape on M1 to M4"}]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set row_bottom [$core yMax]
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
    set row_bottom [expr {min($row_bottom, [[$macro getBBox] yMin])}]
  }
}
set wrong {}
set input_heights {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } else {
    set side north
  }
  if {[string match in_* $name]} {
    set ok [expr {$side eq "west" && $y > [$core yMin] && $y < $row_bottom}]
    lappend input_heights $y
  } elseif {[string match out_* $name]} {
    set ok [expr {$side eq "east" && $y > [$core yMin] && $y < [lindex $keepout 1]}]
  } elseif {$name eq "clk_core"} {
    set ok [expr {$side eq "south" && abs($x - [$die xMax] / 2.0) <= 0.1 * $dbu}]
  } else {
    set ok [expr {$side eq "south"}]
  }
  if {!$ok} {
    lappend wrong "$name ($side)"
  }
}
report [expr {![llength $wrong]}] "pin sides" \
  [expr {[llength $wrong] ? "[llength $wrong] misplaced, e.g. [join [lrange $wrong 0 4] {, }]" \
         : "in_* west in the logic band, out_* east below the keep-out, clk_core at the south centre, the rest south"}]

set band_centre [expr {([$core yMin] + $row_bottom) / 2.0}]
set input_centre [expr {[tcl::mathop::+ {*}$input_heights] / double([llength $input_heights])}]
report [near $input_centre $band_centre $dbu] "input pin height" \
  [format "in_* centred at %.2f um, logic band centre %.2f um" [um $input_centre] [um $band_centre]]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Supply straps only on M1, M2, M8 and M9. Via stacks pass the layers between,
# and their landing pads are shorter than 1 um.
set strap_layers {}
set signal_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && max([$box getDX], [$box getDY]) > $dbu
            && [[$box getTechLayer] getName] ni $strap_layers} {
          lappend strap_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend signal_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set strap_layers  [lsort $strap_layers]
set signal_layers [lsort $signal_layers]
report [expr {[llength $strap_layers] && ![llength [lmap layer $strap_layers {expr {$layer in {M1 M2 M8 M9} ? [continue] : $layer}}]] \
                && "M8" in $strap_layers && "M9" in $strap_layers}] \
  "supply layers" "straps on [join $strap_layers {, }]"
report [expr {![llength [lmap layer $signal_layers {expr {[[$tech findLayer $layer] getRoutingLevel] <= 7 ? [continue] : $layer}}]]}] \
  "signal layers" "pins on [join $signal_layers {, }]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The flow buffers ports and long nets, so drivers are traced back through
# buffers.
proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Returns "port NAME" or "pin INSTANCE", or nothing for an undriven net
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![buffer_cell [$driver getInst]]} {
      return [list pin [$driver getInst]]
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}

set flops       {}
set plain       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] [$master getName]"
  }
}
set loose {}
foreach flop $flops {
  if {[source_of [[$flop findITerm SE] getNet]] ne "port scan_en"} {
    lappend loose [$flop getName]
  }
}
report [expr {[llength $flops] && ![llength $plain] && ![llength $loose]}] "scan flops" \
  "[llength $flops] SDFH[expr {[llength $plain] ? ", [llength $plain] without scan, e.g. [lindex $plain 0]" : ""}][expr {[llength $loose] ? ", [llength $loose] with SE off scan_en" : ", every SE on scan_en"}]"

# Follow each chain from its scan_in port through SI and QN, across any
# buffers, to its scan_out port.
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[next_flops [$output getNet]]
        }
      }
    }
  }
  return $found
}

# True when the net, or a buffer or inverter chain from it, drives the port
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set self_loops 0
foreach flop $flops {
  if {[source_of [[$flop findITerm SI] getNet]] eq [list pin $flop]} {
    incr self_loops
  }
}
if {$self_loops == [llength $flops]} {
  report skip "scan chains" "not stitched yet (every SI on its own QN)"
} else {
  set chained {}
  set problems {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last   ""
    while {1} {
      set next [next_flops $net]
      if {[llength $next] != 1} {
        break
      }
      set last [lindex $next 0]
      if {[dict exists $chained [$last getName]]} {
        lappend problems "chain $chain loops at [$last getName]"
        break
      }
      dict set chained [$last getName] $chain
      incr length
      set net [[$last findITerm QN] getNet]
    }
    set ends_at_port [reaches_port $net "scan_out\[$chain\]"]
    if {!$ends_at_port} {
      lappend problems "chain $chain stops after $length flops"
    }
    if {$last ne "" && [string match *meta_q* [$last getName]]} {
      lappend problems "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  set unchained [expr {[llength $flops] - [dict size $chained]}]
  if {$unchained} {
    lappend problems "$unchained flops on no chain"
  }
  report [expr {![llength $problems]}] "scan chains" \
    "lengths [join $lengths { }][expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
}

# ----------------------------------------------------------------------------
# Supply connection
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net, and each net's grid
# is in one piece.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {![llength $floating]}] "supply pins" \
  "[llength $floating] unconnected[expr {[llength $floating] ? ": [join [lrange $floating 0 4] { }]" : ""}]"
foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name} grid_message]}]
  report $grid_ok "grid $net_name" [expr {$grid_ok ? "connected" : $grid_message}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
