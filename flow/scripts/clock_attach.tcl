# ----------------------------------------------------------------------------
# clock_attach.tcl  SRAM access gates onto the built register tree
# ----------------------------------------------------------------------------
# clock_prepare.tcl took each SRAM access gate off the clock net before the
# tree was built. Each now joins the leaf net of the nearest register whose
# clock comes from the core clock port through tree buffers only, so that the
# macro is clocked one gate delay after the registers next to it.

set block [ord::get_db_block]

# Root port of a clock net through buffers, or "" when an inverter, a clock
# gate or any other cell lies on the way.
proc clock_root {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of the ungated core tree, each with its registers' centres.
set root_of {}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  set clk [$inst findITerm CLK]
  set net [$clk getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $root_of $name]} {
    dict set root_of $name [clock_root $net]
  }
  if {[dict get $root_of $name] eq "clk_core"} {
    lappend candidates [list {*}[inst_centre $inst] $net]
  }
}
if {[llength $candidates] == 0} {
  error "clock_attach: no register on the ungated core tree"
}

set handle [open $::env(RESULTS_DIR)/detached_clock_pins.txt r]
set lines [split [string trim [read $handle]] \n]
close $handle
foreach line $lines {
  set name [lindex [split $line " "] 0]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "clock_attach: gate $name not found"
  }
  lassign [inst_centre $gate] gx gy
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate x y net
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect $best
  puts "clock_attach: [$gate getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its register"
}
