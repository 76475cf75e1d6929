# ============================================================================
# views.tcl  Timing model and constraints of one corner
# ============================================================================

source flow/setup.tcl

set out $::env(FLOW_OUT)
set corner $::env(FLOW_CORNERS)

set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# Each corner's model is written in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output.
write_timing_model -corner $corner -library_name hts_$corner $out.lib

if {$corner eq "slow"} {
    write_sdc -map_hpins $::env(FLOW_SDC_OUT)
}
