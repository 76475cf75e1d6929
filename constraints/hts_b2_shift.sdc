# ============================================================================
# hts_b2_shift.sdc  Scan shift mode constraints of the two-bank derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.19 [get_clocks {clk hclk}]
# The derivative is built to the production stepping's 60 ps from the start.
set_clock_uncertainty -hold  0.06 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode bypasses the core reset synchronizer, so rst_n reaches every
# core register directly and is timed as a clocked input below.
set_case_analysis 1 [get_ports test_mode]
# Scan enable held high for the whole shift, which selects the scan data
# inputs, opens every clock gate and holds the SRAMs disabled.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation and electrical limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The production stepping's transition limit, on data and clock paths alike
set_max_transition 1.0 [current_design]
set_max_transition 1.0 -clock_path [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# clk: chains 0 to 6, scheduler link and core reset
# ----------------------------------------------------------------------------

set core_in  [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] chg_valid chg_queue[*] chg_evc[*] chg_port[*] chg_len[*]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] chg_ready sts_valid sts_word[*]}]

set_input_delay  {*}$core -max 16.0 $core_in
set_input_delay  {*}$core -min 0.0  $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0  $core_out

# ----------------------------------------------------------------------------
# hclk: chain 7 and AHB-Lite slave
# ----------------------------------------------------------------------------

set fabric_in  [get_ports {scan_in[7] hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set fabric_out [get_ports {scan_out[7] hreadyout hresp hrdata[*]}]

set_input_delay  {*}$fabric -max 16.0 $fabric_in
set_input_delay  {*}$fabric -min 0.0  $fabric_in
set_output_delay {*}$fabric -max 16.0 $fabric_out
set_output_delay {*}$fabric -min 0.0  $fabric_out

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The tester drives both clocks without a fixed phase and no chain crosses
# between them, so the functional crossings keep their one-period bound.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation between the two shift clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
