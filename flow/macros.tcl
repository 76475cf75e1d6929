# ============================================================================
# macros.tcl  SRAM arrangement in upright columns and edge rows
# ============================================================================

set block      [ord::get_db_block]
set row_height 3.78

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

# Upright columns from west to east. Each line gives the column, the side
# its pins face, the band of logic that it faces, and its macros from south
# to north by master and instance name. Each bank's credit macros face one
# another across the bank channel, with bank 0 and 2 in the north half.
set column_plan {
    evc_column     east evc     {RM_IHPSG13_1P_256x48_c2_bm_bist u_evcbank.u_params.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist u_evcbank.u_credit.*}
    params_column  west evc     {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?1?.u_qbank.u_params.*}
                                {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?0?.u_qbank.u_params.*}
    committed_01   east bank_01 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?1?.u_qbank.u_committed_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?0?.u_qbank.u_committed_credit.*}
    peak_01        west bank_01 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?1?.u_qbank.u_peak_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?0?.u_qbank.u_peak_credit.*}
    committed_23   east bank_23 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?3?.u_qbank.u_committed_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?2?.u_qbank.u_committed_credit.*}
    peak_23        west bank_23 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?3?.u_qbank.u_peak_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?2?.u_qbank.u_peak_credit.*}
}

# Macros that lie flat against the north and south edges in the east,
# pins facing the ends of the bank channels
set row_plan {
    north {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?2?.u_qbank.u_params.*}
    south {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?3?.u_qbank.u_params.*}
}

# Logic of each band, by instance name, which sizes its width. The west
# band holds every unit that is not a bank.
set band_units {
    west    {u_ports.* u_front.* u_status.* u_ahb.* u_cfg.* u_cfg_cdc.* u_sweep.* u_init.* u_reset_sync.*}
    evc     {u_evcbank.*}
    bank_01 {g_bank?0?.* g_bank?1?.*}
    bank_23 {g_bank?2?.* g_bank?3?.*}
}

# An upright macro turned R90 has its pins on the east side, R270 on the
# west side. A flat macro stands R0 with pins down at the north edge and MX
# with pins up at the south edge.
set upright_orientation {east R90 west R270}
set row_orientation     {north R0 south MX}

# Rotated macros stand 3 um apart, because their Metal4 supply bars reach
# both long sides. The same gap separates the two macros of a column.
set macro_gap 3.0

# The halo keeps 1.8 um of PWell between the cells' NWell and a macro's
# (rule NW.b1). With 2 um the NWell of the cells beside a macro stood
# 1.39 um from the macro's own.
set pin_halo 3.0

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}

proc find_macro {macro_insts query} {
    lassign $query master pattern
    set found {}
    foreach inst $macro_insts {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: $master $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

set columns {}
foreach {name side band south north} $column_plan {
    lappend columns [list $name $side $band [find_macro $macro_insts $south] [find_macro $macro_insts $north]]
}
set rows {}
foreach {edge query} $row_plan {
    lappend rows [list $edge [find_macro $macro_insts $query]]
}

if {[llength $macro_insts] != 2 * [llength $columns] + [llength $rows]} {
    error "macros: the design holds [llength $macro_insts] macros, the plan [expr {2 * [llength $columns] + [llength $rows]}]"
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Upright, a macro's width is its drawn height and its height its drawn width.
proc upright_width {inst} {
    expr {[[$inst getMaster] getHeight] / 1e3}
}

proc upright_height {inst} {
    expr {[[$inst getMaster] getWidth] / 1e3}
}

set column_widths {}
set column_heights {}
foreach column $columns {
    lassign $column name side band south north
    lappend column_widths [expr {max([upright_width $south], [upright_width $north])}]
    lappend column_heights [expr {[upright_height $south] + $macro_gap + [upright_height $north]}]
}

# Cell area of each band's units, every flop counted as its scan twin
proc band_area {block patterns scan_twin} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {1 ni [lmap pattern $patterns {string match $pattern $name}]} {
            continue
        }
        if {[dict exists $scan_twin [$master getName]]} {
            set master [$db findMaster [dict get $scan_twin [$master getName]]]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}
