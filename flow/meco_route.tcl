# ============================================================================
# meco_route.tcl  Routing of the metal ECO's touched nets alone
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# The router rips up and moves the wires of neighbouring nets, whatever their
# wire type or dont_touch mark, but leaves special wiring alone. Every net
# that the patch leaves as it was is therefore made special here, with its
# wires as special wires, and only the touched nets are left to route. The
# session starts from the DEF, as the conversion is known to crash on a
# database read from its .odb file.
read_def $::env(MECO_PATCHED_DEF)

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]

set touched [dict create]
set listing [open $::env(MECO_TOUCHED)]
foreach name [split [string trim [read $listing]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "MECO route: touched net $name is not in the patched layout"
    }
    dict set touched $name 1
}
close $listing

# ----------------------------------------------------------------------------
# Nets over the spares
# ----------------------------------------------------------------------------

# The base routed freely over the spares, whose outputs were open, so a
# held wire on Metal2 or a Via1 cut over the output of a spare now in use
# would shut it in. The same holds for the driver of a patch input that the
# base left without a load. Such nets are routed again with the patch, on
# the layers that the patch changes anyway. Clock nets never are, and the
# spares under them were left out when the patch was mapped.
source flow/meco_clock.tcl
set clock_nets [clock_tree_nets $block]

set open_drivers [dict create]
set listing [open $::env(MECO_OPEN_DRIVERS)]
foreach name [split [string trim [read $listing]] \n] {
    dict set open_drivers $name 1
}
close $listing

set margin 300
set used_pins {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && ![dict exists $open_drivers [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $touched [[$iterm getNet] getName]]} {
            set box [$iterm getBBox]
            lappend used_pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

set low_layers {Metal1 Via1 Metal2}
set held_layers {TopVia1 TopMetal1 TopVia2 TopMetal2}
set shape [odb::dbShape]

# Layer names and boxes of a wire's shapes, vias by the layers of their boxes
proc wire_shapes {wire} {
    set shapes [odb::dbWireShapeItr]
    set list {}
    $shapes begin $wire
    while {[$shapes next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
        } else {
            set layers [[$::shape getTechLayer] getName]
        }
        lappend list [list $layers [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
    }
    return $list
}

set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [dict exists $clock_nets [$net getName]]
        || [$net getWire] eq "NULL"} {
        continue
    }
    set over 0
    set high 0
    foreach item [wire_shapes [$net getWire]] {
        lassign $item layers x0 y0 x1 y1
        foreach layer $layers {
            if {$layer in $held_layers} {
                set high 1
            }
            if {$layer in $low_layers} {
                foreach box $used_pins {
                    lassign $box bx0 by0 bx1 by1
                    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                        set over 1
                    }
                }
            }
        }
    }
    if {$over && !$high} {
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] 1
        lappend freed [$net getName]
    }
}
set listing [open $reports/meco_freed.rpt w]
puts $listing "routed again over the outputs of the spares in use [llength $freed]"
foreach name [lsort $freed] {
    puts $listing "  $name"
}
close $listing
puts "MECO route: [llength $freed] nets over [llength $used_pins] spare outputs in use are routed again"

set listing [open $out.nets w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "MECO route: [llength $held] nets held as special wiring ($held_shapes shapes), [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The cost adder of the front end stands on both sides of the EVC SRAM
# column, and only Metal5 crosses the macros, so the patch takes Metal2 to
# Metal5. The top metals and the grid are held.
set_routing_layers -signal Metal2-Metal5

global_route -verbose

# A metal change adds no cell, so antenna violations are cured with metal
# bridges alone; the router had put a diode on a scan enable branch.
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    Metal5 \
    -bridge_antennas \
    -output_drc           $reports/meco_drt_violations.rpt \
    -verbose              1

check_antennas -report_file $reports/meco_antennas.rpt

# Some held wires cannot be written as special wiring, so the held nets
# leave the session without wires. Only the touched nets are spliced back.
foreach net $held {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    $net clearSpecial
}
write_def $out.def
