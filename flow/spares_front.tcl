# ============================================================================
# spares_front.tcl  Front spare group and revision straps
# ============================================================================

# The front group stands by the cells on the upper cost bits, as
# timing-driven placement left them. These bits come last out of the carry
# chain and carry the patch's longest paths, and the cost adder can end up
# on both sides of an SRAM column.
set patch_insts {}
for {set bit 8} {$bit < 15} {incr bit} {
    set net [$block findNet "u_front.cost_sum\[$bit\]"]
    if {$net eq "NULL"} {
        error "spares: patch net u_front.cost_sum\[$bit\] is missing"
    }
    foreach iterm [$net getITerms] {
        lappend patch_insts [$iterm getInst]
    }
}
lassign [mean_place $patch_insts] patch_x patch_y

set insts [make_group front front 0]
set width [block_width $insts]
set height [expr {[lindex [pack_block $insts $width] 0] * $row_height}]
lassign [place_block $insts $patch_x $patch_y $width] front_x front_y
puts [format "spares: front group at %.1f %.1f, %.1f um from the upper cost bits' mean place" \
    $front_x $front_y [expr {abs($front_x - $patch_x) + abs($front_y - $patch_y)}]]

# ----------------------------------------------------------------------------
# Revision straps
# ----------------------------------------------------------------------------

# Each strap's buffer stands between its two tie cells, so that moving its
# input from one tie to the other is a short metal change. The straps stand
# together beside the AHB read logic that takes their values.
set strap_insts {}
set readers {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach part {u_tie_high u_cell u_tie_low} {
        set inst [$block findInst u_ahb.u_revision.u_bit$bit.$part]
        if {$inst eq "NULL"} {
            error "spares: strap cell u_ahb.u_revision.u_bit$bit.$part is missing"
        }
        lappend strap_insts $inst
    }
    foreach iterm [[[[$block findInst u_ahb.u_revision.u_bit$bit.u_cell] findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend readers [$iterm getInst]
        }
    }
}
lassign [mean_place $readers] strap_x strap_y
set strap_width [expr {2 * [tcl::mathop::+ {*}[lmap inst [lrange $strap_insts 0 2] {[$inst getMaster] getWidth}]]}]
lassign [place_block $strap_insts $strap_x $strap_y $strap_width] x y
puts [format "spares: straps at %.1f %.1f, %.1f um from the mean place of their readers" \
    $x $y [expr {abs($x - $strap_x) + abs($y - $strap_y)}]]

global_connect
