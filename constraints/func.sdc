# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# The speed grade's period and port budgets ($core_period, $core_in, $core_out)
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
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period 5000  [get_ports clk_reg]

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
# clk_core: symbol input and corrected output
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_edge -max $core_in [get_ports in_*]
set_input_delay  {*}$core_edge -min 0   [get_ports in_*]

set_output_delay {*}$core_edge -max $core_out [get_ports out_*]
set_output_delay {*}$core_edge -min 0   [get_ports out_*]

# ----------------------------------------------------------------------------
# clk_core: scan chains 0 to 6 and scan enable
# ----------------------------------------------------------------------------
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge -max $core_in $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max $core_in $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out

# Scan enable reaches both domains but is timed against the core clock, which
# clocks nearly all of its loads.
set_input_delay  {*}$core_edge -max $core_in [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0   [get_ports scan_en]

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode holds scan_en low; shift mode times it in its own SDC.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that hold repair sees the shift paths.
  # Its setup paths would be timed from the mean clock arrival into clock-gate
  # and flop enables that sit early on the tree, a case that functional mode
  # never has, so only their hold is kept.
  set_false_path -setup -from [get_ports scan_en]
  # Chain 7 is clocked by clk_reg, so scan enable also gets a hold relation to
  # that clock, as it has in shift mode.
  set_input_delay {*}$reg_edge -min 0 -add_delay [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# clk_reg: register port and scan chain 7
# ----------------------------------------------------------------------------
set_input_delay  {*}$reg_edge -max 2250 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_edge -min 0    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_edge -max 2250 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0    [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_edge -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0    [get_ports {scan_out[7]}]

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
# The clocks are asynchronous. Every crossing is a four-phase handshake into a
# synchronizer with held data, so one core period bounds request and data skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Same bound for the requests and held data going into the core domain.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The handshake, not the clock edges, orders each capture, so functional mode
# does not check hold between the clocks. The flow keeps that check, with both
# clocks' first edges at 0 as in a shift-mode capture cycle, so that repair
# meets that mode's crossing hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
}
