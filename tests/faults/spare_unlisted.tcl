# ----------------------------------------------------------------------------
# spare_unlisted.tcl  Deliberate test bug: a used spare left off its list
# ----------------------------------------------------------------------------
# Usage: SPARE_USED=6_0_spares_used.txt tclsh tests/faults/spare_unlisted.tcl
# The list is rewritten in place, so give it a copy of the build. The first
# spare that it names is dropped, as if the change had wired that cell in
# without recording it.

set path $::env(SPARE_USED)
set handle [open $path]
set lines [split [read -nonewline $handle] "\n"]
close $handle

set kept    {}
set dropped ""
foreach line $lines {
  set name [string trim $line]
  if {$dropped eq "" && $name ne "" && ![string match "#*" $name]} {
    set dropped $name
    continue
  }
  lappend kept $line
}
if {$dropped eq ""} {
  error "$path names no used spare"
}

set handle [open $path w]
puts $handle [join $kept "\n"]
close $handle
puts "spare_unlisted: $dropped dropped from $path"
