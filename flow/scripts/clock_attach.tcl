# ----------------------------------------------------------------------------
# clock_attach.tcl  SRAM access gates onto the built register tree
# ----------------------------------------------------------------------------
# clock_prepare.tcl took each SRAM access gate off the clock net before the
# tree was built. Each now joins the point of the register tree whose arrival,
# with the gate and its wire to the macro, meets the mean arrival of the
# registers that write the macro and read it. A gate that was clocked through
# a stage gate gets a copy of that stage gate next to it, with the same
# enables, and the copy is the one that joins the tree. Runs after the clock
# tree is built, with propagated clocks and estimated parasitics.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set attach_radius     [expr {60 * $dbu}]
set attach_candidates 4

# Source of a clock net through buffers: the clock port's name, or the name of
# the clock gate that drives it, or "" when any other cell lies on the way.
proc clock_source {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    return [$driver getName]
  }
  if {![string match BUF* $master]} {
    return ""
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [clock_source [$iterm getNet]]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {inst pin} {
  set found [sta::find_pin "[$inst getName]/$pin"]
  if {$found eq "NULL" || $found eq ""} {
    error "clock_attach: no timing pin [$inst getName]/$pin"
  }
  return $found
}

proc arrival {inst pin} {
  return [get_property [sta_pin $inst $pin] arrival_max_rise]
}

# Arrival at the root of a net: its driver's output, or 0 at the clock port.
proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [arrival $driver [[$iterm getMTerm] getName]]
    }
  }
  return 0.0
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Mean clock arrival of the registers that launch into the macro's inputs and
# capture from its outputs, by the worst path of each macro pin
proc macro_register_mean {macro} {
  set inputs  {}
  set outputs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set pin  [sta_pin $macro $name]
    if {[$iterm isInputSignal]} {
      if {$name ne "clk"} {
        lappend inputs $pin
      }
    } else {
      lappend outputs $pin
    }
  }
  set registers {}
  foreach end [find_timing_paths -to $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend registers [sta::sta_to_db_inst [[get_property $end startpoint] instance]]
  }
  foreach end [find_timing_paths -from $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend registers [sta::sta_to_db_inst [[get_property $end endpoint] instance]]
  }
  set sum 0.0
  set count 0
  foreach inst [lsort -unique $registers] {
    if {$inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set sum [expr {$sum + [arrival $inst CLK]}]
    incr count
  }
  if {$count == 0} {
    error "clock_attach: no register talks to [$macro getName]"
  }
  return [list [expr {$sum / $count}] $count]
}

proc settle {} {
  estimate_parasitics -placement
}

# Clock-tree nets of a source: the port's tree below the port, through
# buffers only
proc tree_nets {source} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]
        && [llength [$net getBTerms]] == 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[clock_source $net] eq $source} {
      lappend nets $net
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Registers by clock source
# ----------------------------------------------------------------------------
# The leaf gates of one stage gate count as one source, the stage gate's.
set source_of {}
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $source_of $name]} {
    dict set source_of $name [regsub {_leaf[0-9]+$} [clock_source $net] ""]
  }
  dict lappend registers [dict get $source_of $name] [list {*}[inst_centre $inst] $net]
}

proc nearest_register_net {registers source x y} {
  set best ""
  set best_distance 0
  foreach candidate [dict get $registers $source] {
    lassign $candidate rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
set handle [open $::env(RESULTS_DIR)/detached_clock_pins.txt r]
set lines [split [string trim [read $handle]] \n]
close $handle

# First every gate returns to the register tree next to it, as a starting
# point from which the delay of the gate and its wires is measured.
set gates {}
foreach line $lines {
  lassign [split $line " "] name original
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "clock_attach: gate $name not found"
  }
  set original_net [$block findNet $original]
  if {$original_net eq "NULL"} {
    error "clock_attach: clock net $original of $name not found"
  }
  set source [regsub {_leaf[0-9]+$} [clock_source $original_net] ""]
  if {$source eq "" || ![dict exists $registers $source]} {
    error "clock_attach: no register clocked like $name (source '$source')"
  }
  set macro ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
    }
  }
  lassign [inst_centre $gate] gx gy

  # A gated source gets its own copy of the stage gate beside the access gate
  set stage [$block findInst $source]
  if {$stage eq "NULL"} {
    set head $gate
    set tree $source
  } else {
    set master [$stage getMaster]
    set head [odb::dbInst_create $block $master "${source}_$name"]
    set gclk [odb::dbNet_create $block "${source}_${name}_gclk"]
    [$head findITerm ENA] connect [[$stage findITerm ENA] getNet]
    [$head findITerm SE] connect [[$stage findITerm SE] getNet]
    [$head findITerm GCLK] connect $gclk
    [$gate findITerm CLK] connect $gclk
    set box [$gate getBBox]
    $head setLocation [expr {[$box xMin] - [$master getWidth]}] [$box yMin]
    $head setPlacementStatus PLACED
    set tree [clock_source [[$stage findITerm CLK] getNet]]
  }
  [$head findITerm CLK] connect [nearest_register_net $registers $tree $gx $gy]
  lappend gates [list $gate $macro $head $tree $gx $gy]
}
settle

# Each attachment point is then chosen among the tree nets within reach, by
# the arrival at the net's root plus the delay measured from the head gate's
# clock pin to the macro. The best few are tried and measured.
set report {}
foreach entry $gates {
  lassign $entry gate macro head tree gx gy
  lassign [macro_register_mean $macro] mean count
  set before [arrival $macro clk]
  set offset [expr {$before - [arrival $head CLK]}]
  set scored {}
  foreach net [tree_nets $tree] {
    set distance [net_distance $net $gx $gy]
    if {$distance eq "" || $distance > $attach_radius} {
      continue
    }
    set error [expr {abs([net_arrival $net] + $offset - $mean)}]
    lappend scored [list $error $net]
  }
  set scored [lrange [lsort -real -index 0 $scored] 0 [expr {$attach_candidates - 1}]]
  set best_net   [[$head findITerm CLK] getNet]
  set best_error [expr {abs($before - $mean)}]
  foreach candidate $scored {
    set net [lindex $candidate 1]
    [$head findITerm CLK] connect $net
    settle
    set error [expr {abs([arrival $macro clk] - $mean)}]
    if {$error < $best_error} {
      set best_net   $net
      set best_error $error
    }
  }
  [$head findITerm CLK] connect $best_net
  settle
  set after [arrival $macro clk]
  lappend report [format "%s: %d registers, mean %.1f ps, macro clock %+.1f ps from nearest leaf, %+.1f ps on %s" \
                    [$macro getName] $count $mean [expr {$before - $mean}] [expr {$after - $mean}] [$best_net getName]]
}
foreach line $report {
  puts "clock_attach: $line"
}
