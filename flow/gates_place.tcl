# ============================================================================
# gates_place.tcl  Clock gates at the middle of their registers
# ============================================================================

# The placer pulls a gate toward the register that makes its enable, up to
# 500 um from the registers that it clocks. Each gate moves to the median
# of its registers, so its subtree starts among them and its enable wire
# takes the distance instead. The detailed placement that follows
# legalizes it.
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "gates place: [$inst getName] clocks nothing"
    }
    $inst setLocation [median $xs] [median $ys]
    incr moved
}
puts "gates place: $moved clock gates moved to their registers"
