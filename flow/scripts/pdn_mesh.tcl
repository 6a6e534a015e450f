# ----------------------------------------------------------------------------
# pdn_mesh.tcl  Horizontal M8 straps joining the M9 straps
# ----------------------------------------------------------------------------

# pdngen builds no stacked via from the rails to M9 through a grid layer, so
# the M8 straps are drawn here, after the grid. Each strap lies centred on a
# rail of its own net and is narrow enough to clear the stacks on the rails of
# the other net, 0.27 um either side. The SRAM pins follow no rail, so these
# straps stop short of the macros, and straps of their own, centred on the
# macros' supply pins, cross the macros.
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
# Two straps of each net every 2.7 um. Strap k is centred at
# first + k * pitch / 2, VDD for even k, so VSS lies 1.35 um (five rails) above
# VDD. Each strap from k = 1 on has a twin of its net 0.54 um below it, on the
# next rail of that net, with the other net's rail stacks between the two.
# The VSS bumps lie in the columns at 50, 100 and 150 um, so the current of the
# west 47 um reaches them along M8, and with a single strap per net the static
# drop at 1,200 MHz was 2.51% on VSS at the west codeword buffer (release 1.5).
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
# One strap on M8 over a span list, with its cuts to the M9 straps of its net
# that the spans cover
proc add_strap {net centre spans} {
  upvar m8 m8 width width m9_straps m9_straps cut_pitch cut_pitch cut_half cut_half cut cut cuts cuts
  set swire  [lindex [$net getSWires] 0]
  set bottom [expr {$centre - $width / 2}]
  set top    [expr {$centre + $width / 2}]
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
        if {[uplevel 1 [list cut_is_clear $x $y]]} {
          odb::dbSBox_create $swire $cut $x $y STRIPE
          incr cuts
        }
      }
    }
  }
}

set twin_offset [expr {round(0.54 * $dbu)}]
set mesh_straps 0
for {set k 0} {$k < $count} {incr k} {
  set centre  [expr {$first + $k * $pitch / 2}]
  set centres [list $centre]
  if {$k > 0} {
    lappend centres [expr {$centre - $twin_offset}]
  }
  foreach y $centres {
    add_strap [strap_net $k] $y [strap_spans [expr {$y - $width / 2}] [expr {$y + $width / 2}]]
    incr mesh_straps
  }
}
puts "M8 mesh: $mesh_straps straps between the macros"

# ----------------------------------------------------------------------------
# Straps over the macros
# ----------------------------------------------------------------------------
# Without M8 over a macro, its current can only leave along the M9 straps
# above it, and the static drop at the codeword-buffer SRAMs, which lie
# between the bump columns, was 5% on VDD (build of 6234ef8). Over each macro
# an M8 strap lies on every third supply pin counted from the bottom, so that
# the nets alternate 1.152 um apart for these pins, centred on the pin, whose
# stacks then land in the strap. A strap is left out where a pin of the other
# net, with its stack pads, lies within spacing of its edge, or where it would
# come within spacing of the strap below it.
#
# Macros that stand back to back are 0.02 um apart and have their pins at the
# same heights, so one strap crosses each such pair: straps of one net on one
# centre whose ends lie closer than the clearance to the mesh straps (1 um)
# are joined. Two strap ends within the M8 spacing are an error.
set m8_spacing [expr {round(0.08 * $dbu)}]
set pad_half   [expr {round(0.05 * $dbu)}]
set over_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "pdn_mesh: macro [$inst getName] has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  set pins {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [expr {$type eq "POWER" ? $vdd : $vss}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        set centre [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
        lappend pins [list $centre $net [expr {[$shape yMax] - [$shape yMin]}]]
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]
  if {[llength $pins] == 0} {
    error "pdn_mesh: macro [$inst getName] has no M4 supply pins"
  }
  set last ""
  for {set i 1} {$i < [llength $pins]} {incr i 3} {
    lassign [lindex $pins $i] centre net
    set clear 1
    foreach other $pins {
      lassign $other other_centre other_net other_height
      if {$other_net ne $net && abs($other_centre - $centre) < $width / 2 + $m8_spacing + max($pad_half, $other_height / 2)} {
        set clear 0
      }
    }
    if {$last ne "" && $centre - $last < $width + $m8_spacing} {
      set clear 0
    }
    if {$centre - $width / 2 < [$box yMin] || $centre + $width / 2 > [$box yMax]} {
      set clear 0
    }
    if {!$clear} {
      continue
    }
    lappend over_macros [list [$net getName] $centre [$box xMin] [$box xMax]]
    set last $centre
  }
}
if {[llength $over_macros] == 0} {
  error "pdn_mesh: no M8 strap fits over the macros"
}

# Join the straps of one net on one centre across narrow gaps
set joined {}
foreach strap [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $over_macros]]] {
  lassign $strap net_name centre left right
  if {[llength $joined] > 0} {
    lassign [lindex $joined end] last_net last_centre last_left last_right
    if {$net_name eq $last_net && $centre == $last_centre && $left - $last_right < $clearance} {
      lset joined end 3 [expr {max($right, $last_right)}]
      continue
    }
  }
  lappend joined $strap
}
foreach strap $joined {
  lassign $strap net_name centre left right
  foreach other $joined {
    lassign $other other_net other_centre other_left other_right
    if {$other eq $strap || abs($other_centre - $centre) >= $width + $m8_spacing} {
      continue
    }
    set gap [expr {max($other_left - $right, $left - $other_right)}]
    if {$gap < $m8_spacing} {
      error "pdn_mesh: M8 straps at y $centre and $other_centre over the macros lie [expr {double($gap) / $dbu}] um apart"
    }
  }
}
set macro_straps 0
foreach strap $joined {
  lassign $strap net_name centre left right
  add_strap [$block findNet $net_name] $centre [list [list $left $right]]
  incr macro_straps
}
puts "M8 mesh: $macro_straps straps over the macros ([llength $over_macros] before joining), $cuts cuts to M9"

# Minimum-width pads in the stacks' M5-M6 cuts
source $::env(FLOW_SCRIPTS)/pdn_vias.tcl
