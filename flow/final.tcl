# ============================================================================
# final.tcl  Final layout, extraction and timing at both corners
# ============================================================================

source flow/setup.tcl

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

# The DEF and the database are written ahead of extraction, which drops the
# router's patches.
check_placement
write_db $out.odb
write_def $out.def

# Fill cells hold no logic, so the netlist leaves them out.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out.v
write_abstract_lef -bloat_occupied_layers $out.lef

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

report_worst_slack -max                                                      > $reports/final_slack.rpt
report_worst_slack -min                                                      >> $reports/final_slack.rpt
report_tns -max                                                              >> $reports/final_slack.rpt
report_tns -min                                                              >> $reports/final_slack.rpt
foreach corner $::env(FLOW_CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew fanout} > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew fanout} > $reports/final_hold_$corner.rpt
}
report_clock_latency -digits 3                                               > $reports/final_latency.rpt
report_clock_skew -digits 3                                                  > $reports/final_skew.rpt
report_design_area                                                           > $reports/final_area.rpt
report_cell_usage                                                            > $reports/final_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators         > $reports/final_drv.rpt

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One line a spare cell or tie, with its group and the centre of its place
set listing [open $reports/spares.csv w]
puts $listing "group,kind,name,cell,x_um,y_um"
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} {
        set box [$inst getBBox]
        puts $listing [format "%s,%s,%s,%s,%.2f,%.2f" $group $kind [$inst getName] [[$inst getMaster] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
    }
}
close $listing
