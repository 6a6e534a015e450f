# ----------------------------------------------------------------------------
# pdn_mesh.tcl  Horizontal M8 straps joining the M9 straps
# ----------------------------------------------------------------------------

# pdngen builds no stacked via from the rails to M9 through a grid layer, so
# the M8 straps are drawn here, after the grid. Each strap lies centred on a
# rail of its own net and is narrow enough to clear the stacks on the rails of
# the other net, 0.27 um either side. The SRAM pins follow no rail, so the
# straps stop short of the macros, whose stacks keep every pin on M9.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set m8          [$tech findLayer M8]
set cut         [$tech findVia VIA89]
set width       [expr {round(0.4 * $dbu)}]
set pitch       [expr {round(2.7 * $dbu)}]
set cut_pitch   [expr {round(0.114 * $dbu)}]
set cut_spacing [expr {round(0.057 * $dbu)}]
set cut_half    [expr {round(0.02 * $dbu)}]

# Lowest rail centre of a net on M2
proc first_rail {net} {
  set lowest ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$lowest eq "" || $centre < $lowest} {
          set lowest $centre
        }
      }
    }
  }
  return $lowest
}

# Rectangles of a special box on one layer, in block coordinates
proc shapes_on {box layer_name} {
  if {![$box isVia]} {
    if {[[$box getTechLayer] getName] ne $layer_name} {
      return {}
    }
    return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
  lassign [$box getViaXY] x y
  set found {}
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer_name} {
      lappend found [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $found
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------
# One strap of each net every 2.7 um, VSS 1.35 um above VDD, which is five
# rails and so a VSS rail. Strap k is centred at first + k * pitch / 2, VDD
# for even k.
set first  [first_rail $vdd]
set count  [expr {([$core yMax] - $width / 2 - $first) / ($pitch / 2) + 1}]

proc strap_net {k} {
  return [expr {$k % 2 ? $::mesh_vss : $::mesh_vdd}]
}
set ::mesh_vdd $vdd
set ::mesh_vss $vss

# ----------------------------------------------------------------------------
# Macro gaps
# ----------------------------------------------------------------------------
set clearance [expr {round(1.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                              [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]

# Spans of a strap between the macros that its band crosses
proc strap_spans {bottom top} {
  upvar core core macro_boxes macro_boxes dbu dbu
  set spans {}
  set start [$core xMin]
  foreach box $macro_boxes {
    lassign $box left macro_bottom right macro_top
    if {$macro_bottom >= $top || $macro_top <= $bottom || $right <= $start} {
      continue
    }
    if {$left - $start >= $dbu} {
      lappend spans [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {[$core xMax] - $start >= $dbu} {
    lappend spans [list $start [$core xMax]]
  }
  return $spans
}

# ----------------------------------------------------------------------------
# Straps and cuts to M9
# ----------------------------------------------------------------------------
# Two rows of single cuts at 0.114 um pitch at each crossing with an M9 strap
# of the same net. The rows sit off the strap centre, which keeps them clear of
# the rail stack's own cut there. Existing cuts are kept in 1 um buckets.
set bucket     $dbu
set m9_straps  [dict create $vdd {} $vss {}]
set top_cuts   [dict create]
foreach net [list $vdd $vss] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box isVia]} {
        foreach rect [shapes_on $box V8] {
          lassign $rect left bottom right top
          for {set bx [expr {$left / $bucket}]} {$bx <= $right / $bucket} {incr bx} {
            for {set by [expr {$bottom / $bucket}]} {$by <= $top / $bucket} {incr by} {
              dict lappend top_cuts $bx,$by $rect
            }
          }
        }
      }
    }
  }
}

proc cut_is_clear {x y} {
  upvar top_cuts top_cuts bucket bucket cut_half cut_half cut_spacing cut_spacing
  set reach [expr {$cut_half + $cut_spacing}]
  for {set bx [expr {($x - $reach) / $bucket}]} {$bx <= ($x + $reach) / $bucket} {incr bx} {
    for {set by [expr {($y - $reach) / $bucket}]} {$by <= ($y + $reach) / $bucket} {incr by} {
      if {![dict exists $top_cuts $bx,$by]} {
        continue
      }
      foreach existing [dict get $top_cuts $bx,$by] {
        lassign $existing left bottom right top
        if {$x + $reach > $left && $x - $reach < $right && $y + $reach > $bottom && $y - $reach < $top} {
          return 0
        }
      }
    }
  }
  return 1
}

set cuts 0
for {set k 0} {$k < $count} {incr k} {
  set net    [strap_net $k]
  set centre [expr {$first + $k * $pitch / 2}]
  set swire  [lindex [$net getSWires] 0]
  set bottom [expr {$centre - $width / 2}]
  set top    [expr {$centre + $width / 2}]
  set spans  [strap_spans $bottom $top]
  foreach span $spans {
    odb::dbSBox_create $swire $m8 [lindex $span 0] $bottom [lindex $span 1] $top STRIPE
  }

  foreach m9 [dict get $m9_straps $net] {
    lassign $m9 left m9_bottom right m9_top
    if {$m9_bottom > $centre - $cut_pitch - $cut_half || $m9_top < $centre + $cut_pitch + $cut_half} {
      continue
    }
    set covered 0
    foreach span $spans {
      if {[lindex $span 0] <= $left && [lindex $span 1] >= $right} {
        set covered 1
      }
    }
    if {!$covered} {
      continue
    }
    for {set x [expr {$left + $cut_pitch / 2}]} {$x + $cut_pitch / 2 <= $right} {incr x $cut_pitch} {
      foreach y [list [expr {$centre - $cut_pitch}] [expr {$centre + $cut_pitch}]] {
        if {[cut_is_clear $x $y]} {
          odb::dbSBox_create $swire $cut $x $y STRIPE
          incr cuts
        }
      }
    }
  }
}

puts "M8 mesh: $count straps, $cuts cuts to M9"

# Minimum-width pads in the stacks' M5-M6 cuts
source $::env(FLOW_SCRIPTS)/pdn_vias.tcl
