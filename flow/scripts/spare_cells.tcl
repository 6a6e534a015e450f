# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare-cell clusters for metal-only changes
# ----------------------------------------------------------------------------
# Runs at the end of the floorplan, after the taps and the power grid and
# before global placement, so that the placer, the scan stitcher and the
# clock tree builder all see the spare cells as they see the design's own
# (doc/specification.rst, section "Spare cells"):
#
# 1. The free standard-cell area is read from the database: the rows (the
#    flow cuts them at the macros' halos and the keep-out), less the placed
#    taps and the hard placement blockages.
# 2. Cluster centres start on a checkerboard lattice of pitch $pitch, whose
#    worst point lies $pitch away (Manhattan) from the nearest centre. Each
#    centre moves to the nearest window where the whole cluster fits on free
#    sites; a centre with no window within $search of it is dropped.
# 3. Every third row is sampled every $step um. While a sample lies further than
#    $target from every centre, a cluster is added at the worst sample.
# 4. The cells are created FIXED with their inputs on tie cells of their own
#    cluster and their outputs left open. The flip-flops' clock pins join the
#    core clock net, so that the tree builder hangs them on a leaf, and their
#    scan enables join scan_en, so that scan_stitch.tcl puts them in chains;
#    until then each shifts from its own output.
#    Everything but the flip-flops is dont_touch here; the flip-flops become
#    dont_touch once the tree is built (post_cts.tcl), since the tree builder
#    cannot connect a dont_touch sink.
# The placements go to reports/spare_cells.rpt, which the own check compares
# with the final database.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set pitch  16.0
set target 18.0
set search 6.0
set step   1.0
set flavour L

# Cluster content, three rows: the specification's table
set cluster_rows {
  {SDFHx1 SDFHx1 XOR2x1 TIELOx1}
  {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 NOR3x1 XOR2x1 XOR2x1 TIELOx1}
  {AND2x2 AND4x1 OR2x2 AO21x1 AO21x1 BUFx4 BUFx4 XOR2x1 XNOR2x1 TIELOx1}
}

proc um {value} { return [expr {round($value * $::spare_dbu)}] }
set ::spare_dbu $dbu

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------
# Row segments by height: y -> {{xmin xmax orient site_width} ...}
set segments [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
if {[dict size $segments] == 0} {
  error "spare_cells: the block has no rows"
}
set levels [lsort -integer [dict keys $segments]]
set site_width [lindex [lindex [dict get $segments [lindex $levels 0]] 0] 3]

# Occupied intervals by height: placed instances and every blockage
proc occupy {y x1 x2} {
  dict lappend ::spare_occupied $y [list $x1 $x2]
}
set ::spare_occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $levels {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      occupy $y [$box xMin] [$box xMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  # The soft blockages keep global placement out of the pin channels between
  # the codeword buffers, but hold buffers are legalised there, so those
  # need spare cells within reach too.
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach y $levels {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      occupy $y [$box xMin] [$box xMax]
    }
  }
}

# Is [x1, x2) on height y inside one row segment and clear of every interval?
proc window_free {y x1 x2} {
  if {![dict exists $::spare_segments $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::spare_segments $y] {
    if {$x1 >= [lindex $segment 0] && $x2 <= [lindex $segment 1]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::spare_occupied $y]} {
    foreach interval [dict get $::spare_occupied $y] {
      if {$x1 < [lindex $interval 1] && $x2 > [lindex $interval 0]} {
        return 0
      }
    }
  }
  return 1
}
set ::spare_segments $segments

# ----------------------------------------------------------------------------
# Cluster windows
# ----------------------------------------------------------------------------
set masters [dict create]
set row_widths {}
foreach cells $cluster_rows {
  set width 0
  foreach kind $cells {
    set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spare_cells: no master ${kind}_ASAP7_75t_$flavour"
    }
    dict set masters $kind $master
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set window_width [tcl::mathfunc::max {*}$row_widths]
set row_count    [llength $cluster_rows]

# Lowest row level and left edge of a window whose centre is nearest to
# (cx, cy), or {} if none lies within the search distance
proc find_window {cx cy} {
  set width  $::spare_window_width
  set height [expr {$::spare_row_count * $::spare_row_height}]
  set limit  [um $::spare_search]
  set best {}
  set best_distance ""
  set levels $::spare_levels
  for {set i 0} {$i + $::spare_row_count <= [llength $levels]} {incr i} {
    set y0 [lindex $levels $i]
    # Rows must be consecutive
    if {[lindex $levels [expr {$i + $::spare_row_count - 1}]] != $y0 + ($::spare_row_count - 1) * $::spare_row_height} {
      continue
    }
    set dy [expr {abs($y0 + $height / 2 - $cy)}]
    if {$dy > $limit} {
      continue
    }
    set x_nominal [expr {$cx - $width / 2}]
    set x_nominal [expr {$x_nominal - $x_nominal % $::spare_site_width}]
    for {set k 0} {$k * $::spare_site_width <= $limit} {incr k} {
      foreach sign {1 -1} {
        set x1 [expr {$x_nominal + $sign * $k * $::spare_site_width}]
        set dx [expr {abs($x1 + $width / 2 - $cx)}]
        set distance [expr {$dx + $dy}]
        if {$distance > $limit || ($best_distance ne "" && $distance >= $best_distance)} {
          continue
        }
        set free 1
        for {set r 0} {$r < $::spare_row_count} {incr r} {
          set y [expr {$y0 + $r * $::spare_row_height}]
          if {![window_free $y $x1 [expr {$x1 + $width}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $y0 $x1]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}
set ::spare_window_width $window_width
set ::spare_row_count    $row_count
set ::spare_row_height   $row_height
set ::spare_levels       $levels
set ::spare_site_width   $site_width
set ::spare_search       $search

proc take_window {window} {
  lassign $window y0 x1
  for {set r 0} {$r < $::spare_row_count} {incr r} {
    occupy [expr {$y0 + $r * $::spare_row_height}] $x1 [expr {$x1 + $::spare_window_width}]
  }
  set centre [list [expr {$x1 + $::spare_window_width / 2}] [expr {$y0 + $::spare_row_count * $::spare_row_height / 2}]]
  lappend ::spare_clusters [list $y0 $x1 {*}$centre]
}
set ::spare_clusters {}

# Lattice: points (x0 + i p, y0 + j p) with i + j even
set core [$block getCoreArea]
set p    [um $pitch]
set lattice 0
for {set j 0} {[$core yMin] + $p / 2 + $j * $p < [$core yMax]} {incr j} {
  for {set i 0} {[$core xMin] + $p / 2 + $i * $p < [$core xMax]} {incr i} {
    if {($i + $j) % 2 != 0} {
      continue
    }
    incr lattice
    set window [find_window [expr {[$core xMin] + $p / 2 + $i * $p}] [expr {[$core yMin] + $p / 2 + $j * $p}]]
    if {$window ne ""} {
      take_window $window
    }
  }
}
set from_lattice [llength $::spare_clusters]

# Samples along every row, and the distance of the worst to its nearest centre
set samples {}
set level_index 0
foreach y $levels {
  if {[incr level_index] % 3 != 1 && $y != [lindex $levels end]} {
    continue
  }
  set yc [expr {$y + $row_height / 2}]
  foreach segment [dict get $segments $y] {
    lassign $segment x1 x2
    for {set x $x1} {$x < $x2} {incr x [um $step]} {
      lappend samples [list $x $yc]
    }
    lappend samples [list $x2 $yc]
  }
}

proc worst_sample {samples} {
  set worst_distance -1
  set worst {}
  foreach sample $samples {
    lassign $sample x y
    set nearest ""
    foreach cluster $::spare_clusters {
      set d [expr {abs($x - [lindex $cluster 2]) + abs($y - [lindex $cluster 3])}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst $sample
    }
  }
  return [list $worst_distance $worst]
}

set added 0
while 1 {
  lassign [worst_sample $samples] distance sample
  if {$distance <= [um $target]} {
    break
  }
  set window [find_window {*}$sample]
  if {$window eq ""} {
    error "spare_cells: no free window within $search um of ([expr {[lindex $sample 0] / double($dbu)}],\
      [expr {[lindex $sample 1] / double($dbu)}]), [expr {$distance / double($dbu)}] um from every cluster"
  }
  take_window $window
  incr added
  if {$added > 200} {
    error "spare_cells: coverage does not converge"
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set clock_net  [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "spare_cells: clk_core or scan_en has no net"
}

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report "# spare_cells.tcl: one line a spare cell, written at the floorplan"
puts $report [format "# %-22s %-22s %10s %10s %s" name master x_um y_um orient]

# Supplies by hand: global_connect leaves dont_touch cells alone
set supply_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supply_nets [$net getName] $net
  }
}
foreach name {VDD VSS} {
  if {![dict exists $supply_nets $name]} {
    error "spare_cells: no supply net $name"
  }
}

set index  0
set counts [dict create]
set area   0
foreach cluster [lsort -integer -index 3 [lsort -integer -index 2 $::spare_clusters]] {
  lassign $cluster y0 x1
  set prefix [format spare_c%02d $index]
  set kind_index [dict create]
  for {set r 0} {$r < $row_count} {incr r} {
    set y [expr {$y0 + $r * $row_height}]
    set orient ""
    foreach segment [dict get $segments $y] {
      if {$x1 >= [lindex $segment 0] && $x1 < [lindex $segment 1]} {
        set orient [lindex $segment 2]
      }
    }
    set cells [lindex $cluster_rows $r]
    set x [expr {$x1 + ($window_width - [lindex $row_widths $r]) / 2}]
    set x [expr {$x - ($x - $x1) % $site_width}]

    # The row's tie cell drives every input of the row but the flip-flops'
    # clock and scan enable
    set tie_net [odb::dbNet_create $block ${prefix}_tie$r]
    set instances {}
    foreach kind $cells {
      set master [dict get $masters $kind]
      set n [expr {[dict exists $kind_index $kind] ? [dict get $kind_index $kind] : 0}]
      dict set kind_index $kind [expr {$n + 1}]
      set name  ${prefix}_[string tolower [regsub {x[0-9]+$} $kind {}]]_$n
      set inst  [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts $report [format "  %-22s %-22s %10.3f %10.3f %s" $name [$master getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
      incr x [$master getWidth]
      dict incr counts [$master getName]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
      lappend instances $inst
    }
    foreach inst $instances {
      set master [$inst getMaster]
      foreach name {VDD VSS} {
        [$inst findITerm $name] connect [dict get $supply_nets $name]
      }
      if {[string match TIELO* [$master getName]]} {
        [$inst findITerm L] connect $tie_net
        $inst setDoNotTouch 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          SE      { $iterm connect $enable_net }
          SI      {
            # Until the chains are stitched, the flip-flop shifts from its
            # own output, as scan_swap.tcl does for the design's flip-flops
            set own_output [odb::dbNet_create $block [$inst getName]_qn]
            [$inst findITerm QN] connect $own_output
            $iterm connect $own_output
          }
          default { $iterm connect $tie_net }
        }
      }
      if {![string match SDFH* [$master getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
  }
  incr index
}

lassign [worst_sample $samples] distance sample
puts $report "# clusters $index: $from_lattice on the lattice of $lattice points kept, $added added"
puts $report [format "# worst row sample %.2f um from a cluster centre, at (%.2f, %.2f)" \
  [expr {$distance / double($dbu)}] [expr {[lindex $sample 0] / double($dbu)}] [expr {[lindex $sample 1] / double($dbu)}]]
dict for {master count} $counts {
  puts $report [format "# count %-22s %5d" $master $count]
}
puts $report [format "# area %.3f um2" $area]
close $report

puts [format "spare_cells: %d clusters (%d of %d lattice points, %d added), %d cells, %.1f um2, worst row sample %.2f um away" \
  $index $from_lattice $lattice $added [expr [join [dict values $counts] +]] $area \
  [expr {$distance / double($dbu)}]]
