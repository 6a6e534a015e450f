# ----------------------------------------------------------------------------
# spare_cells.tcl  Own check of the spare-cell clusters on a placed database
# ----------------------------------------------------------------------------
# Usage: DATABASE=x.odb SPARE_REPORT=spare_cells.rpt [SCAN_CHAINS=scan_chains.rpt]
#        [SPARE_USED=names.txt] openroad -no_init -no_splash -exit checks/spare_cells.tcl
#
# Against the specification (doc/specification.rst, section "Spare cells"):
# - every cluster holds the content of the specification's table, kind by
#   kind, in the specified flavour;
# - every spare cell is where the floorplan put it (the placement report of
#   spare_cells.tcl), of the same master and orientation, FIXED and
#   dont_touch, and no spare cell is missing or added;
# - every input but a flip-flop's clock, scan enable and scan input is driven
#   by a tie cell of its own cluster, which drives nothing else, and every
#   output but a flip-flop's scan output is open, except on the spare cells
#   that SPARE_USED lists as taken by a change;
# - every spare flip-flop is clocked from a leaf net of the clk_core tree,
#   sees scan_en through repeaters, takes its scan input from a scan
#   flip-flop or a scan-in buffer and drives only the next scan input or a
#   scan-out buffer, through the scan path's hold buffers at most, and is in
#   a chain of the chain report;
# - every placed standard cell (fill and taps aside) lies within the
#   specified distance of a cluster centre (Manhattan, cell centre to the
#   centre of the cluster's bounding box);
# - the spare cells are at most the specified share of the cell area.
# It prints its figures and ends with SPARE CELLS PASS or SPARE CELLS FAIL.

set here [file dirname [file normalize [info script]]]
set spec_file     [expr {[info exists ::env(SPEC)] ? $::env(SPEC) : "$here/../doc/specification.rst"}]
set max_distance  20.0
set max_share_pct 2.0

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "fail: $message"
}
proc finish {} {
  if {[llength $::failures] > 0} {
    puts "SPARE CELLS FAIL: [llength $::failures] problems, the first: [lindex $::failures 0]"
    exit 1
  }
  puts "SPARE CELLS PASS"
  exit 0
}

foreach name {DATABASE SPARE_REPORT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "SPARE CELLS FAIL: $name is not set or names no file"
    exit 1
  }
}
if {![file exists $spec_file]} {
  puts "SPARE CELLS FAIL: no specification at $spec_file"
  exit 1
}

# ----------------------------------------------------------------------------
# Specification: the cluster table after the comment ".. spare cluster content"
# ----------------------------------------------------------------------------
set expected [dict create]
set flavour  ""
set handle [open $spec_file]
set state 0
while {[gets $handle line] >= 0} {
  if {$state == 0 && [string trim $line] eq ".. spare cluster content"} {
    set state 1
    continue
  }
  if {$state >= 1 && [regexp {^=+(\s+=+)+\s*$} $line]} {
    incr state
    if {$state == 4} {
      break
    }
    continue
  }
  if {$state == 3 && [regexp {^([A-Z0-9]+x[0-9]+)_ASAP7_75t_([A-Z]+)\s+([0-9]+)\s} $line -> kind vt count]} {
    dict incr expected $kind $count
    if {$flavour ne "" && $flavour ne $vt} {
      fail "the specification's table mixes flavours $flavour and $vt"
    }
    set flavour $vt
  }
}
close $handle
if {[dict size $expected] == 0} {
  puts "SPARE CELLS FAIL: no cluster table found in $spec_file"
  exit 1
}
set per_cluster [tcl::mathfunc::round [expr [join [dict values $expected] +]]]
puts "specification: $per_cluster cells a cluster, flavour $flavour, [dict size $expected] kinds"

# ----------------------------------------------------------------------------
# Placement report of the floorplan
# ----------------------------------------------------------------------------
set placed [dict create]
set handle [open $::env(SPARE_REPORT)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    puts "SPARE CELLS FAIL: unread line in the placement report: $line"
    exit 1
  }
  lassign $line name master x y orient
  dict set placed $name [list $master $x $y $orient]
}
close $handle
if {[dict size $placed] == 0} {
  puts "SPARE CELLS FAIL: the placement report lists no spare cell"
  exit 1
}

set used [dict create]
if {[info exists ::env(SPARE_USED)]} {
  if {![file exists $::env(SPARE_USED)]} {
    puts "SPARE CELLS FAIL: no list of used spares at $::env(SPARE_USED)"
    exit 1
  }
  set handle [open $::env(SPARE_USED)]
  foreach name [split [read $handle] "\n"] {
    if {[string trim $name] ne "" && ![string match "#*" $name]} {
      dict set used [string trim $name] 1
    }
  }
  close $handle
}

set chained [dict create]
if {[info exists ::env(SCAN_CHAINS)]} {
  if {![file exists $::env(SCAN_CHAINS)]} {
    puts "SPARE CELLS FAIL: no chain report at $::env(SCAN_CHAINS)"
    exit 1
  }
  set handle [open $::env(SCAN_CHAINS)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\d+\s+\d+\s+(\S+)} $line -> name]} {
      dict set chained $name 1
    }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Port behind a net, through repeaters
# The repair's buffer tree on scan_en reached 21 levels in release 1.5, so the
# trace allows 64.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set clusters [dict create]
set spare_area 0.0
set cell_area  0.0
set others     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
      fail "[$inst getName] names no cluster"
      continue
    }
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + $area}]
    set cell_area  [expr {$cell_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
}

# Content, place and status
set kinds_total [dict create]
set used_kinds  [dict create]
set left_kinds  [dict create]
set seen [dict create]
set centres {}
dict for {cluster members} $clusters {
  set counts [dict create]
  set x1 ""; set y1 ""; set x2 ""; set y2 ""
  foreach inst $members {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    dict set seen $name 1
    if {![regexp {^([A-Z0-9]+x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> kind vt]} {
      fail "$name is a $master, not a kind of the table"
      continue
    }
    if {$vt ne $flavour} {
      fail "$name is of flavour $vt, not $flavour"
    }
    dict incr counts $kind
    dict incr kinds_total $master
    if {![dict exists $placed $name]} {
      fail "$name is not in the placement report"
    } else {
      lassign [dict get $placed $name] want_master want_x want_y want_orient
      lassign [$inst getLocation] x y
      if {$want_master ne $master} {
        fail "$name is a $master, placed as a $want_master"
      }
      if {abs($x - round($want_x * $dbu)) > 0 || abs($y - round($want_y * $dbu)) > 0} {
        fail [format "%s is at (%.3f, %.3f), placed at (%.3f, %.3f)" $name \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $want_x $want_y]
      }
      if {[$inst getOrient] ne $want_orient} {
        fail "$name is in orientation [$inst getOrient], placed in $want_orient"
      }
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "$name is [$inst getPlacementStatus], not FIRM (FIXED in DEF)"
    }
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }

    # Pins
    set is_flop [string match SDFH* $master]
    if {[dict exists $used $name]} {
      # A listed spare has left its ties and drives the design
      dict incr used_kinds $kind
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [regexp {^spare_c[0-9]+_tie[0-9]+$} [$net getName]])} {
          fail "$name is listed as used, but [[$iterm getMTerm] getName] is [expr {$net eq "NULL" ? "open" : "tied"}]"
        }
        if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
          fail "$name is listed as used, but drives nothing"
        }
      }
      continue
    }
    if {![string match TIE* $master]} {
      dict incr left_kinds $kind
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match TIE* $master]} {
          continue
        }
        if {$is_flop && $pin eq "QN"} {
          # Through the hold buffers of the scan path to the next scan input
          for {set hop 0} {$hop < 20} {incr hop} {
            set loads {}
            if {$net ne "NULL"} {
              foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                  lappend loads $load
                }
              }
            }
            if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
              fail "$name/QN reaches [llength $loads] pins on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not only the next scan input"
              break
            }
            set load [lindex $loads 0]
            set next [$load getInst]
            if {[string match scan_out_buffer* [$next getName]]
                || ([[$load getMTerm] getName] eq "SI" && [$next findITerm SE] ne "NULL")} {
              break
            }
            if {![is_repeater $next]} {
              fail "$name/QN reaches [$next getName]/[[$load getMTerm] getName], not a scan input"
              break
            }
            set net [[$next findITerm Y] getNet]
          }
          continue
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "$name/$pin is not open: it drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        fail "$name/$pin is unconnected"
        continue
      }
      if {$is_flop && $pin eq "CLK"} {
        # A leaf of the tree: a clock buffer, and through the tree the port
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [source_port $net] ne "clk_core"} {
          fail "$name/CLK is not on a leaf net of the clk_core tree ([$net getName])"
        } else {
          set leaf_nets([$net getName]) 1
          set shares 0
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
                && ![string match spare_* [[$load getInst] getName]]} {
              set shares 1
            }
          }
          if {!$shares} {
            set own_leaf([$net getName]) 1
          }
        }
        continue
      }
      if {$is_flop && $pin eq "SE"} {
        if {[source_port $net] ne "scan_en"} {
          fail "$name/SE does not see scan_en"
        }
        continue
      }
      if {$is_flop && $pin eq "SI"} {
        # Back through the hold buffers of the scan path
        set driver [driver_of $net]
        for {set hop 0} {$hop < 20 && $driver ne "NULL"} {incr hop} {
          set source [$driver getInst]
          if {[string match scan_in_buffer* [$source getName]] || ![is_repeater $source]} {
            break
          }
          set driver [driver_of [[$source findITerm A] getNet]]
        }
        if {$driver eq "NULL"} {
          fail "$name/SI is undriven"
        } elseif {!([[$driver getMTerm] getName] eq "QN" && [[$driver getInst] findITerm SE] ne "NULL")
                  && ![string match scan_in_buffer* [[$driver getInst] getName]]} {
          fail "$name/SI is driven by [[$driver getInst] getName], not by the chain"
        }
        if {[dict size $chained] > 0 && ![dict exists $chained $name]} {
          fail "$name is in no scan chain"
        }
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] \
          || ![string match ${cluster}_* [[$driver getInst] getName]]} {
        fail "$name/$pin is not tied within $cluster ([$net getName])"
        continue
      }
      foreach load [$net getITerms] {
        if {![string match ${cluster}_* [[$load getInst] getName]]} {
          fail "tie net [$net getName] of $cluster also reaches [[$load getInst] getName]"
        }
      }
    }
  }
  dict for {kind count} $expected {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != $count} {
      fail "$cluster holds $have $kind, the specification $count"
    }
  }
  dict for {kind count} $counts {
    if {![dict exists $expected $kind]} {
      fail "$cluster holds $count $kind, which the specification does not list"
    }
  }
  lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $cluster]
}
dict for {name value} $placed {
  if {![dict exists $seen $name]} {
    fail "$name of the placement report is not in the database"
  }
}
dict for {name value} $used {
  if {![dict exists $seen $name]} {
    fail "$name of the used list is no spare cell of the database"
  }
}
if {[llength $centres] == 0} {
  puts "SPARE CELLS FAIL: the database holds no spare cell"
  exit 1
}

# Distance of every placed standard cell to its nearest cluster centre
set worst 0
set worst_name ""
set beyond 0
foreach cell $others {
  lassign $cell x y name
  set nearest ""
  foreach centre $centres {
    set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
  if {$nearest > $max_distance * $dbu} {
    incr beyond
  }
}
if {$beyond > 0} {
  fail [format "%d placed cells lie more than %.1f um from every cluster centre, %s at %.2f um" \
    $beyond $max_distance $worst_name [expr {$worst / double($dbu)}]]
}
set share [expr {100.0 * $spare_area / $cell_area}]
if {$share > $max_share_pct} {
  fail [format "spare cells are %.2f%% of the cell area, above %.1f%%" $share $max_share_pct]
}

puts [format "clusters: %d, spare cells: %d, spare area %.2f um2 of %.2f um2 (%.2f%%)" \
  [dict size $clusters] [dict size $seen] $spare_area $cell_area $share]
puts [format "worst distance: %.2f um (%s), over %d placed cells" [expr {$worst / double($dbu)}] $worst_name [llength $others]]
puts [format "spare flip-flops on %d leaf nets of the tree, %d of them clocking no design register or gate" \
  [array size leaf_nets] [array size own_leaf]]
foreach master [lsort [dict keys $kinds_total]] {
  puts [format "count %-22s %5d" $master [dict get $kinds_total $master]]
}
foreach kind [lsort [dict keys $left_kinds]] {
  puts [format "left %-10s %5d, used %d" $kind [dict get $left_kinds $kind] \
    [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]]
}
finish
