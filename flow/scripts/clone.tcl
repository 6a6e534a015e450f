# ----------------------------------------------------------------------------
# clone.tcl  Broadcast register cloning by load location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A clone keeps one load free for its scan successor and one for the inverter
# that serves loads of the other polarity, so groups hold two loads fewer.
set max_loads  24
set group_size [expr {$max_loads - 2}]

source $::env(FLOW_SCRIPTS)/groups.tcl

# ----------------------------------------------------------------------------
# Timing through the registers
# ----------------------------------------------------------------------------
proc pin_slack {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {$found eq ""} {
    return 1e30
  }
  set slack [get_property $found slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

proc worst_slack {insts pin} {
  set worst 1e30
  foreach inst $insts {
    set worst [expr {min($worst, [pin_slack $inst $pin])}]
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack >= 1e29} {
    return "unconstrained"
  }
  return [format "%.1f" $slack]
}

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------
# Discrepancy registers of both interpolators, the select and point
# registers that drive every lane, the one-hot state and phase flip-flops
# of S2, and the recovery client's read-buffer number, which selects the 64 bits
# of read data returned to recovery stages 2 and 4 (about 100 loads a bit,
# reached through two repair buffers that made those the two longest stage
# groups).
set register_pattern {(^|\.)(disc_keep_q|disc_other_q|interpolator[0-9]*\.select_q|interpolator[0-9]*\.xp_q|stage2\.state_[a-z]+_q|stage2\.phase_[a-z]+_q|codeword_buffers\.cb_last_q)(\\\[|\$|$)}

set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $register_pattern $name] && ![regexp {_clone[0-9]+$} $name]
      && [$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "clone: no register matches $register_pattern"
}

estimate_parasitics -placement
set from_before [worst_slack $registers QN]
set to_before   [worst_slack $registers D]

# ----------------------------------------------------------------------------
# Cloning
# ----------------------------------------------------------------------------
set clone_rows  {}
set drivers     {}
set driven_nets {}
set cloned      0
set clone_count 0
foreach register $registers {
  set name        [$register getName]
  set output      [[$register findITerm QN] getNet]
  lassign [trace_loads $output $register 0] loads repeaters
  set load_count  [llength $loads]
  set group_count [expr {($load_count + $group_size - 1) / $group_size}]
  lappend drivers $register
  if {$group_count <= 1} {
    lappend driven_nets [$output getName]
    lappend clone_rows [list $name - $load_count {*}[centre $register]]
    continue
  }

  set points [lmap load $loads {centre [[lindex $load 0] getInst]}]
  lassign [balanced_groups $points $group_count $group_size [centre $register]] groups centres

  # The register keeps the group nearest to it and stays where it is.
  set kept 0
  for {set group 1} {$group < $group_count} {incr group} {
    if {[distance [lindex $centres $group] [centre $register]] < [distance [lindex $centres $kept] [centre $register]]} {
      set kept $group
    }
  }

  # Repeaters of the old tree go, and their nets with them.
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach repeater $repeaters {
    set nets [lmap iterm [$repeater getITerms] {$iterm getNet}]
    odb::dbInst_destroy $repeater
    foreach net $nets {
      if {$net ne "NULL" && $net ne $output && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set inverter_master [[ord::get_db] findMaster [regsub {^[^_]*} [[$register getMaster] getName] INVx2]]

  set base   [regsub {\$_[A-Za-z0-9_]*$} $name {}]
  set number 0
  for {set group 0} {$group < $group_count} {incr group} {
    set members {}
    foreach load $loads assigned $groups {
      if {$assigned == $group} {
        lappend members $load
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    lassign [lindex $centres $group] x y

    if {$group == $kept} {
      set driver $register
      set net    $output
      set label  -
    } else {
      incr number
      set label  ${base}_clone$number
      set driver [odb::dbInst_create $block [$register getMaster] $label]
      foreach pin {D CLK SE} {
        [$driver findITerm $pin] connect [[$register findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${label}_qn]
      [$driver findITerm QN] connect $net
      [$driver findITerm SI] connect $net
      set master [$driver getMaster]
      $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
      lappend drivers $driver
      incr clone_count
    }

    set inverted [lmap load $members {if {[lindex $load 1]} {lindex $load 0} else continue}]
    foreach load $members {
      if {![lindex $load 1]} {
        [lindex $load 0] connect $net
      }
    }
    lappend driven_nets [$net getName]
    if {[llength $inverted] > 0} {
      set stem         [expr {$label eq "-" ? $base : $label}]
      set inverter     [odb::dbInst_create $block $inverter_master ${stem}_inverter]
      set inverted_net [odb::dbNet_create $block ${stem}_inverted]
      lappend driven_nets [$inverted_net getName]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      foreach iterm $inverted {
        $iterm connect $inverted_net
      }
      $inverter setLocation [expr {$x - [$inverter_master getWidth] / 2}] [expr {$y - [$inverter_master getHeight] / 2}]
      $inverter setPlacementStatus PLACED
    }
    lappend clone_rows [list $name $label [llength $members] $x $y]
  }
  incr cloned
}
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing after cloning
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set from_placed [worst_slack $drivers QN]
set to_placed   [worst_slack $drivers D]
set from_after  $from_placed
set to_after    $to_placed

# The flow repairs timing after the tree, so repair runs here only when the
# clones made the paths through these registers worse than before. The wider
# D and enable nets are buffered first, then the worst path is repaired.
set before   [expr {min($from_before, $to_before)}]
set repaired none
if {min($from_after, $to_after) < 0 && min($from_after, $to_after) < $before} {
  repair_design
  detailed_placement
  estimate_parasitics -placement
  set from_after [worst_slack $drivers QN]
  set to_after   [worst_slack $drivers D]
  set repaired   "repair_design"
}
if {min($from_after, $to_after) < 0 && min($from_after, $to_after) < $before} {
  repair_timing -setup -repair_tns 0
  detailed_placement
  estimate_parasitics -placement
  set from_after [worst_slack $drivers QN]
  set to_after   [worst_slack $drivers D]
  set repaired   "repair_design, repair_timing"
}

# ----------------------------------------------------------------------------
# Clone list
# ----------------------------------------------------------------------------
# Repair may have buffered these nets since, which only lowers the count.
set most_loads 0
foreach name $driven_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set count [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
  set most_loads [expr {max($most_loads, $count)}]
}

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/clones.rpt w]
puts $report [format "%-56s %-56s %6s %9s %9s" register clone loads x_um y_um]
foreach row $clone_rows {
  lassign $row name label count x y
  if {$label eq "-"} {
    set register [$block findInst $name]
    lassign [centre $register] x y
  } else {
    lassign [centre [$block findInst $label]] x y
  }
  puts $report [format "%-56s %-56s %6d %9.2f %9.2f" $name $label $count \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report ""
puts $report [format "%-28s %d" "registers selected"  [llength $registers]]
puts $report [format "%-28s %d" "registers cloned"    $cloned]
puts $report [format "%-28s %d" "clones"              $clone_count]
puts $report [format "%-28s %d" "most loads on a driver" $most_loads]
puts $report ""
puts $report [format "%-28s %14s %14s %14s" "worst slack (ps)" "placed" "cloned" "repaired"]
puts $report [format "%-28s %14s %14s %14s" "from the registers" [slack_text $from_before] [slack_text $from_placed] [slack_text $from_after]]
puts $report [format "%-28s %14s %14s %14s" "into the registers" [slack_text $to_before] [slack_text $to_placed] [slack_text $to_after]]
puts $report [format "%-28s %s" "timing repair" $repaired]
close $report

puts "Clone: $clone_count clones of $cloned registers, at most $most_loads loads a driver"
puts "Clone: worst slack from the registers [slack_text $from_before] -> [slack_text $from_placed]\
  -> [slack_text $from_after] ps, into them [slack_text $to_before] -> [slack_text $to_placed] -> [slack_text $to_after] ps"
if {$most_loads > $max_loads} {
  error "clone: a driver still has $most_loads loads"
}
