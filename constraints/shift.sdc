# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# The speed grade's core period ($core_period), which bounds the crossings
# from the table beside this file, or in the project's constraints where the
# flow reads a copy of this file from its results
set grade_table [file join [file dirname [info script]] grade.tcl]
if {![file exists $grade_table] && [info exists ::env(PROJECT_ROOT)]} {
  set grade_table [file join $::env(PROJECT_ROOT) constraints grade.tcl]
}
source $grade_table

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical-only, so their own arcs carry 10% each way.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [get_ports out_*]
set_load 5  [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

set core_edge [at_mean_arrival clk_core]
set reg_edge  [at_mean_arrival clk_reg]

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ----------------------------------------------------------------------------
# clk_reg ports
# ----------------------------------------------------------------------------
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

set_input_delay  {*}$reg_edge -max 4000 $reg_inputs
set_input_delay  {*}$reg_edge -min 0    $reg_inputs
set_output_delay {*}$reg_edge -max 4000 $reg_outputs
set_output_delay {*}$reg_edge -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Scan enable is not held by case analysis here, so that its edge is timed to
# every scan flop and clock-gate test enable within one shift period, and the
# capture through each flop's data input is timed at the shift clock as well.
# The tester moves it in phase with both clocks, so it carries a delay on each
# and every enable's hold is checked against its own clock.
set_input_delay  {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0    [get_ports scan_en]
set_input_delay  {*}$reg_edge  -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$reg_edge  -min 0    -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is asserted without regard to either clock and enters only its own
# two-flop synchronizer, so one core period bounds the wire to the first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# An asynchronous input has no hold relation to the capturing clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ----------------------------------------------------------------------------
# No chain crosses between the clocks, and the functional bound of one core
# period is kept on the handshake paths, which start at registers. Scan enable
# is left out of the bound, so that its edge is timed into the other domain
# over the shift period, as the tester runs both clocks in phase.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_reg]
# Same bound for the requests and held data going into the core domain.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_reg] -to [get_clocks clk_core]
# A capture cycle clocks both domains on one tester edge, so hold between
# their registers is checked, with no exception. Scan enable has the same
# minimum delay on both clocks, so its hold into either domain is that
# domain's own check.
