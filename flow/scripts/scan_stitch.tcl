# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set core_chains    {0 1 2 3 4 5 6}
set register_chain 7
set core_clock     clk_core
set register_clock clk_reg

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    return 0
  }
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Port behind a net, through repeaters and, for clocks, through the CLK pin of
# clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [input_net $inst]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops whose D pins a net reaches through repeaters
proc data_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SI] ne "NULL"} {
      lappend found $inst
    } elseif {[is_repeater $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
      lappend found {*}[data_successors [[output_iterm $inst] getNet]]
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------
# Units are {x y members}. A region is walked in horizontal bands of
# alternating direction, with a band height that balances the runs along the
# bands against the steps between them.
proc band_order {units northward} {
  set count [llength $units]
  if {$count == 0} {
    return {}
  }
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band   [expr {max(1.0, sqrt(2.0 * $width * $height / $count))}]
  set bottom [lindex $ys 0]
  set top    [lindex $ys end]

  set keyed {}
  foreach unit $units {
    lassign $unit x y
    if {$northward} {
      set index [expr {int(($y - $bottom) / $band)}]
    } else {
      set index [expr {int(($top - $y) / $band)}]
    }
    set along [expr {$index % 2 == 0 ? $x : -$x}]
    lappend keyed [list $index $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Up the west half of a region and back down the east half, so that a chain
# starts and ends on the south side, where the scan pins are.
proc loop_order {units} {
  set units [lsort -integer -index 0 $units]
  set half  [expr {[llength $units] / 2}]
  set order [concat [band_order [lrange $units 0 [expr {$half - 1}]] 1] \
                    [band_order [lrange $units $half end] 0]]
  set members {}
  foreach unit $order {
    lappend members {*}[lindex $unit 2]
  }
  return $members
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    lappend flops $inst
  }
}

set domain_of_net [dict create]
set domain        [dict create]
foreach flop $flops {
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$flop getName] has no clock"
  }
  set key [$clock_net getName]
  if {![dict exists $domain_of_net $key]} {
    dict set domain_of_net $key [source_port $clock_net]
  }
  set port [dict get $domain_of_net $key]
  if {$port ni [list $core_clock $register_clock]} {
    error "scan_stitch: [$flop getName] is clocked from '$port'"
  }
  dict set domain [$flop getName] $port
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# The first flop of each two-flop synchronizer goes into its chain right ahead
# of its own second stage, so that no chain ends on a metastable flop.
set first_stage_pattern {(^|\.)meta_q(\\\[|\$|$)}
set follower [dict create]
set first_stages {}
foreach flop $flops {
  if {![regexp $first_stage_pattern [$flop getName]]} {
    continue
  }
  set successors [lsort -unique [data_successors [[$flop findITerm QN] getNet]]]
  if {[llength $successors] != 1} {
    error "scan_stitch: synchronizer stage [$flop getName] feeds [llength $successors] flops"
  }
  set second [lindex $successors 0]
  if {[dict get $domain [$second getName]] ne [dict get $domain [$flop getName]]} {
    error "scan_stitch: [$flop getName] and its second stage differ in clock"
  }
  dict set follower [$second getName] $flop
  lappend first_stages $flop
}

set units [dict create $core_clock {} $register_clock {}]
foreach flop $flops {
  if {$flop in $first_stages} {
    continue
  }
  set members [list $flop]
  if {[dict exists $follower [$flop getName]]} {
    set members [list [dict get $follower [$flop getName]] $flop]
  }
  dict lappend units [dict get $domain [$flop getName]] [list {*}[centre $flop] $members]
}

# ----------------------------------------------------------------------------
# Regions and order
# ----------------------------------------------------------------------------
# The core flops are cut into vertical strips of equal flop count, one a
# chain, and the strips go to the chains in the order of their scan inputs.
set chain_members [dict create]
dict set chain_members $register_chain [loop_order [dict get $units $register_clock]]

set core_units [lsort -integer -index 0 [dict get $units $core_clock]]
set core_total 0
foreach unit $core_units {
  incr core_total [llength [lindex $unit 2]]
}
set by_input [lsort -integer -index 1 [lmap chain $core_chains {
  list $chain [lindex [port_centre [$block findBTerm "scan_in\[$chain\]"]] 0]
}]]

set strip  0
set filled 0
set strips [dict create]
foreach unit $core_units {
  set size [llength [lindex $unit 2]]
  set limit [expr {round(double($core_total) * ($strip + 1) / [llength $core_chains])}]
  if {$filled + $size / 2.0 > $limit && $strip < [llength $core_chains] - 1} {
    incr strip
  }
  dict lappend strips $strip $unit
  incr filled $size
}
dict for {strip strip_units} $strips {
  dict set chain_members [lindex $by_input $strip 0] [loop_order $strip_units]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Port buffers take the flavour of the scan flops.
set buffer_master [[ord::get_db] findMaster [regsub {^[^_]*} [[[lindex $flops 0] getMaster] getName] BUFx2]]

proc place_at_port {inst bterm} {
  set block [$inst getBlock]
  set core  [$block getCoreArea]
  lassign [port_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_qn]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Every scan input gets a port buffer of its own.
proc scan_input_net {bterm buffer_master} {
  set block [$bterm getBlock]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    return [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  if {[llength $loads] > 0} {
    error "scan_stitch: [$bterm getName] already has loads"
  }
  set index  [regsub -all {[^0-9]} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$index]
  set output [odb::dbNet_create $block scan_in_buffered$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_at_port $buffer $bterm
  return $output
}

# The tie behind a scan output, and any buffer between, gives way to a port
# buffer driven by the last flop of the chain.
proc drive_scan_output {bterm net_from buffer_master} {
  set block    [$bterm getBlock]
  set port_net [$bterm getNet]
  set net      $port_net
  set allowed  0
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] > $allowed} {
      error "scan_stitch: [$bterm getName] shares a net with other loads"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set next [input_net $inst]
    } elseif {[string match TIE* [[$inst getMaster] getName]]} {
      set next NULL
    } else {
      error "scan_stitch: [$bterm getName] is driven by [[$inst getMaster] getName]"
    }
    odb::dbInst_destroy $inst
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    set net     $next
    set allowed 1
  }
  set index  [regsub -all {[^0-9]} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$index]
  [$buffer findITerm A] connect $net_from
  [$buffer findITerm Y] connect $port_net
  place_at_port $buffer $bterm
}

dict for {chain members} $chain_members {
  set input_bterm  [$block findBTerm "scan_in\[$chain\]"]
  set output_bterm [$block findBTerm "scan_out\[$chain\]"]
  set previous     [scan_input_net $input_bterm $buffer_master]
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_output_net $flop]
  }
  drive_scan_output $output_bterm $previous $buffer_master
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Every scan flop must see scan_en, through port buffers at most. A clock gate
# whose test enable is held elsewhere is only reported, because the SRAM
# wrappers gate their macro clocks by access alone.
set enable_nets   [dict create]
set enable_faults 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL"} {
    continue
  }
  set net [$se getNet]
  set port ""
  if {$net ne "NULL"} {
    if {![dict exists $enable_nets [$net getName]]} {
      dict set enable_nets [$net getName] [source_port $net]
    }
    set port [dict get $enable_nets [$net getName]]
  }
  if {$port eq "scan_en"} {
    continue
  }
  if {$inst in $flops} {
    incr enable_faults
    puts "scan_stitch: [$inst getName]/SE is not driven from scan_en"
  } else {
    puts "scan_stitch: note, [$inst getName]/SE is not driven from scan_en"
  }
}
if {$enable_faults > 0} {
  error "scan_stitch: $enable_faults scan flops miss scan_en"
}
global_connect

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
# A first stage may open a chain, where it still feeds only its own second
# stage, but must never be the last flop, which would also drive scan_out.
foreach chain [lsort -integer [dict keys $chain_members]] {
  set last [lindex [dict get $chain_members $chain] end]
  if {$last in $first_stages} {
    error "scan_stitch: chain $chain ends on synchronizer stage [$last getName]"
  }
}

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "# %-5s %-12s %-12s %-9s %6s" chain input output clock flops]
foreach chain [lsort -integer [dict keys $chain_members]] {
  set clock [expr {$chain == $register_chain ? $register_clock : $core_clock}]
  puts $report [format "# %-5d %-12s %-12s %-9s %6d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    $clock [llength [dict get $chain_members $chain]]]
}
puts $report [format "%-5s %6s  %s" chain order instance]
foreach chain [lsort -integer [dict keys $chain_members]] {
  set order 0
  foreach flop [dict get $chain_members $chain] {
    puts $report [format "%-5d %6d  %s" $chain $order [$flop getName]]
    incr order
  }
}
close $report

set lengths [lmap chain [lsort -integer [dict keys $chain_members]] {llength [dict get $chain_members $chain]}]
puts "Scan stitch: [llength $flops] flops in [llength $lengths] chains of $lengths,\
  [llength $first_stages] synchronizer stages ahead of their second stage"
