# ----------------------------------------------------------------------------
# pdn.tcl  Rails, M9 straps and SRAM connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Cell rails on M1 and M2 and vertical straps on M9, one of each net every
# 5.4 um. The M8 straps follow after this grid is built.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.35

add_pdn_connect -grid core -layers {M1 M2}

# The rails reach M9 through a stack at each crossing. A stack as wide as the
# strap would block every M3, M5 and M7 track under it, so each cut array is
# held to one column, whose landing pads block two or three tracks.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' M4 supply pins join the M9 straps above them by the same capped
# stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} -orient {R0 MY} -halo {2 2 2 2}

add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1 -cut_pitch {0.114 0.114}
