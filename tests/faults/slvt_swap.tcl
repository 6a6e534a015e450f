# ----------------------------------------------------------------------------
# slvt_swap.tcl  Deliberate test bug: RVT cells swapped to SLVT
# ----------------------------------------------------------------------------
# Usage: DATABASE=x.odb openroad -no_init -exit tests/faults/slvt_swap.tcl
# The database is rewritten in place, so give it a copy of the build.

set_thread_count 4
set database $::env(DATABASE)
read_db $database
set db    [ord::get_db]
set block [ord::get_db_block]

# Every RVT cell with an SLVT twin is swapped, which lifts the share past the
# 28% bar from any build (RVT is about half of the cells).
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped RVT cells to SLVT"

write_db $database
