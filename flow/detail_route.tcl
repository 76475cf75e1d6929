# ============================================================================
# detail_route.tcl  Detailed routing of the globally routed design
# ============================================================================

source flow/setup.tcl

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)

set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Metal1 is left to the cells' pins, because a Metal1 wire along an SRAM's
# pin edge stood 0.19 um from the macro's wide Metal1 (rule M1.e, 0.22 um).
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    Metal5 \
    -output_drc           $reports/drt_violations.rpt \
    -verbose              1

check_antennas -report_file $reports/drt_antennas.rpt

write_db $out.odb
write_def $out.def
