# ============================================================================
# layout_netlist.tcl  Verilog netlist of a placed or routed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

read_def $::env(NETLIST_DEF)

write_verilog $::env(NETLIST_OUT)
