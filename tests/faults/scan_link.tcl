# ----------------------------------------------------------------------------
# scan_link.tcl  Deliberate test bug: one scan link skips a flop
# ----------------------------------------------------------------------------
# Usage: DATABASE=x.odb [CHAIN_LIST=scan_chains.rpt] openroad -no_init -exit tests/faults/scan_link.tcl
# The database is rewritten in place, so give it a copy of the build.

set_thread_count 4
set database   $::env(DATABASE)
set chain_list build/flow/reports/asap7/sabang_rsd/base/scan_chains.rpt
if {[info exists ::env(CHAIN_LIST)]} {
  set chain_list $::env(CHAIN_LIST)
}
read_db $database
set block [ord::get_db_block]

# Flops 400 and 401 of chain 3
set channel [open $chain_list]
set flops {}
foreach line [split [read $channel] \n] {
  if {[regexp {^3 +(400|401) +(\S+)$} $line -> order name]} {
    dict set flops $order [$block findInst $name]
  }
}
close $channel
set skipped [dict get $flops 400]
set next    [dict get $flops 401]

# SI of flop 401 moves onto the net that feeds flop 400, so flop 400 drops
# out of the shift path and the chain is one flop shorter than its list.
set skipped_si [[$skipped findITerm SI] getNet]
set next_si    [$next findITerm SI]
puts "skipped  [$skipped getName]"
puts "moved    [$next getName] SI from [[$next_si getNet] getName] to [$skipped_si getName]"
$next_si disconnect
$next_si connect $skipped_si

write_db $database
