# ----------------------------------------------------------------------------
# clock_attach.tcl  SRAM access gates onto the built register tree
# ----------------------------------------------------------------------------
# clock_prepare.tcl took each SRAM access gate off the clock net before the
# tree was built. Each now joins the leaf net of the nearest register with the
# same clock source, the core clock port or the same stage gate, so that the
# macro is clocked one gate delay after the registers next to it and gated as
# before.

set block [ord::get_db_block]

# Source of a clock net through buffers: the clock port's name, or the name of
# the clock gate that drives it, or "" when any other cell lies on the way.
proc clock_source {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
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

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers by clock source, each with its centre and clock net. The leaf
# gates of one stage gate count as one source, the stage gate's.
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

set handle [open $::env(RESULTS_DIR)/detached_clock_pins.txt r]
set lines [split [string trim [read $handle]] \n]
close $handle
# Each gate goes back to the clock it had: the ungated core tree, or the
# leaf gates of the stage gate that clocked it.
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
  lassign [inst_centre $gate] gx gy
  set best ""
  set best_distance 0
  foreach candidate [dict get $registers $source] {
    lassign $candidate x y net
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect $best
  puts "clock_attach: [$gate getName] on [$best getName] ($source), [format %.1f [expr {$best_distance / 1000.0}]] um from its register"
}
