# ----------------------------------------------------------------------------
# worst_paths.tcl  Ten worst paths of one mode and corner
# ----------------------------------------------------------------------------

set root      [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set_thread_count 2

proc stop {reason} {
  puts "WORST PATHS FAIL: $reason"
  exit 1
}

foreach name {DATABASE SPEF CORNER MODE SABANG_GRADE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
switch -- $::env(CORNER) {
  slow    { set side max; set kit_corner SS; set list_name SLOW_LIB_FILES }
  fast    { set side min; set kit_corner FF; set list_name FAST_LIB_FILES }
  default { stop "CORNER $::env(CORNER) is neither slow nor fast" }
}
if {$::env(MODE) ni {func shift}} {
  stop "MODE $::env(MODE) is neither func nor shift"
}

# ----------------------------------------------------------------------------
# Liberty in sign-off's order
# ----------------------------------------------------------------------------
# Sign-off reads the flavours RVT, LVT, SLVT, each as AO, INVBUF, OA, SEQ and
# SIMPLE, then the macros. The files are the flow's own for the corner.
if {[catch {exec make --no-print-directory -f $flow_home/Makefile FLOW_HOME=$flow_home \
       DESIGN_CONFIG=$root/flow/config.mk WORK_HOME=$root/build/speed/orfs \
       print-$list_name 2>@1} settings]} {
  stop "flow settings not read: $settings"
}
if {![regexp -line "^$list_name: (.*)$" $settings -> flow_libraries]} {
  stop "the flow gives no $list_name"
}
set flow_libraries [string trim $flow_libraries]

set ordered {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsearch -all -inline -glob $flow_libraries */asap7sc7p5t_${group}_${flavour}_${kit_corner}_*]
    if {[llength $found] != 1} {
      stop "the flow's $list_name has [llength $found] $group $flavour files"
    }
    lappend ordered [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  set found [lsearch -all -inline -glob $flow_libraries */$macro.lib]
  if {[llength $found] != 1} {
    stop "the flow's $list_name has [llength $found] files for $macro"
  }
  lappend ordered [lindex $found 0]
}
if {[llength $ordered] != [llength $flow_libraries]} {
  stop "the flow's $list_name has files outside sign-off's list: $flow_libraries"
}

# Sign-off times with its own copies of the SEQ files, kept under its output
# folder at the kit's path (SIGNOFF_LIBERTY, for example RUN/liberty). The
# kit's file stands in where no copy is given.
set copies ""
if {[info exists ::env(SIGNOFF_LIBERTY)] && $::env(SIGNOFF_LIBERTY) ne ""} {
  set copies [file normalize $::env(SIGNOFF_LIBERTY)]
}
# The kit's SIMPLE files time a few output pins, which the timer skips.
suppress_message STA 1212
set libraries {}
foreach library $ordered {
  set source kit
  if {[string match *_SEQ_* [file tail $library]]} {
    if {$copies ne "" && [file readable $copies$library]} {
      set library $copies$library
      set source "sign-off copy"
    } else {
      set source "kit, no sign-off copy"
    }
  }
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    stop "Liberty $library not read"
  }
  puts [format "liberty  %-22s %s" $source $library]
  lappend libraries $library
}

# ----------------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------------
set database [file normalize $::env(DATABASE)]
if {![file readable $database] || [catch {read_db $database} message]} {
  stop "no readable database at $database"
}

# Sign-off's SPEF names its own hierarchy divider.
set spef [file normalize $::env(SPEF)]
if {![file readable $spef]} {
  stop "no SPEF at $spef"
}
set divider /
if {![catch {exec grep -m1 {^\*DIVIDER} $spef} line]} {
  set divider [lindex $line 1]
}
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
  stop "SPEF not read: $message"
}
sta::set_path_divider /

# The mode constraints take the helper, the grade and the tree state as
# sign-off sets them.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc $root/constraints/$::env(MODE).sdc} message]} {
  stop "constraints/$::env(MODE).sdc not read: $message"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Each path group gives its own ten, so the groups' paths are sorted together
# and the first ten endpoints kept, as the tool wrote them.
set check  [expr {$side eq "max" ? "setup" : "hold"}]
set output [file normalize $::env(OUTPUT)]
set draft  $output.all
file mkdir [file dirname $output]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 4 > $draft

set handle [open $draft]
set lines [split [read $handle] \n]
close $handle
file delete $draft

set paths {}
set current {}
foreach line $lines {
  if {[string match "Startpoint: *" $line]} {
    if {[llength $current]} {
      lappend paths $current
    }
    set current {}
  }
  if {[llength $current] || [string match "Startpoint: *" $line]} {
    lappend current $line
  }
}
if {[llength $current]} {
  lappend paths $current
}

set kept      {}
set endpoints {}
foreach path $paths {
  set endpoint [lindex [lsearch -inline -glob $path "Endpoint: *"] 1]
  if {$endpoint eq "" || $endpoint in $endpoints} {
    continue
  }
  lappend endpoints $endpoint
  lappend kept $path
  if {[llength $kept] == 10} {
    break
  }
}
if {[llength $kept] == 0} {
  stop "report_checks gave no $check path"
}

set worst [sta::worst_slack_cmd $side]
set handle [open $output w]
puts $handle "Generated by speed/worst_paths.tcl: the [llength $kept] worst $check paths, one per endpoint"
puts $handle "mode $::env(MODE), corner $::env(CORNER), grade $::env(SABANG_GRADE)"
puts $handle "database $database"
puts $handle "parasitics $spef"
foreach library $libraries {
  puts $handle "liberty $library"
}
puts $handle [format "worst %s slack %.2f ps" $check [expr {$worst * 1e12}]]
puts $handle ""
foreach path $kept {
  puts $handle [string trimright [join $path \n]]
  puts $handle ""
}
close $handle

puts [format "WORST PATHS: %s %s %s, worst slack %.2f ps, %d paths in %s" \
  $::env(MODE) $::env(CORNER) $check [expr {$worst * 1e12}] [llength $kept] $output]
