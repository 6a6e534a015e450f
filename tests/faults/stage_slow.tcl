# ----------------------------------------------------------------------------
# stage_slow.tcl  Deliberate test bug: delay chains before one stage
# ----------------------------------------------------------------------------
# Usage: DATABASE=x.odb [STAGE=unit:n] openroad -no_init -exit tests/faults/stage_slow.tcl
# The database is rewritten in place, so give it a copy of the build.

set_thread_count 4
set database $::env(DATABASE)
set stage    evu0:2
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
lassign [split $stage :] wanted_unit wanted_stage
read_db $database
set db    [ord::get_db]
set block [ord::get_db_block]

# Registers of the stage
# Names follow the stage balance check: the unit is a path component and the
# stage is the _s<n> suffix of the register.
set endpoints {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set register [regsub {\$_[A-Za-z0-9_]*$} [$inst getName] {}]
  set register [regsub {(\\?\[[0-9]+\\?\])+$} $register {}]
  set path [split $register .]
  if {[regexp "_s${wanted_stage}\$" [lindex $path end]] && $wanted_unit in [lrange $path 0 end-1]} {
    lappend endpoints $inst
  }
}

# Four hold buffers before each D pin
# The chain sits on the register's own spot, so placement-estimated wires stay
# short and nearly all of the added delay comes from the cells.
set buffer [$db findMaster HB4xp67_ASAP7_75t_R]
set index  0
foreach register $endpoints {
  set data [$register findITerm D]
  set net  [$data getNet]
  lassign [$register getLocation] x y
  for {set step 0} {$step < 4} {incr step} {
    set cell [odb::dbInst_create $block $buffer stage_slow_${index}_$step]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block stage_slow_${index}_$step]
    [$cell findITerm Y] connect $net
  }
  $data disconnect
  $data connect $net
  incr index
}
puts "stage $stage: [llength $endpoints] registers, [expr {4 * $index}] [$buffer getName] added"

write_db $database
