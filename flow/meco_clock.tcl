# ============================================================================
# meco_clock.tcl  Nets of the clock trees, traced from the clock ports
# ============================================================================

# Clock nets by name, from each clock port through the buffers, inverters
# and clock gates of its tree down to the sinks
proc clock_tree_nets {block} {
    set nets [dict create]
    set queue {}
    foreach port {clk hclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "clock port $port is not in the layout"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match {sg13g2_*[bi][un][fv]_*} [[$inst getMaster] getName]]
                && ![string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}
