# ============================================================================
# meco_report.tcl  Timing reports around the metal ECO patch
# ============================================================================

proc report_stage {stage} {
    set reports $::reports
    set pins [get_pins -of_objects [get_nets [dict values $::patch_inputs]] -filter "direction == output"]
    report_worst_slack -max -digits 3                                         > $reports/meco_${stage}_slack.rpt
    report_worst_slack -min -digits 3                                         >> $reports/meco_${stage}_slack.rpt
    foreach corner $::env(FLOW_CORNERS) {
        report_checks -path_delay max -corner $corner -through $pins -group_path_count 5 -fields {slew cap fanout} \
            > $reports/meco_${stage}_patch_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 > $reports/meco_${stage}_hold_$corner.rpt
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/meco_${stage}_drv.rpt
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
