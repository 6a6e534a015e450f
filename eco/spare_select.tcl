# ----------------------------------------------------------------------------
# spare_select.tcl  Spare cells for a metal-only change
# ----------------------------------------------------------------------------
# Sourced by a change script. spare_take returns the unused spare cell of a
# kind that lies nearest the centre of the pins it is to join, and
# spare_connect moves one of its inputs from the cluster's tie net to a net
# of the design. A spare is unused while each input is on a tie net of its
# own cluster and its output drives nothing. The cells stay FIRM and
# dont_touch in place, so no cell of the release moves or changes.

set ::spare_taken [dict create]

proc spare_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_is_unused {inst} {
  if {[dict exists $::spare_taken [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![regexp {^spare_c[0-9]+_tie[0-9]+$} [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Nearest unused spare of master KIND (such as XOR2x1) to the centre of PINS,
# a list of instance terminals of the nets that the spare is to join
proc spare_take {kind label pins} {
  if {[string match SDFH* $kind] || [string match TIE* $kind]} {
    error "spare_select: $kind is not taken by this procedure"
  }
  if {[llength $pins] == 0} {
    error "spare_select: no pin to place $label by"
  }
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [spare_point $iterm] px py
    incr x $px
    incr y $py
  }
  set centre [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]

  set best ""
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c* [$inst getName]] || ![string match ${kind}_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    if {![spare_is_unused $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $centre 0])
                        + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $centre 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare_select: no unused $kind left for $label"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set microns [expr {$best_distance / double($dbu)}]
  dict set ::spare_taken [$best getName] [list $kind $label $microns]
  regexp {^spare_(c[0-9]+)_} [$best getName] -> cluster
  puts [format "eco: spare %-20s %-8s cluster %-4s %6.2f um from its pins, for %s" \
    [$best getName] $kind $cluster $microns $label]
  return $best
}

# Moves PIN of a spare (or any cell) to NET. A spare and its tie net are
# dont_touch, which the database honours in connect and disconnect, so the
# flags are lifted for the move and set again.
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_select: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set inst_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_flag 0
  if {$old ne "NULL"} {
    set old_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_flag
  }
  set net_flag [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_flag
  $inst setDoNotTouch $inst_flag
  return $old
}

# Spares left of each kind, for the run record
proc spare_report_left {} {
  set left [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c* [$inst getName]]} {
      continue
    }
    set kind [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
    if {[string match TIE* $kind]} {
      continue
    }
    if {![dict exists $left $kind]} {
      dict set left $kind 0
    }
    # A spare flip-flop's output is on the scan chain, so only a take counts
    if {[string match SDFH* $kind] ? ![dict exists $::spare_taken [$inst getName]] : [spare_is_unused $inst]} {
      dict incr left $kind
    }
  }
  foreach kind [lsort [dict keys $left]] {
    puts [format "eco: spares left %-8s %4d" $kind [dict get $left $kind]]
  }
}
