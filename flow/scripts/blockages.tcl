# ----------------------------------------------------------------------------
# blockages.tcl  Keep-out and pin channel blockages
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_right  [expr {double([$die xMax]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
# The chip's process and voltage monitor sits on the north-east corner. The
# 25 um square is taken from the core corner and runs out to the die edge, so
# it holds in die and core coordinates alike.
set keepout [list [expr {$core_right - 25}] [expr {$core_top - 25}] $die_right $die_top]

create_blockage -region $keepout
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $keepout -layer $layer
}

# The tap step cuts rows around macros only, so the rows under the keep-out
# are shortened here, which keeps taps, end caps and rails out of it.
set keepout_left   [expr {round([lindex $keepout 0] * $dbu)}]
set keepout_bottom [expr {round([lindex $keepout 1] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set site  [$row getSite]
  set sites [expr {($keepout_left - $origin_x) / [$site getWidth]}]
  set name  [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------
# The placer would fill the channels in front of the codeword buffer pins with
# logic, which leaves no room for hold buffers and overflows the routing at
# the channel mouths. Soft blockages keep global placement out, while later
# buffers may still go there.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend buffers $inst
  }
}
set buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $buffers]

set previous ""
foreach buffer $buffers {
  set box [$buffer getBBox]
  if {$previous ne "" && [$previous getOrient] eq "MY" && [$buffer getOrient] eq "R0"} {
    set channel_box [$previous getBBox]
    set blockage [odb::dbBlockage_create $block [$channel_box xMax] [$box yMin] [$box xMin] [$box yMax]]
    $blockage setSoft
  }
  set previous $buffer
}
