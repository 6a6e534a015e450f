# ----------------------------------------------------------------------------
# clock_prepare.tcl  Clock structure ahead of the tree builder
# ----------------------------------------------------------------------------
# Each stage clock gate with more registers than a leaf cluster is split by
# location into leaf gates of at most max_gate_loads registers. The tree
# builder is given the clock ports alone (CTS_ARGS -clk_nets), so each leaf
# gate drives its registers with no buffers of its own and is sized here for
# its load. The SRAM access gates are taken off the clock net and placed at
# their macros; clock_attach.tcl hangs them on the built tree.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set max_gate_loads 24

proc gate_centre {points} {
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Recursive bisection at the median of the wider extent.
proc bisect {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

set stage_gates {}
set sram_gates  {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {[string match *.sram.clock_gate.gate [$inst getName]] || [string match *.memory.clock_gate.gate [$inst getName]] \
      || [string match reencoded_values.clock_gate.gate [$inst getName]]} {
    lappend sram_gates $inst
  } elseif {$loads > $max_gate_loads} {
    lappend stage_gates $inst
  }
}

# ----------------------------------------------------------------------------
# 1 Leaf gates
# ----------------------------------------------------------------------------
set split_report {}
foreach gate $stage_gates {
  set master [$gate getMaster]
  set clk    [[$gate findITerm CLK] getNet]
  set ena    [[$gate findITerm ENA] getNet]
  set se     [[$gate findITerm SE] getNet]
  set gclk   [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [iterm_point $iterm]
    }
  }
  set clusters [bisect $points $max_gate_loads]
  set index 0
  foreach cluster $clusters {
    lassign [gate_centre $cluster] cx cy
    if {$index == 0} {
      set leaf $gate
      set net  $gclk
    } else {
      set name "[$gate getName]_leaf$index"
      set leaf [odb::dbInst_create $block $master $name]
      set net  [odb::dbNet_create $block "${name}_gclk"]
      [$leaf findITerm CLK] connect $clk
      [$leaf findITerm ENA] connect $ena
      [$leaf findITerm SE] connect $se
      [$leaf findITerm GCLK] connect $net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $leaf setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
    incr index
  }
  lappend split_report "[$gate getName] [llength $points] registers [llength $clusters] leaf gates"
}
foreach line $split_report {
  puts "clock_prepare: $line"
}

# ----------------------------------------------------------------------------
# Leaf gate drive
# ----------------------------------------------------------------------------
# With no buffers below it, a gate drives its registers' clock pins and the
# wire of its cluster. Sign-off holds the registers' clock slew at TT to
# 60 ps, which an ICGx4 with 24 registers missed (68 ps), and these sizes
# keep it near 42 ps (doc/specification.rst, section 7.4).
set gate_sizes {{8 ICGx3} {16 ICGx5} {24 ICGx8DC}}
set sized [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG* $name] || [lsearch -exact $sram_gates $inst] >= 0} {
    continue
  }
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set size ICGx8DC
  foreach entry $gate_sizes {
    if {$loads <= [lindex $entry 0]} {
      set size [lindex $entry 1]
      break
    }
  }
  set master [[ord::get_db] findMaster [regsub {^ICGx[0-9]+_} $name ${size}_]]
  if {$master eq "NULL"} {
    error "clock_prepare: no master $size for [$inst getName]"
  }
  $inst swapMaster $master
  dict incr sized $size
}
puts "clock_prepare: leaf gates by size: $sized"

# ----------------------------------------------------------------------------
# 2 SRAM access gates off the clock net
# ----------------------------------------------------------------------------
# Each gate moves next to its macro's clock pin and is sized up, because the
# pin alone loads it with 25 fF.
set detached {}
foreach gate $sram_gates {
  set macro_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    error "clock_prepare: [$gate getName] drives no macro"
  }
  set pin_box [$macro_pin getBBox]
  set macro_box [[$macro_pin getInst] getBBox]
  set master [[ord::get_db] findMaster [regsub {^ICGx1_} [[$gate getMaster] getName] ICGx4_]]
  $gate swapMaster $master
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - 3 * $dbu - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  $gate setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  set iterm [$gate findITerm CLK]
  lappend detached "[$gate getName] [[$iterm getNet] getName]"
  $iterm disconnect
}
set handle [open $::env(RESULTS_DIR)/detached_clock_pins.txt w]
puts $handle [join $detached \n]
close $handle
puts "clock_prepare: [llength $detached] SRAM access gates taken off the clock net"

# ----------------------------------------------------------------------------
# 3 Clock wire estimate
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer M5
