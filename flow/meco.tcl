# ============================================================================
# meco.tcl  Metal-only functional ECO on the production layout
# ============================================================================

source flow/setup.tcl
source $::env(MECO_PATCH)

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing of the start
# ----------------------------------------------------------------------------

foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::env(MECO_SPEF_[string toupper $corner])
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

source flow/meco_report.tcl

report_stage before

# ----------------------------------------------------------------------------
# Start snapshot
# ----------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every input sits on a tie cell's net and its output
# drives nothing.
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set is_free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set is_free 0
            }
        } elseif {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
            set is_free 0
        }
    }
    if {$is_free && [regexp {^sg13g2_([a-z0-9]+)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
        dict lappend free $kind $inst
    }
}
# ----------------------------------------------------------------------------
# Shut-in spares
# ----------------------------------------------------------------------------

# The base routed freely over the open outputs of the spares. A signal net
# over an output that the patch takes is routed again with the patch, but
# the clock nets stay as they are, so a spare whose output pin lies under a
# clock wire on Metal2 or a Via1 cut is not taken. The spare's own tie nets
# are routed again when it is taken. Metal2 runs north and south, so the
# pins are binned by x.
source flow/meco_clock.tcl
set clock_nets [clock_tree_nets $block]
puts "MECO: [dict size $clock_nets] clock nets traced from the clock ports"
set bin_width 2000
set pin_bins [dict create]
set own_nets [dict create]
dict for {kind insts} $free {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                dict set own_nets [$inst getName] [[$iterm getNet] getName] 1
            }
            if {[$iterm isOutputSignal]} {
                set box [$iterm getBBox]
                for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
                    dict lappend pin_bins $bin [list $inst [expr {[$box xMin] - 100}] [$box yMin] [expr {[$box xMax] + 100}] [$box yMax]]
                }
            }
        }
    }
}
set shut_in [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getName] ne "Metal1"} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
            continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        for {set bin [expr {$x0 / $bin_width}]} {$bin <= $x1 / $bin_width} {incr bin} {
            if {![dict exists $pin_bins $bin]} {
                continue
            }
            foreach pin [dict get $pin_bins $bin] {
                lassign $pin inst px0 py0 px1 py1
                if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0 && ![dict exists $own_nets [$inst getName] [$net getName]]} {
                    dict set shut_in [$inst getName] [$net getName]
                }
            }
        }
    }
}
dict for {kind insts} $free {
    set open_insts [lmap inst $insts {expr {[dict exists $shut_in [$inst getName]] ? [continue] : $inst}}]
    dict set free $kind $open_insts
    puts "MECO: [llength $open_insts] free $kind spares, [expr {[llength $insts] - [llength $open_insts]}] more shut in"
}
set listing [open $reports/meco_spares_shut_in.rpt w]
puts $listing "spares with their output under a clock wire [dict size $shut_in]"
dict for {name net} [lsort -stride 2 -index 0 $shut_in] {
    puts $listing [format "  %-36s %s" $name $net]
}
close $listing

# ----------------------------------------------------------------------------
# Patch mapping
# ----------------------------------------------------------------------------

# Each gate takes the nearest free spare of its kind to the mean place of
# what it connects to: the drivers of its input nets, the spares already
# taken for the patch gates before it, and for an output gate the cells
# that read the net it takes over. The gates are listed in order of depth.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A patch input that the base leaves without a load has no wire, so its
# driver's output was as open to the base's routing as a spare's.
set input_nets [dict create]
set anchors [dict create]
set reader_places [dict create]
set open_drivers {}
dict for {symbol name} $patch_inputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "MECO: patch input $name is not in the layout"
    }
    if {[$net getWire] eq "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend open_drivers [[$iterm getInst] getName]
            }
        }
    }
    dict set input_nets $symbol $net
    dict set reader_places $symbol {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set anchors $symbol [center [$iterm getInst]]
        } else {
            dict lappend reader_places $symbol [center [$iterm getInst]]
        }
    }
    if {![dict exists $anchors $symbol]} {
        error "MECO: patch input $name has no driver"
    }
}

proc take_spare {kind places} {
    set candidates [dict get $::free $kind]
    if {![llength $candidates]} {
        error "MECO: no free $kind spare is left"
    }
    set target_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set target_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    set best ""
    set best_distance 0
    foreach inst $candidates {
        lassign [center $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::free $kind [lsearch -all -inline -not -exact $candidates $best]
    list $best [expr {$best_distance / 1000.0}]
}

# The spares, the straps and the nets that the patch taps are dont_touch
# from the base's floorplan on. The marks are lifted for the rewiring and
# put back afterwards.
set held_objects {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
        lappend held_objects $object
        $object setDoNotTouch 0
    }
}
puts "MECO: [llength $held_objects] dont_touch cells and nets lifted for the rewiring"

# Nets of the patch, its inputs by symbol and new nets by gate output
set patch_nets $input_nets
foreach {gate kind output inputs} $patch_gates {
    dict set patch_nets $output [odb::dbNet_create $block meco_$output]
}

set used [open $reports/meco_spares_used.rpt w]
puts $used [format "%-8s %-8s %-36s %-18s %8s" gate kind spare cell "um off"]
set patch_cells [dict create]
set taken_by [dict create]
dict for {symbol output} $patch_outputs {
    dict set taken_by $output $symbol
}
foreach {gate kind output inputs} $patch_gates {
    set places [lmap symbol $inputs {dict get $anchors $symbol}]
    if {[dict exists $taken_by $output]} {
        lappend places {*}[dict get $reader_places [dict get $taken_by $output]]
    }
    lassign [take_spare $kind $places] inst distance
    dict set anchors $output [center $inst]
    dict set patch_cells [$inst getName] $gate
    set pins {}
    set out_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set out_pin $iterm
        } else {
            lappend pins $iterm
        }
    }
    set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
    if {[llength $pins] != [llength $inputs]} {
        error "MECO: [$inst getName] has [llength $pins] inputs and gate $gate needs [llength $inputs]"
    }
    foreach iterm $pins symbol $inputs {
        $iterm disconnect
        $iterm connect [dict get $patch_nets $symbol]
    }
    $out_pin disconnect
    $out_pin connect [dict get $patch_nets $output]
    puts $used [format "%-8s %-8s %-36s %-18s %8.1f" $gate $kind [$inst getName] [[$inst getMaster] getName] $distance]
}
close $used


# Readers of the patch's inputs move to its outputs.
dict for {symbol output} $patch_outputs {
    set net [dict get $input_nets $symbol]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [dict exists $patch_cells [[$iterm getInst] getName]]} {
            continue
        }
        $iterm disconnect
        $iterm connect [dict get $patch_nets $output]
    }
}

# ----------------------------------------------------------------------------
# Revision straps
# ----------------------------------------------------------------------------

for {set bit 0} {$bit < 8} {incr bit} {
    set strap u_ahb.u_revision.u_bit$bit
    set buffer [$block findInst $strap.u_cell]
    if {$buffer eq "NULL"} {
        error "MECO: strap $strap is not in the layout"
    }
    if {($patch_revision >> $bit) & 1} {
        set tie_pin [[$block findInst $strap.u_tie_high] findITerm L_HI]
    } else {
        set tie_pin [[$block findInst $strap.u_tie_low] findITerm L_LO]
    }
    set tie [$tie_pin getNet]
    if {$tie eq "NULL"} {
        set tie [odb::dbNet_create $block $strap.tie_[expr {($patch_revision >> $bit) & 1}]]
        $tie_pin connect $tie
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne $tie} {
        $input disconnect
        $input connect $tie
        puts "MECO: strap bit $bit now reads [$tie getName]"
    }
}

foreach object $held_objects {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        lappend touched $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "MECO: cell $name was added, moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "MECO: a cell was removed"
}

set changes [open $reports/meco_changes.rpt w]
puts $changes "rerouted [llength $touched]"
foreach name [lsort $touched] {
    puts $changes "  $name"
}
close $changes
puts "MECO: [dict size $patch_cells] spares used, [llength $touched] nets to route"

# ----------------------------------------------------------------------------
# Patched layout
# ----------------------------------------------------------------------------

# The router would move wires of other nets too, so the touched nets are
# routed in a session of their own (meco_route.tcl) and spliced back.
write_def $out.def
set listing [open $out.nets w]
puts $listing [join [lsort $touched] \n]
close $listing
set listing [open $out.open w]
puts $listing [join [lsort $open_drivers] \n]
close $listing
