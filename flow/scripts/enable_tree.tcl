# ----------------------------------------------------------------------------
# enable_tree.tcl  Located buffer trees for split gate enables
# ----------------------------------------------------------------------------
# The split stage gates leave each unit's enable net with one load for every
# leaf gate, spread over the unit's area. Repair for slew alone strings its
# buffers along the net, which cost up to 335 ps at SS on release 1.5. Here
# each such net gets a tree by location before the repair: leaf groups of
# at most ENABLE_GROUP gates, each with a buffer at its centre, and, above
# ENABLE_GROUP groups, a middle level of buffers over groups of groups
# (doc/specification.rst, section "Timing").

source $::env(FLOW_SCRIPTS)/groups.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set min_loads   12
set group_size  [expr {[info exists ::env(ENABLE_GROUP)] ? $::env(ENABLE_GROUP) : 8}]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set mid_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$leaf_master eq "NULL" || $mid_master eq "NULL"} {
  error "enable_tree: buffer masters not found"
}

# ----------------------------------------------------------------------------
# Enable nets of the leaf gates
# ----------------------------------------------------------------------------
set nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm ENA] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict lappend nets [$net getName] [$inst findITerm ENA]
}

# One buffer at the centre of each group of pins, driving them from a new net.
# Returns the buffers.
proc group_buffers {net pins group_size master stem} {
  set block [ord::get_db_block]
  set count [expr {([llength $pins] + $group_size - 1) / $group_size}]
  set points [lmap pin $pins {centre [$pin getInst]}]
  set driver [$net getFirstOutput]
  set start  [expr {$driver eq "NULL" ? [lindex $points 0] : [centre [$driver getInst]]}]
  lassign [balanced_groups $points $count $group_size $start] groups centres
  set buffers {}
  for {set group 0} {$group < $count} {incr group} {
    set members {}
    foreach pin $pins assigned $groups {
      if {$assigned == $group} {
        lappend members $pin
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    set name   ${stem}_$group
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach pin $members {
      $pin disconnect
      $pin connect $output
    }
    lassign [lindex $centres $group] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# ----------------------------------------------------------------------------
# Reset branch
# ----------------------------------------------------------------------------
# The core reset reaches every register through a repair tree of four levels
# or more (about 220 ps at SS on release 1.5) before it enters the stage
# enables, which force the gates open during reset. Those of its loads that
# lie in an enable's own logic move onto the reset register's output net, so
# that the term starts at the register and repair buffers that short net
# apart from the rest.
set reset_registers {}
foreach inst [$block getInsts] {
  if {[string match {core_reset_sync.rst[$]*} [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
    lappend reset_registers $inst
  }
}
if {[llength $reset_registers] != 1} {
  error "enable_tree: [llength $reset_registers] core reset registers found, expected one"
}
set reset_register [lindex $reset_registers 0]
set reset_net      [[$reset_register findITerm QN] getNet]
lassign [trace_loads $reset_net $reset_register 0] reset_loads reset_repeaters

# Combinational cells within four levels ahead of each enable net
proc enable_cone {net depth seen_name} {
  upvar 1 $seen_name seen
  if {$depth == 0 || $net eq "NULL"} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" || [dict exists $seen [$inst getName]]} {
    return
  }
  dict set seen [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      enable_cone [$iterm getNet] [expr {$depth - 1}] seen
    }
  }
}
set cone [dict create]
foreach {name pins} $nets {
  if {[llength $pins] >= $min_loads} {
    enable_cone [$block findNet $name] 4 cone
  }
}

set moved 0
set reset_inverter ""
foreach load $reset_loads {
  lassign $load iterm inverted
  set inst [$iterm getInst]
  if {![dict exists $cone [$inst getName]] || [$iterm getNet] eq $reset_net} {
    continue
  }
  if {$inverted} {
    if {$reset_inverter eq ""} {
      set inverter_master [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
      set reset_inverter  [odb::dbInst_create $block $inverter_master enable_tree_reset_inverter]
      set inverted_net    [odb::dbNet_create $block enable_tree_reset_inverted]
      [$reset_inverter findITerm A] connect $reset_net
      [$reset_inverter findITerm Y] connect $inverted_net
      lassign [centre $reset_register] x y
      $reset_inverter setLocation $x $y
      $reset_inverter setPlacementStatus PLACED
    }
    $iterm disconnect
    $iterm connect $inverted_net
  } else {
    $iterm disconnect
    $iterm connect $reset_net
  }
  incr moved
}
puts "Enable trees: $moved reset loads in the enables' logic moved to [$reset_net getName]"
if {$moved == 0} {
  error "enable_tree: no load of the core reset lies in the stage enables' logic"
}

set rows {}
set index 0
foreach {name pins} $nets {
  if {[llength $pins] < $min_loads} {
    continue
  }
  set net  [$block findNet $name]
  set stem enable_tree_$index
  incr index
  set leaves [group_buffers $net $pins $group_size $leaf_master ${stem}_leaf]
  set middle {}
  if {[llength $leaves] > $group_size} {
    set inputs [lmap buffer $leaves {$buffer findITerm A}]
    set middle [group_buffers $net $inputs $group_size $mid_master ${stem}_mid]
  }
  lappend rows [list $name [llength $pins] [llength $leaves] [llength $middle]]
}
global_connect

# The netlist changed after the tree step's estimate, so the parasitics are
# estimated again before the repair reads them.
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/enable_trees.rpt w]
puts $report "reset loads moved to the reset register's output: $moved"
puts $report ""
puts $report [format "%-48s %8s %8s %8s" "enable net" "gates" "leaves" "middle"]
foreach row $rows {
  puts $report [format "%-48s %8d %8d %8d" {*}$row]
}
close $report
puts "Enable trees: [llength $rows] nets of at least $min_loads leaf gates, groups of $group_size"
if {[llength $rows] == 0} {
  error "enable_tree: no enable net with $min_loads leaf gates or more"
}
