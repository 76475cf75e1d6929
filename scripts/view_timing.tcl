# ============================================================================
# view_timing.tcl  Timing of one Liberty view inside a flop wrapper
# ============================================================================

read_liberty $::env(CELL_LIB)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design hts_wrapper

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 6.4  [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
# The clocks stay ideal, as in a chip before its clock tree, so the view's
# registers and the wrapper's are clocked together.
set_clock_groups -asynchronous -group clk -group hclk

# Only the paths through the block are of interest, and the wrapper's own
# ports are left out of timing.
set_false_path -from [get_ports d*]
set_false_path -to [get_ports q*]

# The block's outputs are loaded as the port budgets assume.
set_load $::env(VIEW_LOAD) [get_nets -of_objects [get_pins -of_objects [get_cells u_block] -filter "direction == output"]]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
foreach pin {chg_valid chg_ready hsel hrdata[0] hresetn} {
    report_checks -path_delay min_max -through [get_pins u_block/$pin] -format end -digits 3
}
report_check_types -max_slew -max_capacitance -violators
