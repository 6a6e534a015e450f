# ----------------------------------------------------------------------------
# pins.tcl  Pin placement by edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width   [expr {double([$die xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]

proc ports_matching {ports args} {
  set found {}
  foreach pattern $args {
    foreach port $ports {
      if {[string match $pattern $port] && $port ni $found} {
        lappend found $port
      }
    }
  }
  return $found
}

# Nearest track of a layer in the direction across it
proc on_track {layer_name position} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($position * $dbu)}]
  set best   [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# Pins in a row along one edge, from a start point at a fixed step
proc place_row {names layer edge start step} {
  set block      [ord::get_db_block]
  set die_width  [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set index      0
  foreach name $names {
    set along [on_track $layer [expr {$start + $index * $step}]]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $along] \
                -pin_size {0.2 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $die_width $along] \
                -pin_size {0.2 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $along 0] \
                -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    incr index
  }
}

# ----------------------------------------------------------------------------
# West and east: symbol input and corrected output
# ----------------------------------------------------------------------------
# Both buses are centred on the logic band below the codeword buffer row,
# which keeps the east pins well below the keep-out.
set row_height   [expr {double([[[ord::get_db] findMaster fakeram_256x64] getHeight]) / $dbu}]
set band_centre  [expr {($core_bottom + $core_top - $row_height) / 2}]
set side_step    0.192

set inputs  [ports_matching $ports in_valid in_data*]
set outputs [ports_matching $ports out_valid out_fail out_count* out_data*]

place_row $inputs  M4 west [expr {$band_centre - $side_step * [llength $inputs] / 2}]  $side_step
place_row $outputs M4 east [expr {$band_centre - $side_step * [llength $outputs] / 2}] $side_step

# ----------------------------------------------------------------------------
# South: clocks, resets, scan and register port
# ----------------------------------------------------------------------------
# The core clock sits at the centre of the edge, under the root of its tree.
# The register port and its clock go west of it, scan and core reset east.
set south_centre [expr {$die_width / 2}]
set south_step   0.096
set south_gap    0.96

place_row clk_core M5 south $south_centre 0

set south_west [ports_matching $ports clk_reg rst_reg_n reg_req reg_write reg_addr* reg_wdata*]
set south_east [ports_matching $ports rst_core_n scan_en reg_ack reg_rdata* scan_in* scan_out*]

place_row $south_west M5 south [expr {$south_centre - $south_gap}] [expr {-$south_step}]
place_row $south_east M5 south [expr {$south_centre + $south_gap}] $south_step

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set placed [concat $inputs $outputs clk_core $south_west $south_east]
foreach port $ports {
  if {$port ni $placed} {
    error "pins: port $port has no edge"
  }
}
puts "Pins: [llength $inputs] west, [llength $outputs] east, [expr {1 + [llength $south_west] + [llength $south_east]}] south"
