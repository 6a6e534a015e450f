# ----------------------------------------------------------------------------
# slvt_share.tcl  SLVT share of the standard cells
# Usage: [DATABASE=x.odb] [LIMIT_PCT=n] openroad -no_init -exit checks/slvt_share.tcl
# ----------------------------------------------------------------------------

set root    [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/asap7/sabang_rsd/base

# A limit given on the command line can only tighten the target.
set target_pct 28.0
set limit_pct  $target_pct
if {[info exists ::env(LIMIT_PCT)]} {
  set limit_pct [expr {min($target_pct, double($::env(LIMIT_PCT)))}]
}

proc item {name figure result} {
  puts [format "%-36s %16s  %s" $name $figure $result]
}

proc stop {reason} {
  puts "SLVT SHARE FAIL: $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set database $results/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database [file normalize $::env(DATABASE)]
}
item database [file tail $database] [expr {[file readable $database] ? "PASS" : "FAIL"}]
if {![file readable $database]} {
  stop "no database at $database"
}
if {[catch {read_db $database} message]} {
  stop "$database not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}

# ----------------------------------------------------------------------------
# Cell count by threshold voltage
# ----------------------------------------------------------------------------
# Fill, decap and taps are SPACER or WELLTAP in the kit's LEF; the name test
# also catches them should a LEF give them another class.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_names {^(FILLER|DECAP|TAPCELL)}

array set count {R 0 L 0 SL 0}
set cells    0
set skipped  0
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set name   [$master getName]
  if {![string match CORE* $type] || $type in $physical_types || [regexp $physical_names $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unparsed $name
    continue
  }
  incr count($flavour)
  incr cells
}

set failed 0
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set share [expr {$cells > 0 ? 100.0 * $count($flavour) / $cells : 0.0}]
  item "$label cells" [format "%d (%.2f%%)" $count($flavour) $share] ""
}
item "cells without a flavour" [llength [lsort -unique $unparsed]] \
  [expr {[llength $unparsed] == 0 ? "PASS" : "FAIL"}]
foreach name [lsort -unique $unparsed] {
  puts "  $name"
}
if {[llength $unparsed] > 0 || $cells == 0} {
  set failed 1
}

set share [expr {$cells > 0 ? 100.0 * $count(SL) / $cells : 100.0}]
set result [expr {$share <= $limit_pct && !$failed ? "PASS" : "FAIL"}]
item [format "SLVT share (limit %.1f%%)" $limit_pct] [format "%.2f%%" $share] $result

puts [format "SLVT SHARE %s: %d SLVT of %d cells, %.2f%% (limit %.1f%%), %d fill, tap, decap and macro instances left out" \
  $result $count(SL) $cells $share $limit_pct $skipped]
exit [expr {$result eq "PASS" ? 0 : 1}]
