# ----------------------------------------------------------------------------
# groups.tcl  Location groups of loads for clones and trees
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Load tracing
# ----------------------------------------------------------------------------
proc repeater_cell {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    return ""
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads behind buffers and inverters, each with its polarity against QN, and
# the repeaters passed on the way. A repeater that reaches a port is a load.
proc trace_loads {net register inverted} {
  set loads     {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $register && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set kind   [repeater_cell $inst]
    set output [output_net $inst]
    if {$kind eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
      lappend loads [list $iterm $inverted]
      continue
    }
    lassign [trace_loads $output $register [expr {$inverted ^ ($kind eq "inverter")}]] more_loads more_repeaters
    lappend loads {*}$more_loads
    lappend repeaters $inst {*}$more_repeaters
  }
  return [list $loads $repeaters]
}

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Balanced k-means
# ----------------------------------------------------------------------------
# Seeds are taken farthest-first from the point nearest the register. Each
# round assigns the closest point and centre pairs first, with at most
# capacity points to a centre, and moves every centre to its mean.
proc balanced_groups {points count capacity start} {
  set nearest [lindex $points 0]
  foreach point $points {
    if {[distance $point $start] < [distance $nearest $start]} {
      set nearest $point
    }
  }
  set centres [list $nearest]
  while {[llength $centres] < $count} {
    set farthest       $nearest
    set farthest_reach -1
    foreach point $points {
      set reach [lindex [lsort -integer [lmap centre $centres {distance $point $centre}]] 0]
      if {$reach > $farthest_reach} {
        set farthest       $point
        set farthest_reach $reach
      }
    }
    lappend centres $farthest
  }

  set groups {}
  for {set round 0} {$round < 30} {incr round} {
    set pairs {}
    set index 0
    foreach point $points {
      set group 0
      foreach centre $centres {
        lappend pairs [list [distance $point $centre] $index $group]
        incr group
      }
      incr index
    }
    set assigned [lrepeat [llength $points] -1]
    set fill     [lrepeat $count 0]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair reach index group
      if {[lindex $assigned $index] < 0 && [lindex $fill $group] < $capacity} {
        lset assigned $index $group
        lset fill $group [expr {[lindex $fill $group] + 1}]
      }
    }

    set sums [lrepeat $count {0 0}]
    foreach point $points group $assigned {
      lassign [lindex $sums $group] x y
      lset sums $group [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}]]
    }
    for {set group 0} {$group < $count} {incr group} {
      if {[lindex $fill $group] > 0} {
        lassign [lindex $sums $group] x y
        set size [lindex $fill $group]
        lset centres $group [list [expr {$x / $size}] [expr {$y / $size}]]
      }
    }
    if {$assigned eq $groups} {
      break
    }
    set groups $assigned
  }
  return [list $groups $centres]
}
