# ============================================================================
# macros.tcl  SRAM arrangement in upright columns and edge rows
# ============================================================================

set block      [ord::get_db_block]
set row_height 3.78

# ----------------------------------------------------------------------------
# Orientation and spacing
# ----------------------------------------------------------------------------

# The arrangement itself, column_plan, row_plan and band_units, comes from
# the block's settings file.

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
