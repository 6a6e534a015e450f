# ----------------------------------------------------------------------------
# repair.tcl  Extracted timing and repair of the ECO database
# ----------------------------------------------------------------------------
# Writes 6_1_fill.odb when timing is met, directly or after threshold swaps.
# A repair with buffers writes 6_0_placed.odb and .def instead, for one more
# route of the nets it touched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_start.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]

# One of two sessions at 12 threads stopped with a segmentation fault in the
# timer's arrival update, so the timing here runs on one thread.
set_thread_count 1

# ============================================================================
# Extracted timing
# ============================================================================
# Extraction drops the router's patches from the database that it works on,
# so it runs in a session of its own on the written database.

set routed_spef $::env(RESULTS_DIR)/6_0_routed.spef
exec [info nameofexecutable] -no_init -no_splash -exit $::env(ECO_DIR)/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
}

proc report_slack {when} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  puts "eco: $when, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  report_tns
  return [list $setup $hold]
}
lassign [report_slack "after route"] setup_slack hold_slack

# A metal-only change keeps every cell as it is, so a miss here stops the
# stage: its fix is a spare buffer or gate in the change script.
if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)} {
  if {$setup_slack < 0 || $hold_slack < 0} {
    puts "eco: metal-only change misses timing, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
    exit 1
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ============================================================================
# Repair
# ============================================================================
# Threshold swaps first, since a twin of the same footprint keeps every wire.
# The rounds follow the block's own ECO stage, with a full delay update after
# each round because incremental timing drifted there.

set swapped {}
if {$hold_slack < 0} {
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1]
    set candidates {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst    [sta::sta_to_db_inst [$pin instance]]
        set master  [[$inst getMaster] getName]
        set regular [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R}]
        if {$regular eq $master || [dict exists $swapped [$inst getName]] || [dict exists $candidates [$inst getName]]
            || [$inst isDoNotTouch]} {
          continue
        }
        if {[get_property $pin slack_max] < $::env(ECO_SWAP_SETUP_RESERVE)} {
          continue
        }
        dict set candidates [$inst getName] [list $inst $master $regular]
        break
      }
    }
    if {[dict size $candidates] == 0} {
      break
    }
    dict for {name swap} $candidates {
      lassign $swap inst master regular
      $inst swapMaster [$db findMaster $regular]
      dict set swapped $name "$master -> $regular"
      puts "eco: swap $name $master -> $regular"
    }
    sta::delays_invalid
  }
  lassign [report_slack "after [dict size $swapped] threshold swaps"] setup_slack hold_slack
}

# Buffers and sizing. Their nets go back through the route of touched nets,
# so this session writes the placed repair and the list of its nets.
if {$setup_slack < 0 || $hold_slack < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set repaired {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        dict set repaired [$net getName] $net
      }
    }
  }
  foreach net [dict values $repaired] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement -prefix ECO_REPAIR_FILL_ $::env(FILL_CELLS)
  global_connect

  set channel [open $::env(RESULTS_DIR)/6_0_touched.txt w]
  puts $channel [join [lsort [dict keys $repaired]] \n]
  close $channel
  puts "eco: repair changed [llength $changed] cells, [dict size $repaired] nets to route again"
  orfs_write_db $::env(RESULTS_DIR)/6_0_placed.odb
  write_def $::env(RESULTS_DIR)/6_0_placed.def
  exit
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
