# ----------------------------------------------------------------------------
# clone_overload.tcl  Deliberate test bug: one clone drives 30 loads
# ----------------------------------------------------------------------------
# Usage: DATABASE=x.odb openroad -no_init -exit tests/faults/clone_overload.tcl
# The database is rewritten in place, so give it a copy of the build.

set_thread_count 4
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

# First register clone of the placement
set clone ""
foreach inst [$block getInsts] {
  if {[string match *_clone1 [$inst getName]]} {
    set clone $inst
    break
  }
}
if {$clone eq ""} {
  error "no register clone in $database"
}
set output [[$clone findITerm QN] getNet]

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Data inputs taken from logic nets
# Loads come from nets driven by ordinary logic, never clock or scan pins,
# so that only the clone's count changes in the listed drivers.
set wanted [expr {30 - [llength [input_loads $output]]}]
set moved  0
foreach net [$block getNets] {
  if {$moved >= $wanted} {
    break
  }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || $net eq $output} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]
      || [regexp {^(BUF|INV|HB|ICG)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [input_loads $net] {
    set pin [[$iterm getMTerm] getName]
    if {$moved >= $wanted || $pin in {CLK SE SI} || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    $iterm disconnect
    $iterm connect $output
    incr moved
  }
}
puts "[$clone getName] [$output getName]: [llength [input_loads $output]] loads, $moved moved onto it"

write_db $database
