# ----------------------------------------------------------------------------
# floorplan_size.tcl  Die and core size from the netlist
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------
# Every DFFHQN is counted at the area of its SDFH twin, because the scan swap
# follows straight after the floorplan is made.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
# A core of 1.35 k by 1.08 k um is exactly 1.25:1 and lies on the 0.054 by
# 0.27 um site grid for any whole k. The margins use the same step.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set step_x      1.35
set step_y      1.08

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set steps       [expr {round(sqrt($core_target / $aspect) / $step_y)}]
set core_width  [expr {$steps * $step_x}]
set core_height [expr {$steps * $step_y}]
set margin_x    [expr {2 * $step_x}]
set margin_y    [expr {2 * $step_y}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set record [open $::env(REPORTS_DIR)/2_floorplan_size.txt w]
puts $record [format "cell_area_um2          %.1f" $cell_area]
puts $record [format "macro_area_um2         %.1f" $macro_area]
puts $record [format "target_utilization     %.4f" $utilization]
puts $record [format "start_utilization      %.4f" $start_utilization]
puts $record [format "core_um                %.3f %.3f" $core_width $core_height]
puts $record [format "die_um                 %.3f %.3f" $die_width $die_height]
puts $record [format "margin_um              %.3f %.3f" $margin_x $margin_y]
puts $record "DIE_AREA               $::env(DIE_AREA)"
puts $record "CORE_AREA              $::env(CORE_AREA)"
close $record

puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %.2f%% from %.1f um2 of cells and %.1f um2 of macros" \
        $core_width $core_height $die_width $die_height [expr {100 * $start_utilization}] $cell_area $macro_area]
