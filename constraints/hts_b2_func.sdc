# ============================================================================
# hts_b2_func.sdc  Functional mode constraints of the two-bank derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 6.4  [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]

set_clock_uncertainty -setup 0.19 [get_clocks {clk hclk}]
# The derivative is built to the production stepping's 60 ps from the start.
set_clock_uncertainty -hold  0.06 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode is low in functional operation, so the core reset comes from its
# synchronizer and not straight from the pin.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift, so every flop takes its functional data
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# clk: scheduler link
# ----------------------------------------------------------------------------

set link_in  [get_ports {chg_valid chg_queue[*] chg_evc[*] chg_port[*] chg_len[*]}]
set link_out [get_ports {chg_ready sts_valid sts_word[*]}]

set_input_delay  {*}$core -max 4.16 $link_in
set_input_delay  {*}$core -min 0.15 $link_in
set_output_delay {*}$core -max 4.16 $link_out
set_output_delay {*}$core -min 0.0  $link_out

# ----------------------------------------------------------------------------
# clk: core reset and test ports
# ----------------------------------------------------------------------------

set core_test_in  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 4.16 $core_test_in
set_input_delay  {*}$core -min 0.0  $core_test_in
set_output_delay {*}$core -max 4.16 $core_test_out
set_output_delay {*}$core -min 0.0  $core_test_out

# rst_n asserts asynchronously and is released through the two-stage core
# synchronizer, so its path to the synchronizer only gets a delay bound.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset, which the synchronizer retimes.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite slave
# ----------------------------------------------------------------------------

set ahb_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$fabric -max 4.5 $ahb_in
set_input_delay  {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 4.5 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# ----------------------------------------------------------------------------
# hclk: scan chain 7
# ----------------------------------------------------------------------------

set_input_delay  {*}$fabric -max 6.5 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 6.5 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The configuration handshake and the ready flag cross through synchronizers
# and held words, so each direction is bounded to one clk period.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
