# ----------------------------------------------------------------------------
# views.tcl  Timing model and abstract for one corner
# ----------------------------------------------------------------------------
# Run once for each corner, with CORNERS naming that corner alone: with both
# loaded, the fast view takes the slow corner's clock-to-output. The model is
# written without the input driving cells, which write_timing_model would
# otherwise count into every arc from an input.

source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner at a time, not '$corner'"
}

set source [open $::env(RESULTS_DIR)/6_final.sdc]
set target [open $::env(RESULTS_DIR)/6_final_views_$corner.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell*" [string trimleft $line]]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped == 0} {
  error "views: 6_final.sdc has no set_driving_cell, so it is not the constraints this script expects"
}

load_design 6_final.odb 6_final_views_$corner.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# write_timing_model leaves the 5% derates out of setup and hold, but counts
# them into clock-to-output once timing has been updated in the session. The
# derates are removed first, so that every figure of the model is nominal at
# its corner and on-chip variation is the integrator's to apply.
#
# One pair of models serves both speed grades, although 6_final.sdc holds the
# implementation grade's period and budgets. On release 1.5's final database,
# models written from the flow's form of func.sdc at grade 1066 and at grade
# 1200 had the same 82 setup, 82 hold and 69 clock-to-output arcs, and 611 of
# their 612 tables were equal in every value at both corners. The one
# difference was the latest falling clk_core arrival (max_clock_tree_path
# cell_fall), by 0.13 fs at SS and 0.06 fs at FF, within the single-precision
# rounding of an arrival that counts from the falling edge at half the period.
unset_timing_derate
set model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $model

# write_timing_model takes the parasitics off the port nets, so clock-to-output
# leaves out the wire to each output pin and that wire's load on the last
# driver (28 ps on out_data[0] at SS in a trial on the clock-tree database).
# Each output's delay tables are shifted so that, at the SDC's port load, they
# give the arrival at the pin with the SPEF read back. The transition tables
# stay as written.
set loads {}
set channel [open $::env(RESULTS_DIR)/6_final_views_$corner.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]} $line -> load port]} {
    dict set loads $port $load
  }
}
close $channel

read_spef $::env(RESULTS_DIR)/6_final.spef
set arrivals {}
foreach port [get_ports -filter "direction == output"] {
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_to $port -path_delay max]
    if {[llength $path] == 1} {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict set arrivals [get_full_name $port] $edge $arrival
    }
  }
}

# Table value at a load, linear between the two nearest indices
proc at_load {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set low 0} {$low < $last} {incr low} {
    if {$load <= [lindex $index [expr {$low + 1}]]} {
      break
    }
  }
  lassign [lrange $index $low [expr {$low + 1}]] index_low index_high
  lassign [lrange $values $low [expr {$low + 1}]] value_low value_high
  return [expr {$value_low + ($load - $index_low) / ($index_high - $index_low) * ($value_high - $value_low)}]
}

# Supply pins and rail voltages
# write_timing_model lists the block's supply terminals as signal inputs, in
# the database's order. They are written as pg_pin groups instead, power
# first, named and typed as in the database and so as in the abstract, with
# the rail voltages of this corner's standard-cell libraries. The SRAM
# libraries carry no voltage map and are passed over.
set block    [ord::get_db_block]
set supplies {}
foreach bterm [$block getBTerms] {
  switch [$bterm getSigType] {
    POWER  { dict set supplies [$bterm getName] primary_power }
    GROUND { dict set supplies [$bterm getName] primary_ground }
  }
}
set power  [dict keys [dict filter $supplies value primary_power]]
set ground [dict keys [dict filter $supplies value primary_ground]]
if {[llength $power] != 1 || [llength $ground] != 1} {
  error "views: the block has power pins '$power' and ground pins '$ground', not one of each"
}
set rails [concat $power $ground]

set voltages {}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  set channel [open $library]
  if {[file extension $library] eq ".gz"} {
    zlib push gunzip $channel
  }
  while {[gets $channel line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
    if {[regexp {^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([0-9.eE+-]+)\s*\)} $line -> name value]} {
      if {[dict exists $voltages $name] && [dict get $voltages $name] != $value} {
        error "views: $name is [dict get $voltages $name] V in one library and $value V in [file tail $library]"
      }
      dict set voltages $name $value
    }
  }
  close $channel
}
foreach name $rails {
  if {![dict exists $voltages $name]} {
    error "views: no $corner library maps a voltage to the supply pin $name"
  }
}

# The writer's area is the sum of the cell areas accumulated in single
# precision, so it moves with the order of the instances in the database
# (1.07 um2 between release 1.3 and its ECO database read back from DEF). The
# model gives the die area instead, which is the abstract's SIZE.
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set area [format %.3f [expr {double([$die xMax] - [$die xMin]) * ([$die yMax] - [$die yMin]) / ($dbu * $dbu)}]]

set channel [open $model]
set lines   [split [read $channel] \n]
close $channel
set written {}
set pin     ""
set table   ""
set index   {}
set patched 0
set mapped  0
set sized   0
set grouped 0
set removed 0
set skipped 0
foreach line $lines {
  if {$skipped > 0} {
    incr skipped [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$skipped > 1} {
      error "views: supply pin $pin holds a group in the model: $line"
    }
    continue
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin] && [dict exists $supplies $pin]} {
    set skipped 1
    incr removed
    continue
  } elseif {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
    lappend written $line "$indent  related_power_pin : $power;" "$indent  related_ground_pin : $ground;"
    set table ""
    continue
  } elseif {[regexp {^(\s*)voltage_unit\s*:} $line -> indent]} {
    lappend written $line
    foreach name $rails {
      lappend written "${indent}voltage_map ($name, [dict get $voltages $name]);"
      incr mapped
    }
    continue
  } elseif {[regexp {^(\s*)area\s*:} $line -> indent]} {
    lappend written "${indent}area : $area;"
    foreach name $rails {
      lappend written "${indent}pg_pin(\"$name\") \{" \
                      "$indent  voltage_name : $name;" \
                      "$indent  pg_type : [dict get $supplies $name];" \
                      "$indent\}"
      incr grouped
    }
    incr sized
    continue
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table $edge
  } elseif {[regexp {^\s*(timing\(\)|(rise|fall)_transition\()} $line]} {
    set table ""
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
    set index [lmap value [split $numbers ,] {string trim $value}]
  } elseif {$table ne "" && [dict exists $arrivals $pin $table] && [dict exists $loads $pin]
            && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set values [lmap value [split $numbers ,] {string trim $value}]
    set wire   [expr {[dict get $arrivals $pin $table] - [at_load $index $values [dict get $loads $pin]]}]
    set values [lmap value $values {format %.5f [expr {$value + $wire}]}]
    set line   "$head[join $values ,]$tail"
    set table  ""
    incr patched
  }
  lappend written $line
}
set channel [open $model w]
puts $channel "/* Written by flow/scripts/views.tcl from 6_final.odb and 6_final.spef, $corner corner, without input driving cells */"
puts -nonewline $channel [join $written \n]
close $channel
if {$patched != 2 * [dict size $arrivals]} {
  error "views: $patched output delay tables shifted, expected [expr {2 * [dict size $arrivals]}]"
}
puts "views: port wire added to $patched delay tables of [dict size $arrivals] outputs"
if {$removed != 2 || $grouped != 2 || $mapped != 2 || $sized != 1} {
  error "views: $removed supply pins taken out, $grouped pg_pin groups and $mapped voltage maps written\
    for $rails, $sized areas"
}
puts "views: supply pins [join $rails {, }] as pg_pin at\
  [join [lmap name $rails {format "%s V" [dict get $voltages $name]}] { and }], area $area um2"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The abstract does not depend on the corner, so only the slow session
# writes it.
if {$corner ne "slow"} {
  exit 0
}
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# The bloated obstructions cover the whole die on every layer in use, the
# monitor keep-out too. The keep-out's own obstructions in the database (M1
# to M4) are cut out of the abstract's obstructions on those layers and the
# cuts below them, so that the chip can place and route there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set kept  {}
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set level [[$box getTechLayer] getRoutingLevel]
  if {$level >= 1 && $level <= 4} {
    lappend kept [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set kept [lsort -unique $kept]
if {[llength $kept] == 0} {
  error "views: the database holds no M1 to M4 obstruction for the keep-out"
}

# Pieces of a rectangle outside a box
proc outside {rect box} {
  lassign $rect left bottom right top
  lassign $box box_left box_bottom box_right box_top
  if {$box_left >= $right || $box_right <= $left || $box_bottom >= $top || $box_top <= $bottom} {
    return [list $rect]
  }
  set pieces {}
  if {$box_left > $left} {
    lappend pieces [list $left $bottom $box_left $top]
  }
  if {$box_right < $right} {
    lappend pieces [list $box_right $bottom $right $top]
  }
  set middle_left  [expr {max($left, $box_left)}]
  set middle_right [expr {min($right, $box_right)}]
  if {$box_bottom > $bottom} {
    lappend pieces [list $middle_left $bottom $middle_right $box_bottom]
  }
  if {$box_top < $top} {
    lappend pieces [list $middle_left $box_top $middle_right $top]
  }
  return $pieces
}

set tech     [[ord::get_db] getTech]
set channel  [open $lef]
set lines    [split [read $channel] \n]
close $channel
set written  {}
set section  ""
set cut      0
set cut_rect 0
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    OBS {
      set section obs
    }
    END {
      if {$section eq "obs" && [llength $words] == 1} {
        set section ""
        set cut     0
      }
    }
    LAYER {
      set layer [$tech findLayer [lindex $words 1]]
      set level [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
      set cut   [expr {$section eq "obs" && $level <= 4}]
    }
    RECT {
      if {$cut} {
        set pieces [list [lrange $words 1 4]]
        foreach box $kept {
          set remaining {}
          foreach piece $pieces {
            lappend remaining {*}[outside $piece $box]
          }
          set pieces $remaining
        }
        regexp {^(\s*)} $line -> indent
        foreach piece $pieces {
          lappend written [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
        }
        incr cut_rect
        continue
      }
    }
  }
  lappend written $line
}
set channel [open $lef w]
puts $channel "# Written by flow/scripts/views.tcl from 6_final.odb, with the monitor keep-out open on M1 to M4"
puts -nonewline $channel [join $written \n]
close $channel
puts "views: keep-out of [llength $kept] obstruction boxes cut from $cut_rect abstract rectangles"
