# ----------------------------------------------------------------------------
# counter_read.tcl  ECO 1 netlist change, placement and route
# ----------------------------------------------------------------------------
# Runs through ORFS's run target on a copy of the release 1.1 final database
# (6_0_start.odb) and writes the placed change as 6_0_placed.odb and .def.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]


# ============================================================================
# Registers by name
# ============================================================================
# Flip-flops keep their RTL names with the mapped cell's suffix, for example
# registers.corrected_q\[3\]$_SDFFE_PP0P_. A register that is not found
# exactly as expected stops the stage.

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$_" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: register $name found [llength $found] times"
  }
  return [lindex $found 0]
}

proc find_word {name width} {
  set word {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend word [find_register "$name\\\[$bit\\\]"]
  }
  return $word
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# SDFH flip-flops have only an inverted output
proc inverted_q {name} {
  return [pin_net [find_register $name] QN]
}

set corrected [find_word registers.corrected_q 32]
set failures  [find_word registers.failures_q 32]
set interval  [find_word sequencer.busy_max 12]
set merged    [find_word sequencer.merged_q 12]
set count     [find_word output_stage.cw_count 6]

set armed_n        [inverted_q registers.armed_q]
set request_seen_n [inverted_q registers.request_sync.sync_out]
set acknowledge_n  [inverted_q registers.acknowledge_q]
set write_n        [inverted_q registers.op_write_q]
set busy_clear_n   [inverted_q registers.busy_clear]
set count_out_n    [inverted_q output_stage.cw_out]
set count_fail_n   [inverted_q output_stage.cw_fail]

# op_select_q is recoded one-hot by synthesis. Its D cones give bit 2 for
# CORRECTED (0x0008), bit 1 for FAILURES (0x000C) and bit 3 for
# DECODE_INTERVAL (0x0010); equivalence with the resynthesized RTL proves it.
set select_corrected_n [inverted_q {registers.op_select_q\[2\]}]
set select_failures_n  [inverted_q {registers.op_select_q\[1\]}]
set select_interval_n  [inverted_q {registers.op_select_q\[3\]}]

# ============================================================================
# Core reset, inactive level
# ============================================================================
# The reset synchronizer's QN is high outside reset and feeds a tree of
# buffers and inverters. The net of that polarity nearest the counters
# serves, so that no long wire is added to the tree's root.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc reset_nets {root} {
  set polarity [dict create [$root getName] 0]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set inverted [dict get $polarity [$net getName]]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $polarity [$next getName]]} {
          dict set polarity [$next getName] [expr {[string match INV* [$master getName]] ? !$inverted : $inverted}]
          lappend queue $next
        }
      }
    }
  }
  return $polarity
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set counter_centre [centroid [concat $corrected $failures]]
set reset_root [inverted_q core_reset_sync.rst]
set reset_n    $reset_root
set best       Inf
dict for {name inverted} [reset_nets $reset_root] {
  set driver [net_driver [$block findNet $name]]
  if {$inverted || $driver eq "NULL"} {
    continue
  }
  set gap [distance [$driver getLocation] $counter_centre]
  if {$gap < $best} {
    set best    $gap
    set reset_n [$block findNet $name]
  }
}
puts "eco1: core reset taken from [$reset_n getName], [format %.1f [expr {$best / 1000.0}]] um from the counters"

# ============================================================================
# New cells and nets
# ============================================================================

set new_cells {}
set new_nets  {}
set touched   {}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $net
  dict set ::touched $name $net
  return $net
}

# Each cell starts at its target and is legalized further down. Cells take
# the name of their output net with a suffix, since a netlist cannot give a
# cell and a net one name.
proc add_cell {name master target pins} {
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_cell ${name}_gate]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
  }
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# The flip-flop's D moves from the old next-state net to a new one.
proc redirect_d {flop name} {
  set d [$flop findITerm D]
  set old [$d getNet]
  dict set ::touched [$old getName] $old
  $d disconnect
  set new [add_net $name]
  $d connect $new
  return [list $old $new]
}

# ============================================================================
# Read strobes
# ============================================================================
# serve & ~op_write_q & ~rst_core, then one strobe for each register, kept
# low in its inverted form while a read of that register is served. The
# DECODE_INTERVAL strobe also yields to a write clear of the cycle before.

set control_centre [centroid [list [find_register registers.armed_q] [find_register registers.acknowledge_q] \
                                   [find_register registers.request_sync.sync_out] [find_register registers.op_write_q]]]
set interval_centre [centroid $interval]

set serve_pair   [add_net eco1_serve_pair]
set serve_read   [add_net eco1_serve_read]
set serve_read_n [add_net eco1_serve_read_n]
set read_corrected_n [add_net eco1_read_corrected_n]
set read_failures_n  [add_net eco1_read_failures_n]
set interval_select  [add_net eco1_interval_select]
set read_interval_n  [add_net eco1_read_interval_n]

add_cell eco1_serve_pair NOR2x1_ASAP7_75t_R $control_centre \
  [dict create A $armed_n B $request_seen_n Y $serve_pair]
add_cell eco1_serve_read AND4x1_ASAP7_75t_R $control_centre \
  [dict create A $serve_pair B $acknowledge_n C $write_n D $reset_n Y $serve_read]
add_cell eco1_serve_read_n INVx2_ASAP7_75t_R $counter_centre \
  [dict create A $serve_read Y $serve_read_n]
add_cell eco1_read_corrected_n OR2x4_ASAP7_75t_R [centroid $corrected] \
  [dict create A $serve_read_n B $select_corrected_n Y $read_corrected_n]
add_cell eco1_read_failures_n OR2x4_ASAP7_75t_R [centroid $failures] \
  [dict create A $serve_read_n B $select_failures_n Y $read_failures_n]
add_cell eco1_interval_select NOR2x1_ASAP7_75t_R $interval_centre \
  [dict create A $serve_read_n B $select_interval_n Y $interval_select]
add_cell eco1_read_interval_n NAND2x2_ASAP7_75t_R $interval_centre \
  [dict create A $interval_select B $busy_clear_n Y $read_interval_n]

# ============================================================================
# Next-state muxes
# ============================================================================
# A read loads the event of its serve cycle: out_count into CORRECTED bits 0
# to 5, out_fail into FAILURES bit 0, the merged busy time into
# DECODE_INTERVAL. The other counter bits load 0. Every other cycle keeps the
# old next state, whose reset and write clear therefore still win.

proc load_bit {flop name read_n event_a event_b} {
  lassign [redirect_d $flop eco1_${name}_next] old new
  set target [$flop getLocation]
  set event [add_net eco1_${name}_event]
  if {$event_b eq ""} {
    add_cell eco1_${name}_event NOR2x1_ASAP7_75t_R $target [dict create A $read_n B $event_a Y $event]
  } else {
    add_cell eco1_${name}_event NOR3x1_ASAP7_75t_R $target [dict create A $read_n B $event_a C $event_b Y $event]
  }
  add_cell eco1_${name}_next AO21x1_ASAP7_75t_R $target [dict create A1 $read_n A2 $old B $event Y $new]
}

proc clear_bit {flop name read_n} {
  lassign [redirect_d $flop eco1_${name}_next] old new
  add_cell eco1_${name}_next AND2x2_ASAP7_75t_R [$flop getLocation] [dict create A $read_n B $old Y $new]
}

for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $corrected $bit]
  if {$bit < 6} {
    load_bit $flop corrected_$bit $read_corrected_n $count_out_n [pin_net [lindex $count $bit] QN]
  } else {
    clear_bit $flop corrected_$bit $read_corrected_n
  }
}

for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $failures $bit]
  if {$bit == 0} {
    load_bit $flop failures_$bit $read_failures_n $count_out_n $count_fail_n
  } else {
    clear_bit $flop failures_$bit $read_failures_n
  }
}

for {set bit 0} {$bit < 12} {incr bit} {
  load_bit [lindex $interval $bit] interval_$bit $read_interval_n [pin_net [lindex $merged $bit] QN] ""
}

puts "eco1: [llength $new_cells] cells and [llength $new_nets] nets added"

# ============================================================================
# Placement
# ============================================================================
# Fill and decap cells within a few microns of each new cell give way. Every
# other cell is locked, so the legalizer moves only the new cells, onto the
# freed sites nearest their targets. Fill goes back into the gaps afterwards.

set window_x 2000
set window_y 300
set cleared 0
set targets {}
foreach cell $new_cells {
  dict set targets [$cell getName] [$cell getLocation]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach cell $new_cells {
    lassign [$cell getLocation] cell_x cell_y
    if {abs($x - $cell_x) <= $window_x && abs($y - $cell_y) <= $window_y} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "eco1: $cleared fill and decap cells removed around the new cells"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set farthest 0
foreach cell $new_cells {
  set gap [distance [$cell getLocation] [dict get $targets [$cell getName]]]
  if {$gap > $farthest} {
    set farthest $gap
  }
}
puts "eco1: new cells placed at most [format %.2f [expr {$farthest / 1000.0}]] um from their targets"
check_placement -verbose

# ============================================================================
# Hand-over to the route
# ============================================================================
# The touched nets are the old next-state nets, whose load moved, the sources
# with new loads and the new nets. Their old wires go, and the route passes
# of stage.sh route them with every other net held as it is.

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set channel [open $::env(RESULTS_DIR)/6_0_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco1: [dict size $touched] nets to route, [llength [$block getInsts]] instances ([expr {[llength [$block getInsts]] - $start_cells}] more)"

orfs_write_db $::env(RESULTS_DIR)/6_0_placed.odb
write_def $::env(RESULTS_DIR)/6_0_placed.def
