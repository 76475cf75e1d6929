# ============================================================================
# synth.tcl  Synthesis of hts with gatesyn
# ============================================================================

set netlist  [lindex $argv 0]
set reports  [lindex $argv 1]
set sources  [lrange $argv 2 end]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, because the first library sets the units.
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
}

# Without the technology LEF the wires come from the library's wire load
# model, which more than doubles the netlist.
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Register policy
# ----------------------------------------------------------------------------

# Registers keep the RTL's names and polarity, and constant or equal ones
# are not merged, so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The stepping's revision, where the build names one, and the block's own
# design defines
set defines {}
if {[info exists ::env(HTS_REVISION)] && $::env(HTS_REVISION) ne ""} {
    lappend defines -define HTS_REVISION=$::env(HTS_REVISION)
}
if {[info exists ::env(DESIGN_DEFINES)]} {
    foreach define $::env(DESIGN_DEFINES) {
        lappend defines -define $define
    }
}
set top hts
if {[info exists ::env(DESIGN_TOP)]} {
    set top $::env(DESIGN_TOP)
}
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FUNC)

# The layout's reserve on the cost sum for the revision 3 change, so that
# the cost adder is built for it, where the block has one
if {[info exists ::env(RESERVE_SDC)] && $::env(RESERVE_SDC) ne ""} {
    read_sdc $::env(RESERVE_SDC)
}

# The clock gates are instantiated cells, and an idle one must stay.
set_dont_touch [get_cells -hierarchical *u_clock_gate*.u_cell]

# The revision straps keep their buffer and both tie cells, so that a later
# stepping can set each bit in metal.
set_dont_touch [get_cells -hierarchical *u_revision.u_bit*]

# The inner stages beside the netlist guide the equivalence check.
synthesize -effort $::env(SYNTH_EFFORT) -stages [file rootname $netlist]_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $reports
report_results                         > $reports/synth_results.rpt
report_cell_usage                      > $reports/synth_cells.rpt
report_design_area                     > $reports/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/synth_drv.rpt

write_netlist $netlist
