# ----------------------------------------------------------------------------
# eco2_change.tcl  ECO 2 netlist change on spare cells
# ----------------------------------------------------------------------------
# Runs through ORFS's run target on a copy of the release 1.3 final database
# (6_0_start.odb). Metal only: pins move between nets and spare cells join
# the logic, and no cell is added, removed, moved or resized. Writes
# 6_0_placed.odb and .def, the touched nets (6_0_touched.txt) and the used
# spares (6_0_spares_used.txt).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_DIR)/spare_select.tcl

# The start's wiring, for the layers of the touched nets' present wires
write_def $::env(RESULTS_DIR)/6_0_start.def

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set touched [dict create]
set moved_pins 0

# ============================================================================
# Registers and nets by name
# ============================================================================
# Flip-flops keep their RTL names with the mapped cell's suffix, and SDFH
# flip-flops have only QN. A register that is not found exactly once stops
# the stage.

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$_" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: register $name found [llength $found] times"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco2: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: [$net getName] has no driving cell"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of {iterm} {
  return [regsub {_ASAP7_75t_.*$} [[[$iterm getInst] getMaster] getName] ""]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(SDFH|DFF|ICG)} $master] || [[$inst getMaster] isBlock]}]
}

# Registers whose D (or other input) a gate's output reaches through logic
proc reached_registers {inst} {
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  set reached [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [input_loads [$iterm getNet]] {
        set next [$load getInst]
        if {[is_register $next]} {
          dict set reached [regsub {\$_.*$} [$next getName] ""] 1
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $reached]
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc move_pin {iterm net} {
  set old [spare_connect [$iterm getInst] [[$iterm getMTerm] getName] $net]
  if {$old ne "NULL"} {
    touch $old
  }
  touch $net
  incr ::moved_pins
}

# ============================================================================
# Mode held at 1 where the verdict, the count and the start of recovery
# ============================================================================
# The patched RTL takes no mode in recovery's FINISH results and in its
# choice between LOAD and FINISH. Each gate input of those cones that reads
# the mode is moved to the net of a sibling input of the same AND or OR
# group, which gives the gate the non-controlling value that the mode had
# at 1. A gate whose output also reaches other registers stops the stage.

# Sibling pins of one AND or OR group, and the value that leaves it open
proc input_group {master pin} {
  switch -regexp -- $master {
    {^N?AND[2-5]} { return [list [lsearch -all -inline -not {A B C D E} $pin] 1] }
    {^N?OR[2-5]}  { return [list [lsearch -all -inline -not {A B C D E} $pin] 0] }
    {^(OAI|OA)[0-9]+} {
      if {[regexp {^([A-Z])[0-9]$} $pin -> group]} {
        return [list [lsearch -all -inline -not [list ${group}1 ${group}2 ${group}3] $pin] 0]
      }
    }
    {^(AOI|AO)[0-9]+} {
      if {[regexp {^([A-Z])[0-9]$} $pin -> group]} {
        return [list [lsearch -all -inline -not [list ${group}1 ${group}2 ${group}3] $pin] 1]
      }
    }
  }
  return [list {} ""]
}

# NET carries the mode (POLARITY 1) or its complement (0). Loads whose
# cones reach only TARGETS (register names, glob) move to a sibling's net.
proc hold_mode {net polarity targets label} {
  foreach load [input_loads $net] {
    set inst   [$load getInst]
    set master [master_of $load]
    set pin    [[$load getMTerm] getName]
    if {[is_register $inst]} {
      continue
    }
    if {[regexp {^(INV|BUF|HB)} $master]} {
      hold_mode [pin_net $inst Y] [expr {[string match INV* $master] ? !$polarity : $polarity}] $targets $label
      continue
    }
    set reached [reached_registers $inst]
    set inside {}
    set outside {}
    foreach register $reached {
      set hit 0
      foreach target $targets {
        if {[string match $target $register]} {
          set hit 1
        }
      }
      lappend [expr {$hit ? "inside" : "outside"}] $register
    }
    if {[llength $inside] == 0} {
      continue
    }
    if {[llength $outside] > 0} {
      error "eco2: [$inst getName] ($master) feeds $inside and also $outside"
    }
    lassign [input_group $master $pin] siblings open_value
    # The mode at 1 puts POLARITY's value on this pin
    if {$open_value eq "" || $open_value != $polarity} {
      error "eco2: [$inst getName]/$pin ($master) reads the mode, and no sibling input holds the value 1 gives"
    }
    set sibling ""
    foreach candidate $siblings {
      set iterm [$inst findITerm $candidate]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set sibling $iterm
        break
      }
    }
    if {$sibling eq ""} {
      error "eco2: [$inst getName]/$pin ($master) has no sibling input to take"
    }
    puts "eco2: $label: [$inst getName]/$pin ($master) moves from [$net getName] to [[$sibling getNet] getName] of pin [[$sibling getMTerm] getName]"
    move_pin $load [$sibling getNet]
  }
}

set mode_n    [pin_net [find_register recovery.mode_q] QN]
set s3_mode_n [pin_net [find_register sequencer.s3_mode] QN]

hold_mode $mode_n    0 {recovery.res_fail recovery.res_count*} "result"
hold_mode $s3_mode_n 0 {recovery.control_q*} "recovery start"

# The mode itself, for the buffer port below: QN and the inverter after it
set mode_p ""
foreach load [input_loads $mode_n] {
  if {[master_of $load] eq "INVx1" || [string match INV* [master_of $load]]} {
    set mode_p [pin_net [$load getInst] Y]
    break
  }
}
if {$mode_p eq ""} {
  error "eco2: no inverter on recovery.mode_q's QN"
}

# ============================================================================
# Buffer port: the second-choice field with correction disabled
# ============================================================================
# Each hard-decision bit of the write word is XNOR(read word, mask) with
# mask = NOR(symbol select, merge value), the select low for the symbol
# merged. The select of each symbol is gated with the mode for the hard
# field, and a copy gated with the inverted mode makes the mask of the
# second-choice field, whose bits take an XOR after the inverter that loads
# them today.

set hard_base   {0 26}
set second_base {10 36}
set select      {}
set merge       [dict create]
foreach symbol {0 1} {
  set select_net ""
  for {set bit 0} {$bit < 10} {incr bit} {
    set flop [find_register "recovery.cb_wdata\\\[[expr {[lindex $hard_base $symbol] + $bit}]\\\]"]
    set xnor [net_driver [pin_net $flop D]]
    if {![string match XNOR2* [master_of $xnor]]} {
      error "eco2: [$flop getName]/D is driven by [master_of $xnor], not an XNOR2"
    }
    set mask ""
    foreach pin {A B} {
      set driver [net_driver [pin_net [$xnor getInst] $pin]]
      if {[string match NOR2* [master_of $driver]]} {
        set mask [$driver getInst]
      }
    }
    if {$mask eq ""} {
      error "eco2: no NOR2 mask at [[$xnor getInst] getName]"
    }
    dict set merge $symbol $bit [list [pin_net $mask A] [pin_net $mask B] $mask]
  }

  # The select is the input that all ten masks of the symbol share
  foreach pin {A B} {
    set candidate [pin_net [lindex [dict get $merge $symbol 0] 2] $pin]
    set shared 1
    for {set bit 1} {$bit < 10} {incr bit} {
      set mask [lindex [dict get $merge $symbol $bit] 2]
      if {[pin_net $mask A] ne $candidate && [pin_net $mask B] ne $candidate} {
        set shared 0
      }
    }
    if {$shared} {
      set select_net $candidate
    }
  }
  if {$select_net eq ""} {
    error "eco2: the masks of symbol $symbol share no select"
  }
  lappend select $select_net
}

# The merge value of each bit is the other mask input, the same for both symbols
set value {}
for {set bit 0} {$bit < 10} {incr bit} {
  set nets {}
  foreach symbol {0 1} {
    lassign [dict get $merge $symbol $bit] net_a net_b mask
    lappend nets [expr {$net_a eq [lindex $select $symbol] ? $net_b : $net_a}]
  }
  if {[lindex $nets 0] ne [lindex $nets 1]} {
    error "eco2: bit $bit takes merge values [[lindex $nets 0] getName] and [[lindex $nets 1] getName]"
  }
  lappend value [lindex $nets 0]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco2: net $name exists"
  }
  touch $net
  return $net
}

proc pins_of {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![string match spare_* [[$iterm getInst] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Second-choice bits: the D of each moves from the inverter's net to an XOR
set second_xor [dict create]
foreach symbol {0 1} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set index [expr {[lindex $second_base $symbol] + $bit}]
    set flop  [find_register "recovery.cb_wdata\\\[$index\\\]"]
    set read  [pin_net $flop D]
    set inverter [net_driver $read]
    if {![string match INV* [master_of $inverter]]} {
      error "eco2: [$flop getName]/D is driven by [master_of $inverter], not an inverter"
    }
    set xor  [spare_take XOR2x1 "second-choice bit $index" [pins_of [list $read]]]
    set next [new_net eco2_second_next_$index]
    move_pin [$flop findITerm D] $next
    move_pin [$xor findITerm A] $read
    spare_connect $xor Y $next
    dict set second_xor $symbol $bit $xor
  }
}

# Second-choice masks, nearest the XOR and the merge value's other pins
set second_mask [dict create]
foreach symbol {0 1} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set index [expr {[lindex $second_base $symbol] + $bit}]
    set xor   [dict get $second_xor $symbol $bit]
    set nor   [spare_take NOR2x1 "second-choice mask $index" \
                 [concat [pins_of [list [lindex $value $bit]]] [list [$xor findITerm B]]]]
    set mask  [new_net eco2_second_mask_$index]
    move_pin [$nor findITerm B] [lindex $value $bit]
    spare_connect $nor Y $mask
    move_pin [$xor findITerm B] $mask
    dict set second_mask $symbol $bit $nor
  }
}

# Selects: with correction enabled the hard field's select is today's, and
# the second field's stays high; with correction disabled the reverse
foreach symbol {0 1} {
  set old_select [lindex $select $symbol]
  set hard_pins {}
  for {set bit 0} {$bit < 10} {incr bit} {
    set mask [lindex [dict get $merge $symbol $bit] 2]
    foreach pin {A B} {
      if {[pin_net $mask $pin] eq $old_select} {
        lappend hard_pins [$mask findITerm $pin]
      }
    }
  }
  set second_pins {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend second_pins [[dict get $second_mask $symbol $bit] findITerm A]
  }
  set source [net_driver $old_select]

  foreach field {hard second} mode [list $mode_n $mode_p] pins [list $hard_pins $second_pins] {
    set gate [spare_take OR2x2 "$field-field select of symbol $symbol" \
                [concat [list $source] $pins [pins_of [list $mode]]]]
    set field_select [new_net eco2_${field}_select_$symbol]
    move_pin [$gate findITerm A] $old_select
    move_pin [$gate findITerm B] $mode
    spare_connect $gate Y $field_select
    foreach pin $pins {
      move_pin $pin $field_select
    }
  }
}

# ============================================================================
# Check and hand-over to the route
# ============================================================================

if {[llength [$block getInsts]] != $start_cells} {
  error "eco2: the instance count changed from $start_cells to [llength [$block getInsts]]"
}
set kinds [dict create]
dict for {name taken} $::spare_taken {
  dict incr kinds [lindex $taken 0]
}
dict for {kind count} $kinds {
  puts "eco2: $count spare $kind cells used"
}
spare_report_left

# Every used spare has each input on a design net
dict for {name taken} $::spare_taken {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^spare_c[0-9]+_tie[0-9]+$} [[$iterm getNet] getName]]} {
      error "eco2: $name/[[$iterm getMTerm] getName] is still on its tie net"
    }
  }
}

set channel [open $::env(RESULTS_DIR)/6_0_spares_used.txt w]
puts $channel "# spare cells that ECO 2 uses (eco/eco2_change.tcl)"
puts $channel [join [lsort [dict keys $::spare_taken]] \n]
close $channel

# The touched nets' wires go, and the route passes of stage.sh route them
# again with every other net held as it is.
set channel [open $::env(RESULTS_DIR)/6_0_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: $moved_pins pins moved, [llength [dict keys $::spare_taken]] spares used, [dict size $touched] nets to route, no cell added, removed or moved"

orfs_write_db $::env(RESULTS_DIR)/6_0_placed.odb
write_def $::env(RESULTS_DIR)/6_0_placed.def
