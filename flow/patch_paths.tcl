# ============================================================================
# patch_paths.tcl  Slack of the paths that the revision 3 patch lengthens
# ============================================================================

source flow/setup.tcl

set reports $::env(FLOW_REPORTS)

read_spef $::env(PATCH_SPEF)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Every path through the unsigned cost sum and the overhead's sign bit, at
# the slow corner
set nets [get_nets {u_front.cost_sum[*] u_front.overhead_sign}]
if {[llength $nets] != 16} {
    error "patch paths: [llength $nets] patch nets found, 16 expected"
}
set drivers [get_pins -of_objects $nets -filter "direction == output"]
report_checks -path_delay max -through $drivers -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $reports/patch_paths_slow.rpt
set path_slack [get_property [lindex [find_timing_paths -path_delay max -through $drivers] 0] slack]
set summary [open $reports/patch_paths_slack.rpt w]
puts $summary [format "worst slack through the patch nets %.3f ns" $path_slack]
close $summary
report_worst_slack -max -digits 3 >> $reports/patch_paths_slack.rpt
