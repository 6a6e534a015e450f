# ----------------------------------------------------------------------------
# handoff_tables.tcl  Placed location of listed instances
# ----------------------------------------------------------------------------
# Run by checks/handoff_tables.py:
#   DATABASE NAMES OUTPUT openroad -no_init -exit checks/handoff_tables.tcl

proc stop {reason} {
  puts "HANDOFF TABLES FAIL: $reason"
  exit 1
}

if {[catch {read_db $::env(DATABASE)} message]} {
  stop "database not read: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $::env(NAMES)]
set names   [split [string trim [read $channel]] \n]
close $channel

# Centre of each instance in die coordinates, um
set output [open $::env(OUTPUT) w]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name in the database"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    stop "$name is not placed"
  }
  set box [$inst getBBox]
  puts $output [format "%s %.3f %.3f %s" $name \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [[$inst getMaster] getName]]
}
close $output
puts "HANDOFF TABLES: [llength $names] instances located"
exit 0
