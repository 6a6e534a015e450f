# ----------------------------------------------------------------------------
# grade.tcl  Speed grades of the block, shared by both mode constraints
# ----------------------------------------------------------------------------
# One table gives each grade's core period and core-clock port budgets (ps),
# so that the grades' constraints of a mode differ only by this selection
# (doc/specification.rst, sections "Clocking" and "Timing"). SABANG_GRADE
# names the grade; a mode's constraints fail to read without it.
#
#   grade  period  in_*, scan in/out, scan_en  out_*
#   1066   937.5   375 (40.0%)                  470 (50.1%)
#   1200   833.3   334 (40.1%)                  418 (50.2%)
#
# The flow implements against grade 1200; both grades are signed off on the
# one layout.

if {![info exists ::env(SABANG_GRADE)]} {
  error "SABANG_GRADE is not set: the mode constraints need a speed grade (1066 or 1200)"
}
switch -- $::env(SABANG_GRADE) {
  1066 {
    set core_period 937.5
    set core_in     375
    set core_out    470
  }
  1200 {
    set core_period 833.3
    set core_in     334
    set core_out    418
  }
  default {
    error "SABANG_GRADE $::env(SABANG_GRADE) is not a speed grade (1066 or 1200)"
  }
}
