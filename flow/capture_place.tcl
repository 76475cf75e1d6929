# ============================================================================
# capture_place.tcl  SRAM read capture flops beside their pins
# ============================================================================

# An SRAM's read data arrives about 5.4 ns after its clock, so the flop that
# captures a read-data pin stands beside the pin, within the 100 um of the
# plan. Timing-driven placement pulled some 360 um toward their readers,
# and the buffers that repair then put on those wires broke the pins' 64 fF
# limit. Each flop that a read-data pin drives moves to the point just
# outside the macro nearest the pin, and detailed placement legalizes it.
set gap 6000

set moved 0
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Step out of the macro across the edge that the pin lies on.
        set to_edge [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $to_edge] 0] distance x y

        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $macro || ![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} {
                continue
            }
            $inst setLocation $x $y
            incr moved
        }
    }
}
puts "capture place: $moved capture flops moved beside their SRAM pins"
