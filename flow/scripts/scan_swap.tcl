# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its scan twin
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of the same drive and flavour, under its own
# name. Until the chains are stitched, a flop shifts from its own output, which
# keeps the flop's function and gives the scan input a realistic load.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set name        [$flop getName]
  set nets        {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain > 0} {
  error "scan_swap: $plain flops have no scan twin"
}
puts "Scan swap: $swapped flops replaced by SDFH"
