# ============================================================================
# meco_final.tcl  Views and timing of the metal ECO layout
# ============================================================================

source flow/setup.tcl
source $::env(MECO_PATCH)
source flow/meco_report.tcl

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)

check_placement
check_antennas -report_file $reports/meco_final_antennas.rpt

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

write_db $out.odb
write_def $out.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out.v
write_abstract_lef -bloat_occupied_layers $out.lef

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage after
