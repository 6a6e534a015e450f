# ----------------------------------------------------------------------------
# spare_guard.tcl  Spare flip-flops around timing repair
# ----------------------------------------------------------------------------
# Hold repair stops with RSZ-3009 when the only load of a violating scan net is
# a dont_touch flip-flop, so the spare flip-flops lose dont_touch for the
# length of a repair. spare_flops_hold then fails the stage if a spare
# flip-flop changed master, place or orientation, and makes them dont_touch
# again.

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c*_sdfh_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc spare_flops_release {} {
  set ::spare_flop_state [dict create]
  foreach inst [spare_flops] {
    dict set ::spare_flop_state [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    $inst setDoNotTouch 0
  }
  puts "spare_guard: [dict size $::spare_flop_state] spare flip-flops open to repair"
}

proc spare_flops_hold {} {
  set changed 0
  set count   0
  foreach inst [spare_flops] {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists ::spare_flop_state] && [dict exists $::spare_flop_state [$inst getName]]
        && [dict get $::spare_flop_state [$inst getName]] ne $state} {
      puts "spare_guard: [$inst getName] was [dict get $::spare_flop_state [$inst getName]], is $state"
      incr changed
    }
    $inst setDoNotTouch 1
    incr count
  }
  if {$changed > 0} {
    error "spare_guard: repair changed $changed spare flip-flops"
  }
  puts "spare_guard: $count spare flip-flops unchanged and dont_touch"
}
