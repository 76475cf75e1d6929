# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Follows a clock net back through clock gates and buffers to its port.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by $master"
        }
    }
}

# ----------------------------------------------------------------------------
# Chain elements
# ----------------------------------------------------------------------------

# A synchronizer's first stage and the stage behind it form one element,
# so a chain never ends on a first stage and the first stage feeds only the
# stage behind it.
set first_stages {}
set followers [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match *sync.first_stage* [string map {\\ {}} [$inst getName]]]} {
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            error "scan_stitch: synchronizer stage [$inst getName] feeds [llength $loads] flops"
        }
        lappend first_stages [list $inst [lindex $loads 0]]
        dict set followers [lindex $loads 0] 1
    }
}

set elements [dict create clk {} hclk {}]
foreach stages $first_stages {
    set domain [clock_port [[[lindex $stages 0] findITerm CLK] getNet]]
    dict lappend elements $domain $stages
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $followers $inst] || [string match *sync.first_stage* [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $elements $domain]} {
        error "scan_stitch: flop [$inst getName] is clocked from $domain"
    }
    dict lappend elements $domain [list $inst]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Elements are taken in bands across the die, alternately west to east and
# east to west, and the bands are cut into chains of equal length.
set band 60.0

proc element_place {element} {
    set box [[lindex $element 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]
}

proc band_order {elements band} {
    set keyed {}
    foreach element $elements {
        lassign [element_place $element] x y
        set row [expr {int(floor($y / $band))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $element]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc split_chains {elements count} {
    set total 0
    foreach element $elements {
        incr total [llength $element]
    }
    set chains {}
    set chain {}
    set done 0
    foreach element $elements {
        lappend chain $element
        incr done [llength $element]
        if {[llength $chains] < $count - 1 && $done >= $total * ([llength $chains] + 1) / $count} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

set chain_plan {}
set chain 0
foreach part [split_chains [band_order [dict get $elements clk] $band] 7] {
    lappend chain_plan $chain $part
    incr chain
}
lappend chain_plan 7 [band_order [dict get $elements hclk] $band]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]
}

proc output_net {inst name} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] $name]
        $iterm connect $net
    }
    return $net
}

set record [open $::env(FLOW_REPORTS)/scan_chains.txt w]
foreach {chain part} $chain_plan {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # The chain ends at the element nearest its scan output.
    lassign [port_place $scan_out] out_x out_y
    lassign [element_place [lindex $part 0]] first_x first_y
    lassign [element_place [lindex $part end]] last_x last_y
    if {hypot($first_x - $out_x, $first_y - $out_y) < hypot($last_x - $out_x, $last_y - $out_y)} {
        set part [lreverse $part]
    }
    set flops [concat {*}$part]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    set position 0
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set net [output_net $flop "scan_${chain}_$position"]
        puts $record "$chain $position [$flop getName]"
        incr position
    }

    # The scan output was tied low through a buffer until now, and what
    # drove it goes.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            set master [[$driver getMaster] getName]
            if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf* $master]} {
                break
            }
            set next [expr {[string match sg13g2_buf* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            set old $next
        }
    }
    $scan_out connect $net
    puts "scan_stitch: chain $chain holds [llength $flops] flops"
}
close $record

foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        error "scan_stitch: flop [$inst getName] is on no chain"
    }
}
