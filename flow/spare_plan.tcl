# ============================================================================
# spare_plan.tcl  Spare cell mix and group grid
# ============================================================================

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

# Cells of one group by kind. A band group holds one of each common gate,
# and its flop only in the flop rows. The front group is placed after the
# scan chains are stitched, so it holds no flop. It is sized to the
# signed-overhead patch of revision 3, a borrow over cost bits 14 to 8 and
# a clamp of all 15 bits. It holds about twice each rare kind that the patch
# needs, as about a fifth of the spares end up with a signal wire over their
# output pin, which a metal-only change cannot move.
set spare_mix {
    nand2  sg13g2_nand2_1    1  3
    nor2   sg13g2_nor2_1     1  5
    and2   sg13g2_and2_1     1  26
    or2    sg13g2_or2_1      1  1
    xor2   sg13g2_xor2_1     1  10
    xnor2  sg13g2_xnor2_1    1  3
    aoi21  sg13g2_a21oi_1    1  1
    oai21  sg13g2_o21ai_1    1  1
    mux2   sg13g2_mux2_1     1  1
    and3   sg13g2_and3_1     0  4
    nand3  sg13g2_nand3_1    0  6
    nor3   sg13g2_nor3_1     0  5
    nor4   sg13g2_nor4_1     0  3
    nor2b  sg13g2_nor2b_1    0  6
    inv1   sg13g2_inv_1      1  3
    inv4   sg13g2_inv_4      1  1
    buf1   sg13g2_buf_1      1  2
    buf4   sg13g2_buf_4      1  2
    flop   sg13g2_sdfrbpq_1  1  0
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Band groups stand on the centre line of the west band and of each
# channel, in five rows a fifth of the core height apart. Rows are counted
# from the south.
set spare_rows      5
set spare_flop_rows {2 4}

# The kit's fanout limit of 8 binds tie cells too.
set tie_fanout 8

# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------

# Kinds and cells of one group, ties last: group type (band or front), row
proc spare_group_cells {type row} {
    set cells {}
    set low_pins 0
    set flops 0
    foreach {kind master band front} $::spare_mix {
        set count [expr {$type eq "front" ? $front : $band}]
        if {$kind eq "flop" && $type ne "front" && $row ni $::spare_flop_rows} {
            set count 0
        }
        set cell [[ord::get_db] findMaster $master]
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list $kind $master]
            if {$kind eq "flop"} {
                incr flops
                incr low_pins
                continue
            }
            foreach mterm [$cell getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    incr low_pins
                }
            }
        }
    }
    for {set n 0} {$n < ($low_pins + $::tie_fanout - 1) / $::tie_fanout} {incr n} {
        lappend cells [list tielo sg13g2_tielo]
    }
    for {set n 0} {$n < ($flops + $::tie_fanout - 1) / $::tie_fanout} {incr n} {
        lappend cells [list tiehi sg13g2_tiehi]
    }
    return $cells
}

# Area of every spare and its ties, in um2: band count
proc spare_area {bands} {
    set area 0.0
    set groups [list [list front 0]]
    foreach band $bands {
        for {set row 1} {$row <= $::spare_rows} {incr row} {
            lappend groups [list band $row]
        }
    }
    foreach group $groups {
        foreach cell [spare_group_cells {*}$group] {
            set master [[ord::get_db] findMaster [lindex $cell 1]]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    return $area
}
