# ----------------------------------------------------------------------------
# netlist_dump.tcl  Instances and nets of a database for the power breakdown
# ----------------------------------------------------------------------------
# Usage: DATABASE=6_final.odb OUTPUT=netlist.tsv openroad -no_init -exit power/netlist_dump.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set handle [open $::env(OUTPUT) w]

foreach inst [$block getInsts] {
  puts $handle "I\t[$inst getName]\t[[$inst getMaster] getName]"
}

# One line a signal net: its name, driver pin and the pins it reaches
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "PORT:[$bterm getName]"
    } else {
      lappend loads "PORT:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  puts $handle "N\t[$net getName]\t$driver\t[join $loads " "]"
}
close $handle
