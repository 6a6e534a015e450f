# ----------------------------------------------------------------------------
# macro_place.tcl  SRAM placement along the data flow
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]

# Instances of one macro, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The lower-left corner goes up to the next site in x, and down to a multiple
# of 0.048 um in y, which puts the macro's M4 pins on the M4 tracks. The macro
# is locked where it lands.
proc place_sram {name x y orientation} {
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  return $x
}

# Regions along the data flow, as fractions of the core width
set reencoder_start   0.1875
set interp_start      0.375
set interp_end        0.71875

# ----------------------------------------------------------------------------
# Codeword buffer row
# ----------------------------------------------------------------------------
# Five buffers flush with the north edge from the west corner. Pairs face each
# other (MY, R0) across a shared pin channel and stand back to back with the
# next pair. The fifth faces east into the logic beyond the row.
set channel 12.0
lassign [macro_size fakeram_256x64] buffer_width buffer_height
set row_y [expr {$core_top - $buffer_height}]

set x $core_left
foreach name [macros_of fakeram_256x64] orientation {MY R0 MY R0 MY} {
  set x [expr {[place_sram $name $x $row_y $orientation] + $buffer_width}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $channel}]
  }
}

# ----------------------------------------------------------------------------
# Re-encoded values
# ----------------------------------------------------------------------------
# Centred in the re-encoder region on the south edge, pins facing east to the
# interpolators that read it.
lassign [macro_size fakeram7_128x64] reencoded_width reencoded_height
set centre [expr {$core_left + $core_width * ($reencoder_start + $interp_start) / 2}]
set reencoded_left [place_sram [macros_of fakeram7_128x64] [expr {$centre - $reencoded_width / 2}] $core_bottom MY]

# ----------------------------------------------------------------------------
# Evaluation values
# ----------------------------------------------------------------------------
# One at each end of the interpolation region on the south edge, beside its
# update unit, both with pins facing the middle of the region. The first keeps
# 10 um from the re-encoded values, because a narrower strip of rows between
# two macros would cross no M9 strap of one net and be left without supply.
lassign [macro_size fakeram7_64x28] evaluation_width evaluation_height
lassign [macros_of fakeram7_64x28] first second
set first_left [expr {max($core_left + $core_width * $interp_start, $reencoded_left + $reencoded_width + 10)}]
place_sram $first  $first_left $core_bottom MY
place_sram $second [expr {$core_left + $core_width * $interp_end - $evaluation_width}] $core_bottom R0
