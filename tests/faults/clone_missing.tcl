# ----------------------------------------------------------------------------
# clone_missing.tcl  Deliberate test bug: S2 state registers left uncloned
# ----------------------------------------------------------------------------
# Usage: DATABASE=x.odb CLONE_LIST=clones.rpt openroad -no_init -exit tests/faults/clone_missing.tcl
# The database and the list are rewritten in place, so give them a copy of
# the build. Each copy of the S2 state and phase flip-flops keeps its loads
# and place but loses its clone name, and the list loses their rows, as if
# the clone step had left these registers to the repair's buffers.

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

# Copies renamed
set pattern {^stage2\.((state|phase)_[a-z]+_q)_clone([0-9]+)$}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $pattern $name -> register kind number]} {
    $inst rename "stage2.${register}_copy$number"
    incr renamed
  }
}
if {$renamed == 0} {
  error "no clone of an S2 state or phase flip-flop in $database"
}

# Rows dropped, counts kept true
set channel [open $::env(CLONE_LIST)]
set lines   [split [string trimright [read $channel]] \n]
close $channel

set kept    {}
set dropped 0
set cloned  {}
set clones  0
set part    rows
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  if {$part eq "rows" && [llength $fields] == 0 && [llength $kept] > 0} {
    set part summary
  }
  if {$part eq "rows" && [llength $fields] == 5 && [regexp {^stage2\.(state|phase)_[a-z]+_q} [lindex $fields 0]]} {
    incr dropped
    continue
  }
  if {$part eq "rows" && [llength $fields] == 5 && [lindex $fields 1] ne "-" && [lindex $fields 1] ne "clone"} {
    incr clones
    dict set cloned [lindex $fields 0] 1
  }
  if {$part eq "summary" && [regexp {^(registers cloned|clones) +[0-9]+$} $line -> key]} {
    set line [format "%-28s %d" $key [expr {$key eq "clones" ? $clones : [dict size $cloned]}]]
  }
  lappend kept $line
}

set channel [open $::env(CLONE_LIST) w]
puts $channel [join $kept \n]
close $channel
puts "clone_missing: $renamed copies renamed, $dropped rows dropped, $clones clones of [dict size $cloned] registers listed"

write_db $database
