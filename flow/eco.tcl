# ============================================================================
# eco.tcl  Production hold and transition ECO on the routed base
# ============================================================================

source flow/setup.tcl

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Slew repair keeps 5% of the 1.0 ns limit in hand for the estimated wires
# of new and moved cells; the base is repaired to the 1.0 ns limit already,
# so few nets need it. Larger margins here put more buffers into a full
# layout and lengthened their wires (up to 1.71 ns with 35%). Hold repair
# aims 20 ps past the 60 ps uncertainty.
set slew_margin 5
set hold_margin 0.02

# ----------------------------------------------------------------------------
# Modes and parasitics of the base
# ----------------------------------------------------------------------------

# The base is timed on sign-off's own extraction of it, so the ECO sees the
# misses that sign-off sees.
foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

# Scan shift is timed beside the functional mode, as sign-off times both.
# The first mode named replaces the default one and drops its constraints,
# so the functional constraints are read again under their own mode.
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(ECO_SDC_SHIFT)
foreach corner $::env(FLOW_CORNERS) {
    set libraries [string toupper $corner]
    read_spef -name shift_$corner $::env(ECO_SPEF_$libraries)
    define_scene shift_$corner -mode shift -liberty [concat $::env(LIB_$libraries) $::env(MACRO_LIBS_$libraries)] \
        -spef shift_$corner
}
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set scenes [concat $::env(FLOW_CORNERS) [lmap corner $::env(FLOW_CORNERS) {string cat shift_ $corner}]]

proc report_stage {stage} {
    set reports $::reports
    report_worst_slack -max -digits 3                                         > $reports/eco_${stage}_slack.rpt
    report_worst_slack -min -digits 3                                         >> $reports/eco_${stage}_slack.rpt
    report_tns -max -digits 3                                                 >> $reports/eco_${stage}_slack.rpt
    report_tns -min -digits 3                                                 >> $reports/eco_${stage}_slack.rpt
    foreach scene $::scenes {
        report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew fanout} > $reports/eco_${stage}_setup_$scene.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 20 -fields {slew fanout} > $reports/eco_${stage}_hold_$scene.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0.0 -format end                                        > $reports/eco_${stage}_hold_misses_$scene.rpt
    }
    # The test ports are freed so that their nets are judged as sign-off
    # judges them.
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/eco_${stage}_drv.rpt
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

report_stage before

# ----------------------------------------------------------------------------
# Frozen objects
# ----------------------------------------------------------------------------

# The clock network is walked from each clock port through its buffers,
# inverters and gates. Its nets and every cell on them, sinks and SRAMs
# included, are kept as they are.
set clock_nets [dict create]
set clock_cells [dict create]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set queue [list [[$block findBTerm [get_full_name $port]] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $clock_nets [$net getName]]} {
                continue
            }
            dict set clock_nets [$net getName] $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                dict set clock_cells [$inst getName] $inst
                if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set clock_cells [$inst getName] $inst
    }
}
set_dont_touch [get_nets [dict keys $clock_nets]]
set_dont_touch [get_cells [dict keys $clock_cells]]
puts "ECO: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock and SRAM cells kept"

# ----------------------------------------------------------------------------
# Base snapshot
# ----------------------------------------------------------------------------

# Each cell's master and place, and each signal net's pins, so that the
# changed cells and nets can be found after the repair.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set base_cells [dict create]
set base_fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set place [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend base_fill [list [$inst getName] {*}$place]
    } else {
        dict set base_cells [$inst getName] $place
    }
}
set base_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set base_nets [$net getName] [net_pins $net]
    }
}
puts "ECO: [dict size $base_cells] cells and [llength $base_fill] fill cells in the base"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Transition, on every net but the clock network's
# The smallest buffer is left out of this repair. On the long nets into the
# SRAMs its new wires came out of sign-off's extraction 0.4 ns slower than
# this stage estimated, which took an SRAM input past setup at 175 MHz.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use sg13g2_buf_1
repair_design -slew_margin $slew_margin
unset_dont_use sg13g2_buf_1
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Hold at its ends, by delay cells on the data side. Ends that meet the
# margin are left as they are, as the repair would otherwise pad them
# against crosstalk, which no limit asks for. Cell moves are left out,
# because they would also move cells that need no change.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves

# ----------------------------------------------------------------------------
# Revision straps
# ----------------------------------------------------------------------------

# Each strap buffer takes its input from the tie that gives its bit of the
# production revision. The idle tie keeps its own net, so no cell or net is
# added or renamed. The buffers and their nets are dont_touch from the
# base's floorplan on, which the rewiring must lift for a moment.
set revision 0x02
set straps [open $reports/eco_straps.rpt w]
puts $straps [format "%-4s %-40s %-12s %-12s" bit buffer from to]
set strap_count 0
set rewired {}
foreach buffer [$block getInsts] {
    if {![regexp {^(.*u_revision\.u_bit(\d+))\.u_cell$} [$buffer getName] -> strap bit]} {
        continue
    }
    incr strap_count
    if {($revision >> $bit) & 1} {
        set output [[$block findInst $strap.u_tie_high] findITerm L_HI]
    } else {
        set output [[$block findInst $strap.u_tie_low] findITerm L_LO]
    }
    set input [$buffer findITerm A]
    set from [[$input getNet] getName]
    set to [[$output getNet] getName]
    if {$from ne $to} {
        set nets [list [$input getNet] [$output getNet]]
        foreach object [concat $buffer $nets] {
            $object setDoNotTouch 0
        }
        $input disconnect
        $input connect [$output getNet]
        foreach object [concat $buffer $nets] {
            $object setDoNotTouch 1
        }
        lappend rewired [$buffer getName]
    }
    puts $straps [format "%-4d %-40s %-12s %-12s" $bit [$buffer getName] $from $to]
}
close $straps
if {$strap_count != 8} {
    error "ECO: $strap_count revision straps found, 8 expected"
}
puts "ECO: revision straps set to $revision, [llength $rewired] of $strap_count rewired"

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend added $name
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $base_cells $name] 0]} {
        lappend resized $name
    }
}
set removed {}
foreach name [dict keys $base_cells] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}

# Cells that kept their size are locked, so that only new and resized cells
# are placed, and get their own status back afterwards.
set changed [dict create]
foreach name [concat $added $resized] {
    dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved {}
foreach name [dict keys $base_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lrange [dict get $base_cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A net is routed again where its pins changed, or where one of its cells
# was resized or moved. A clock net among them stops the ECO.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach name [concat $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $touched] {
    if {[dict exists $clock_nets $name]} {
        error "ECO: clock net $name would be routed again"
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set changes [open $reports/eco_changes.rpt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed rewired $rewired \
                          rerouted [dict keys $touched]] {
    puts $changes "$kind [llength $names]"
    foreach name [lsort $names] {
        puts $changes "  $name"
    }
}
close $changes
puts "ECO: [llength $added] added, [llength $resized] resized, [llength $moved] moved,\
      [llength $removed] removed, [llength $rewired] rewired, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental

detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    Metal5 \
    -output_drc           $reports/eco_drt_violations.rpt \
    -verbose              1

check_antennas -report_file $reports/eco_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The base's fill goes back where no changed cell now stands, under its own
# name, and new fill closes the rest. Only the changed cells can cover a
# base fill site, as every other cell stayed in place.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered [dict create]
foreach name [concat $added $resized $moved] {
    set box [[$block findInst $name] getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        dict set covered "$x [$box yMin]" 1
    }
}
set database [ord::get_db]
set restored 0
foreach fill $base_fill {
    lassign $fill name master_name x y orient
    set master [$database findMaster $master_name]
    set free 1
    for {set site $x} {$site < $x + [$master getWidth]} {incr site $site_width} {
        if {[dict exists $covered "$site $y"]} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
        incr restored
    }
}
puts "ECO: $restored of [llength $base_fill] base fill cells restored"

filler_placement -prefix ECO_FILLER_ {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

write_db $out.odb
write_def $out.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out.v
write_abstract_lef -bloat_occupied_layers $out.lef

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
foreach corner $::env(FLOW_CORNERS) {
    read_spef -name shift_$corner $out.spef
}

report_stage after
report_design_area                                                           > $reports/eco_area.rpt
report_cell_usage                                                            > $reports/eco_cells.rpt
