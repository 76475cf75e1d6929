# ============================================================================
# global_route.tcl  Global routing, repair, antennas and fill
# ============================================================================

source flow/setup.tcl
if {$::env(RESERVE_SDC) ne ""} {
    read_sdc $::env(RESERVE_SDC)
}

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Metal2 carries the cells' pin access and the SRAM pin escapes, so it keeps
# the most room, and the detailed router runs far faster for it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max                                                      > $reports/grt_slack_before_repair.rpt
report_worst_slack -min                                                      >> $reports/grt_slack_before_repair.rpt
report_tns -max                                                              >> $reports/grt_slack_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------------

# Sign-off's slow corner read the long paths from the front end into the
# parameter SRAMs 0.35 ns later than this stage's estimate, so setup repair
# keeps 0.3 ns in hand.
set setup_margin 0.30
set hold_margin  0.10

# Sign-off's slow corner takes the extracted capacitance 12% up. It read a
# 310 um SRAM read-data wire at 69.1 fF against its 64 fF limit where the
# repair had kept it under 57.6 fF, so capacitance repair keeps 20% in hand.
# The slew margin is the block's own setting.
set slew_margin $repair_slew_margin
set cap_margin  20

global_route -start_incremental

# Data nets are repaired to the production ECO's 1.0 ns limit, not the base's
# 1.5 ns. The ECO's own repair priced buffers by placement and sign-off read
# some of its rerouted nets at 1.07 to 1.23 ns, so the base leaves it few
# nets to repair.
set_max_transition 1.0 [current_design]

# The test nets are freed for the slew repair, as in the clock tree stage.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Setup repair places its buffers by timing alone, and one such buffer took
# an SRAM read-data pin to 70 fF, so the limits are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Scan shift takes the link inputs with no minimum delay, 0.15 ns below the
# functional mode that this flow times, and sign-off read a link register's
# hold there at -0.005 ns. Hold repair takes them at the shift minimum.
set_input_delay -min 0.0 {*}[at_mean_arrival clk] [get_ports {chg_valid chg_queue[*] chg_evc[*] chg_port[*] chg_len[*]}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The diode is barred from every other repair, so only this step places it.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports/grt_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_worst_slack -max                                                      > $reports/grt_slack.rpt
report_worst_slack -min                                                      >> $reports/grt_slack.rpt
report_tns -max                                                              >> $reports/grt_slack.rpt
report_tns -min                                                              >> $reports/grt_slack.rpt
foreach corner $::env(FLOW_CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew fanout} > $reports/grt_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew fanout} > $reports/grt_hold_$corner.rpt
}
report_design_area                                                           > $reports/grt_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators         > $reports/grt_drv.rpt

write_db $out.odb
