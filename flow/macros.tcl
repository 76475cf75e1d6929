# ============================================================================
# macros.tcl  SRAM column plan and channel heights
# ============================================================================

set block      [ord::get_db_block]
set row_height 3.78

# ----------------------------------------------------------------------------
# Column order
# ----------------------------------------------------------------------------

# From north to south, each line is one channel: its kind, then the macro
# above it (R0, pins down) and the macro below it (MX, pins up), each given
# by master and instance name.
set column_plan {
    bank  {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?0?.u_qbank.u_committed_credit.*}
          {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?0?.u_qbank.u_peak_credit.*}
    param {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?0?.u_qbank.u_params.*}
          {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?1?.u_qbank.u_params.*}
    bank  {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?1?.u_qbank.u_committed_credit.*}
          {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?1?.u_qbank.u_peak_credit.*}
    evc   {RM_IHPSG13_2P_256x32_c2_bm_bist u_evcbank.u_credit.*}
          {RM_IHPSG13_1P_256x48_c2_bm_bist u_evcbank.u_params.*}
    bank  {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?2?.u_qbank.u_peak_credit.*}
          {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?2?.u_qbank.u_committed_credit.*}
    param {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?2?.u_qbank.u_params.*}
          {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?3?.u_qbank.u_params.*}
    bank  {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?3?.u_qbank.u_peak_credit.*}
          {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?3?.u_qbank.u_committed_credit.*}
}

set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}

set channels {}
foreach {kind upper lower} $column_plan {
    set pair {}
    foreach query [list $upper $lower] {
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
        lappend pair [lindex $found 0]
    }
    lappend channels [list $kind {*}$pair]
}

if {[llength $macro_insts] != 2 * [llength $channels]} {
    error "macros: the design holds [llength $macro_insts] macros, the column plan [expr {2 * [llength $channels]}]"
}

# ----------------------------------------------------------------------------
# Channel heights
# ----------------------------------------------------------------------------

# A channel takes the wires of every macro pin that is not tied, all running
# west to its mouth, and the flops that sit at those pins. Metal3 and Metal5
# give 18 horizontal tracks in a row, of which half are counted, and the
# flops are counted at half the row density so that the bank logic fits
# beside them. A clock pin's flops and an open output's lone net do not count.
set tracks_per_row 9
set flop_density   0.5
set least_rows     8

# The halo keeps 1.8 um of PWell between the cells' NWell and a macro's
# (rule NW.b1). With 2 um the NWell of the cells beside a macro stood
# 1.39 um from the macro's own.
set pin_halo       3.0

set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / 1e6}]

set channel_rows {}
set channel_figures {}
foreach channel $channels {
    lassign $channel kind upper lower
    set wires 0
    set flops [dict create]
    foreach inst [list $upper $lower] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            set tied 0
            set pin_flops {}
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[string match sg13g2_tie* [$master getName]]} {
                    set tied 1
                }
                if {[string match sg13g2_*dfrb* [$master getName]] && [[$other getMTerm] getName] in {D Q Q_N}} {
                    lappend pin_flops [[$other getInst] getName]
                }
            }
            if {$tied} {
                continue
            }
            incr wires
            foreach flop $pin_flops {
                dict set flops $flop 1
            }
        }
    }
    set length [expr {min([[$upper getMaster] getWidth], [[$lower getMaster] getWidth]) / 1e3}]
    set flop_area [expr {[dict size $flops] * $scan_area}]
    set route_rows [expr {int(ceil(double($wires) / $tracks_per_row))}]
    set cell_rows [expr {int(ceil($flop_area / ($length * $row_height * $flop_density)))}]
    set rows [expr {max($route_rows, $cell_rows, $least_rows)}]
    lappend channel_rows $rows
    lappend channel_figures [list $kind [$upper getName] [$lower getName] $wires [dict size $flops] $route_rows $cell_rows $rows]
}

# Heights from the bottom of the core, for the given rows of each channel.
# The lowest macro stands on the south edge, and each channel starts on a
# row boundary at least the pin halo above the macro below it. The macros of
# neighbouring channels stand one pin halo apart, because their Metal4
# supply pins reach the macro edge and would short VDD to VSS where they
# abut.
proc column_walk {channels channel_rows row_height pin_halo} {
    set places {}
    set y 0.0
    foreach channel [lreverse $channels] rows [lreverse $channel_rows] {
        lassign $channel kind upper lower
        if {[llength $places]} {
            set y [expr {$y + $pin_halo}]
        }
        lappend places [list $lower MX $y]
        set y [expr {$y + [[$lower getMaster] getHeight] / 1e3}]
        set bottom [expr {ceil(($y + $pin_halo) / $row_height - 1e-6) * $row_height}]
        set top [expr {$bottom + $rows * $row_height}]
        set y [expr {$top + $pin_halo}]
        lappend places [list $upper R0 $y]
        set y [expr {$y + [[$upper getMaster] getHeight] / 1e3}]
    }
    return [list $y $places]
}

lassign [column_walk $channels $channel_rows $row_height $pin_halo] column_height column_places
