# ============================================================================
# views.tcl  Timing view or mode constraints at one corner
# ============================================================================

source flow/setup.tcl

set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# Each corner's view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
if {[info exists ::env(FLOW_LIB)]} {
    write_timing_model -corner $::env(FLOW_CORNERS) -library_name $::env(FLOW_LIB_NAME) $::env(FLOW_LIB)

    # Mean clock arrival at the registers, which the port budgets count from
    set arrival [open $::env(FLOW_LIB).arrival w]
    foreach clock {clk hclk} {
        puts $arrival "$clock [format %.4f [mean_clock_arrival $clock]]"
    }
    close $arrival
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

if {[info exists ::env(FLOW_SDC)]} {
    write_sdc -map_hpins $::env(FLOW_SDC)
}
