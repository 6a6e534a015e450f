# ----------------------------------------------------------------------------
# pdn_vias.tcl  Minimum-width pads on M5 and M6 in the supply stacks
# ----------------------------------------------------------------------------
# pdngen builds each M5-M6 cut of a stack as a generated via whose pads are
# 0.046 x 0.054 um on both layers, and pads the M6 landing to 0.054 x 0.054 um
# for minimum area. Both widths lie outside the layers' width tables and count
# as wide metal, whose spacing of 0.072 um closes four or five M5 tracks and
# three or four M6 tracks round every stack, one stack every 0.54 um under
# each strap. The first detailed routes ended their first pass with 798 and
# 1,283 M6 spacing violations and left M6 and M7 almost unused.
#
# Each such via becomes the technology's VIA56 (M5 0.024 x 0.054, M6
# 0.046 x 0.032), and the minimum area is met by patches of minimum width laid
# in each layer's routing direction: 0.024 x 0.084 um on M5 (vertical) and
# 0.070 x 0.032 um on M6 (horizontal).

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set via56 [$tech findVia VIA56]
set m5    [$tech findLayer M5]
set m6    [$tech findLayer M6]
set dbu   [$block getDbUnitsPerMicron]
proc nm {value} { return [expr {round($value * $::pdn_vias_dbu / 1000.0)}] }
set ::pdn_vias_dbu $dbu
if {$via56 eq "NULL" || $m5 eq "NULL" || $m6 eq "NULL"} {
  error "pdn_vias: VIA56, M5 or M6 not found in the technology"
}

set swapped 0
set patched 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set vias {}
    set pads {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$block_via ne "NULL" && [string match "via5_6_*" [$block_via getName]]} {
          lappend vias $box
        }
      } elseif {[$box getTechLayer] eq $m6 && [$box getDX] < [nm 60] && [$box getDY] > [nm 32]} {
        lappend pads $box
      }
    }
    foreach box $vias {
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $via56 $x $y $type
      odb::dbSBox_create $swire $m5 [expr {$x - [nm 12]}] [expr {$y - [nm 42]}] \
                                    [expr {$x + [nm 12]}] [expr {$y + [nm 42]}] $type
      incr swapped
    }
    foreach box $pads {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m6 [expr {$x - [nm 35]}] [expr {$y - [nm 16]}] \
                                    [expr {$x + [nm 35]}] [expr {$y + [nm 16]}] $type
      incr patched
    }
  }
}
puts "pdn_vias: $swapped M5-M6 cuts on VIA56 with M5 patches, $patched M6 pads narrowed"
if {$swapped == 0 || $patched != $swapped} {
  error "pdn_vias: expected one M6 pad per M5-M6 cut, found $swapped cuts and $patched pads"
}
