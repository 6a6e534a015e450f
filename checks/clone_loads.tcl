# ----------------------------------------------------------------------------
# clone_loads.tcl  Loads of cloned registers and the clone list
# Usage: [DATABASE=x.odb] [CLONE_LIST=clones.rpt] [LIMIT=n] openroad -no_init -exit checks/clone_loads.tcl
# ----------------------------------------------------------------------------

set root    [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/asap7/sabang_rsd/base
set reports $root/build/flow/reports/asap7/sabang_rsd/base

# A limit given on the command line can only tighten the target.
set target 24
set limit  $target
if {[info exists ::env(LIMIT)]} {
  set limit [expr {min($target, int($::env(LIMIT)))}]
}

set failed 0

proc item {name figure result} {
  global failed
  if {$result eq "FAIL"} {
    set failed 1
  }
  puts [format "%-64s %14s  %s" $name $figure $result]
}

proc stop {reason} {
  puts "CLONE LOADS FAIL: $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Database and clone list
# ----------------------------------------------------------------------------
set database $results/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database [file normalize $::env(DATABASE)]
}
if {![file readable $database] || [catch {read_db $database} message]} {
  stop "no readable database at $database"
}
set block [ord::get_db_block]
item database [file tail $database] PASS

set list_file $reports/clones.rpt
if {[info exists ::env(CLONE_LIST)]} {
  set list_file [file normalize $::env(CLONE_LIST)]
}
if {![file readable $list_file]} {
  stop "no clone list at $list_file"
}
set channel [open $list_file]
set lines   [split [string trimright [read $channel]] \n]
close $channel

# Rows run from the title line to the first blank line, then come the
# counts and the slack table. Any other line is a fault of the list.
set rows     {}
set summary  {}
set unparsed {}
set part     title
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  switch $part {
    title {
      if {$fields ne {register clone loads x_um y_um}} {
        lappend unparsed $line
      }
      set part rows
    }
    rows {
      if {[llength $fields] == 0} {
        set part summary
      } elseif {[llength $fields] == 5 && [string is integer -strict [lindex $fields 2]]
                && [string is double -strict [lindex $fields 3]] && [string is double -strict [lindex $fields 4]]} {
        lappend rows [lrange $fields 0 2]
      } else {
        lappend unparsed $line
      }
    }
    summary {
      if {[regexp {^(registers selected|registers cloned|clones|most loads on a driver) +([0-9]+)$} $line -> key value]} {
        dict set summary $key $value
      } elseif {![regexp {^$|^worst slack \(ps\) +placed +cloned +repaired$|^(from|into) the registers( +(-?[0-9.]+|unconstrained)){3}$|^timing repair +\S} $line]} {
        lappend unparsed $line
      }
    }
  }
}
item "clone list [file tail $list_file]: rows" [llength $rows] [expr {[llength $rows] > 0 ? "PASS" : "FAIL"}]
item "clone list lines not understood" [llength $unparsed] [expr {[llength $unparsed] == 0 ? "PASS" : "FAIL"}]
foreach line $unparsed {
  puts "  | $line"
}

# ----------------------------------------------------------------------------
# Clones and their originals in the database
# ----------------------------------------------------------------------------
# Yosys names registers NAME$_TYPE_, and a clone is NAME_clone<n>.
proc register_base {name} {
  return [regsub {\$_[A-Za-z0-9_]*$} $name {}]
}

set by_base    [dict create]
set db_clones  [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)_clone[0-9]+$} $name -> base]} {
    dict set db_clones $name $base
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    dict lappend by_base [register_base $name] $inst
  }
}

set listed_clones  [dict create]
set listed_drivers {}
set listed_over    0
foreach row $rows {
  lassign $row register clone loads
  lappend listed_drivers $register
  if {$loads > $limit} {
    incr listed_over
  }
  if {$clone ne "-"} {
    dict set listed_clones $clone $register
    lappend listed_drivers $clone
  }
}
set listed_drivers [lsort -unique $listed_drivers]
item "list rows over $limit loads" $listed_over [expr {$listed_over == 0 ? "PASS" : "FAIL"}]

# Each clone in the database is in the list, next to its own original.
dict for {clone base} $db_clones {
  set originals [expr {[dict exists $by_base $base] ? [dict get $by_base $base] : {}}]
  if {[llength $originals] != 1} {
    item "$clone: original register" [llength $originals] FAIL
    continue
  }
  set original [[lindex $originals 0] getName]
  if {![dict exists $listed_clones $clone]} {
    item "$clone: in the clone list" no FAIL
  } elseif {[dict get $listed_clones $clone] ne $original} {
    item "$clone: listed original [dict get $listed_clones $clone]" $original FAIL
  }
  lappend listed_drivers $original
}

# Each listed register and clone is in the database.
dict for {clone register} $listed_clones {
  if {![dict exists $db_clones $clone]} {
    item "$clone: listed clone in the database" no FAIL
  }
}
foreach row $rows {
  set register [lindex $row 0]
  if {[$block findInst $register] eq "NULL"} {
    item "$register: listed register in the database" no FAIL
  }
}
# ----------------------------------------------------------------------------
# Registers named for cloning
# ----------------------------------------------------------------------------
# Every bit of a named register must be in the list, so that its loads are
# judged below, counted through the repair's buffers. A register that the
# clone step never selected fails here even when no clone of it exists.
set named_registers {
  stage2.interpolator1.disc_keep_q  stage2.interpolator2.disc_keep_q
  stage2.interpolator1.disc_other_q stage2.interpolator2.disc_other_q
  stage2.interpolator1.select_q     stage2.interpolator2.select_q
  stage2.interpolator1.xp_q         stage2.interpolator2.xp_q
  stage2.state_idle_q               stage2.state_common_q
  stage2.state_drain_q              stage2.state_walk_q
  stage2.state_select_q
  stage2.phase_fetch_q              stage2.phase_evaluate_q
  stage2.phase_wait_q
  codeword_buffers.cb_last_q
}
proc named_bit {named base} {
  return [expr {[string first $named $base] == 0
                && [regexp {^(\\?\[[0-9]+\\?\])?$} [string range $base [string length $named] end]]}]
}

set listed_registers [lsort -unique [lmap row $rows {lindex $row 0}]]
set unlisted {}
foreach named $named_registers {
  set bits {}
  dict for {base insts} $by_base {
    if {[named_bit $named $base]} {
      lappend bits {*}[lmap inst $insts {$inst getName}]
    }
  }
  set listed  [llength [lmap bit $bits {if {$bit in $listed_registers} {set bit} else continue}]]
  set clones  [llength [lmap {clone base} $db_clones {if {[named_bit $named $base]} {set clone} else continue}]]
  item "$named: bits" [llength $bits] [expr {[llength $bits] > 0 ? "PASS" : "FAIL"}]
  item "$named: bits in the clone list ($clones clones)" $listed \
    [expr {[llength $bits] > 0 && $listed == [llength $bits] ? "PASS" : "FAIL"}]
  if {[llength $bits] == 0 || $listed != [llength $bits]} {
    lappend unlisted $named
  }
}

set listed_count [dict size $listed_clones]
item "clones in the database" [dict size $db_clones] \
  [expr {[dict size $db_clones] == $listed_count ? "PASS" : "FAIL"}]
item "clones in the list" $listed_count \
  [expr {[dict exists $summary clones] && [dict get $summary clones] == $listed_count ? "PASS" : "FAIL"}]
set cloned_registers [llength [lsort -unique [dict values $listed_clones]]]
item "registers with clones in the list" $cloned_registers \
  [expr {[dict exists $summary "registers cloned"] && [dict get $summary "registers cloned"] == $cloned_registers ? "PASS" : "FAIL"}]

# ----------------------------------------------------------------------------
# Loads of every driver
# ----------------------------------------------------------------------------
# Loads are counted through buffers and inverters, so a repeater tree added
# after cloning does not hide them. A port counts as one load.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV)[^_]*_ASAP7_} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc traced_loads {net visited} {
  upvar 1 $visited seen
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      incr count
      continue
    }
    if {[info exists seen([$inst getName])]} {
      continue
    }
    set seen([$inst getName]) 1
    foreach next [output_nets $inst] {
      incr count [traced_loads $next seen]
    }
  }
  return $count
}

puts ""
puts [format "%-64s %6s %7s  %s" driver direct traced result]
set most 0
foreach name [lsort -unique $listed_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set direct 0
  set traced 0
  foreach net [output_nets $inst] {
    array unset seen
    incr direct [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr direct
      }
    }
    incr traced [traced_loads $net seen]
  }
  set loads [expr {max($direct, $traced)}]
  set most  [expr {max($most, $loads)}]
  set result [expr {$loads <= $limit && [llength [output_nets $inst]] > 0 ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set failed 1
  }
  puts [format "%-64s %6d %7d  %s" $name $direct $traced $result]
}
puts ""
item "drivers listed" [llength [lsort -unique $listed_drivers]] PASS
item "most loads on a driver (limit $limit)" $most [expr {$most <= $limit ? "PASS" : "FAIL"}]

set result [expr {$failed ? "FAIL" : "PASS"}]
puts "CLONE LOADS $result: [dict size $db_clones] clones in the database, $listed_count in [file tail $list_file],\
  at most $most loads on a driver (limit $limit)[expr {[llength $unlisted] ? ", named registers not in the list: $unlisted" : ""}]"
exit [expr {$failed ? 1 : 0}]
