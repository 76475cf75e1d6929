# ============================================================================
# scan_swap.tcl  Swap of every flop for its scan twin
# ============================================================================

# The scan twins have two more pins, so a flop cannot change master in place.
# Each is made anew under its own name with the same connections, and its
# scan enable joins scan_en. Scan data stays open until the chains are
# stitched after the first placement.
set block       [ord::get_db_block]
set enable_net  [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        continue
    }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master]] $name]
    foreach {pin net} $links {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "scan_swap: $plain flops have no scan twin"
}
puts "scan_swap: $swapped flops swapped"
