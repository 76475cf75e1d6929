# ============================================================================
# setup.tcl  Libraries, design and timing setup for every stage
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Stages behind the clock tree time the slow and the fast corner together.
if {[info exists ::env(FLOW_CORNERS)]} {
    define_corners {*}$::env(FLOW_CORNERS)
    foreach corner $::env(FLOW_CORNERS) {
        set corner_libs [string toupper $corner]
        read_liberty -corner $corner $::env(LIB_$corner_libs)
        foreach lib $::env(MACRO_LIBS_$corner_libs) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $::env(LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Floorplan settings of the block that this build lays out
source flow/blocks/$::env(FLOW_BLOCK).tcl

if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(DESIGN_TOP)
} elseif {[info exists ::env(FLOW_DEF)]} {
    read_def $::env(FLOW_DEF)
} else {
    read_db $::env(FLOW_DB)
}

# Port budgets count from the tree's mean arrival once it stands.
if {[info exists ::env(FLOW_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Parasitics and cells
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates follow the kit's extraction rules, with which sign-off extracts,
# because the layer figures alone read long routed wires 27 to 41% light.
set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
