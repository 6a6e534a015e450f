# ----------------------------------------------------------------------------
# stage_balance.tcl  Worst-slack spread over datapath pipeline stages
# Usage: [DATABASE=x.odb] [SPEF=x.spef] [LIMIT_PS=n] openroad -no_init -exit checks/stage_balance.tcl
# ----------------------------------------------------------------------------

set root      [file dirname [file dirname [file normalize [info script]]]]
set results   $root/build/flow/results/asap7/sabang_rsd/base
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set_thread_count 4

proc item {name figure result} {
  puts [format "%-36s %20s  %s" $name $figure $result]
}

proc stop {reason} {
  puts "STAGE BALANCE FAIL: $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Slow-corner libraries from the flow
# ----------------------------------------------------------------------------
# The flow's own make resolves its configuration, so the list follows any
# change of threshold flavours or macros in flow/config.mk.
if {[catch {exec make --no-print-directory -f $flow_home/Makefile FLOW_HOME=$flow_home \
       DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$root/build/checks/orfs \
       print-SLOW_LIB_FILES print-SET_RC_TCL 2>@1} settings]} {
  stop "flow settings not read: $settings"
}
set libraries {}
set rc_script ""
foreach line [split $settings \n] {
  regexp {^SLOW_LIB_FILES: (.*)$} $line -> libraries
  regexp {^SET_RC_TCL: (.*)$} $line -> rc_script
}
set libraries [string trim $libraries]
set rc_script [string trim $rc_script]
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  if {[lsearch -glob $libraries */$macro.lib] < 0} {
    stop "the flow's slow corner has no Liberty for $macro"
  }
}
if {[lsearch -glob $libraries *_SS_*] < 0 || [lsearch -regexp $libraries {_(FF|TT)_}] >= 0} {
  stop "the flow's slow corner is not SS alone: $libraries"
}
foreach library $libraries {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    stop "Liberty $library not read"
  }
}
item "slow-corner Liberty files" [llength $libraries] PASS

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
set database $results/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database [file normalize $::env(DATABASE)]
}
if {![file readable $database] || [catch {read_db $database} message]} {
  stop "no readable database at $database"
}
item database [file tail $database] PASS

# The SDC measures port budgets from the propagated tree once CTS has run,
# which the tree's buffers show.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]
item "clock tree buffers" $tree_buffers [expr {$::clock_tree_built ? "propagated" : "ideal"}]

if {[info exists ::env(SPEF)]} {
  set spef [file normalize $::env(SPEF)]
  if {![file readable $spef]} {
    stop "no SPEF at $spef"
  }
  set parasitics "read_spef $spef"
  item parasitics [file tail $spef] PASS
} else {
  if {$rc_script eq "" || ![file readable $rc_script]} {
    stop "no wire RC script in the flow's settings"
  }
  source $rc_script
  set parasitics "estimate_parasitics -placement"
  item parasitics "estimated" PASS
}

# Parasitics go in before the SDC for the tree latencies, and again after it
# because a port load set later is timed wrongly until they are read again.
if {[catch {eval $parasitics} message]} {
  stop "parasitics not loaded: $message"
}
if {[catch {read_sdc $root/constraints/func.sdc} message]} {
  stop "constraints/func.sdc not read: $message"
}
if {[catch {eval $parasitics} message]} {
  stop "parasitics not loaded after the SDC: $message"
}

set clock [get_clocks -quiet clk_core]
if {$clock eq ""} {
  stop "the SDC defines no clk_core"
}
set period    [get_property $clock period]
set target_ps [expr {0.15 * $period}]
set limit_ps  $target_ps
if {[info exists ::env(LIMIT_PS)]} {
  set limit_ps [expr {min($target_ps, double($::env(LIMIT_PS)))}]
}

# ----------------------------------------------------------------------------
# Endpoint groups
# ----------------------------------------------------------------------------
# Yosys leaves register names as PATH.NAME\[BIT\]$_TYPE_. The unit is the
# path up to its reencoder, recovery or evu component, and the stage is the
# _s<n> suffix of NAME.
set units {reencoder recovery evu0 evu1}
array set endpoints {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set pin_name [get_full_name $pin]
  if {![regexp {^(.*)/D$} $pin_name -> inst_name]} {
    continue
  }
  regsub {\$_[A-Za-z0-9_]*$} $inst_name {} register
  regsub {(\\?\[[0-9]+\\?\])+$} $register {} register
  set path [split $register .]
  if {![regexp {_s([0-9]+)$} [lindex $path end] -> stage]} {
    continue
  }
  set unit ""
  for {set level 0} {$level < [llength $path] - 1} {incr level} {
    if {[lindex $path $level] in $units} {
      set unit [join [lrange $path 0 $level] .]
      break
    }
  }
  if {$unit ne ""} {
    lappend endpoints($unit:$stage) $pin
  }
}

# ----------------------------------------------------------------------------
# Worst setup slack of each group
# ----------------------------------------------------------------------------
set failed 0
set slacks {}
set seen   {}
set groups [lsort -dictionary [array names endpoints]]
puts ""
puts [format "%-36s %9s %10s  %s" "group (unit:stage)" endpoints "slack ps" result]
foreach group $groups {
  set worst         ""
  set unconstrained 0
  foreach pin $endpoints($group) {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr unconstrained
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set result PASS
  if {$worst eq "" || $unconstrained > 0} {
    set result "FAIL ($unconstrained unconstrained)"
    set failed 1
  } else {
    dict set slacks $group $worst
  }
  puts [format "%-36s %9d %10s  %s" $group [llength $endpoints($group)] \
    [expr {$worst eq "" ? "-" : [format "%.1f" $worst]}] $result]
  lappend seen [lindex [split [lindex [split $group :] 0] .] end]
}
puts ""

foreach unit $units {
  set found [expr {$unit in $seen}]
  item "stage groups in $unit" [llength [lsearch -all $seen $unit]] [expr {$found ? "PASS" : "FAIL"}]
  if {!$found} {
    set failed 1
  }
}

if {[dict size $slacks] == 0} {
  stop "no stage group could be timed"
}
set ranked [lsort -real -stride 2 -index 1 $slacks]
lassign [lrange $ranked 0 1] least_group least
lassign [lrange $ranked end-1 end] best_group best
set spread [expr {$best - $least}]
set result [expr {$spread <= $limit_ps && !$failed ? "PASS" : "FAIL"}]
item "largest group slack ($best_group)"  [format "%.1f" $best]  ""
item "smallest group slack ($least_group)" [format "%.1f" $least] ""
item [format "spread (limit %.1f ps)" $limit_ps] [format "%.1f" $spread] $result

puts [format "STAGE BALANCE %s: spread %.1f ps over %d groups, %s to %s (limit %.1f ps, %.0f%% of %.1f ps)" \
  $result $spread [llength $groups] $least_group $best_group $limit_ps [expr {100.0 * $limit_ps / $period}] $period]
exit [expr {$result eq "PASS" ? 0 : 1}]
