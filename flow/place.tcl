# ============================================================================
# place.tcl  Placement with scan stitching at the slow corner
# ============================================================================

source flow/setup.tcl
if {$::env(RESERVE_SDC) ne ""} {
    read_sdc $::env(RESERVE_SDC)
}

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)

set_routing_layers -signal Metal2-Metal5

# Metal2 carries the cells' pin access and the SRAM pin escapes, so global
# routing leaves it the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that the inputs of the given ports reach through buffers and at
# most the given number of gates.
proc input_registers {block patterns gates_allowed} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || 1 ni [lmap pattern $patterns {string match $pattern $name}]} {
            continue
        }
        set todo [list [list [$bterm getNet] 0]]
        while {[llength $todo]} {
            set todo [lassign $todo item]
            lassign $item net gates
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$iterm isOutputSignal] || [$master isBlock]} {
                    continue
                }
                if {[string match sg13g2_sdf* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                    continue
                }
                set step [expr {[string match sg13g2_buf* [$master getName]] ? 0 : 1}]
                if {$gates + $step > $gates_allowed} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [list [$output getNet] [expr {$gates + $step}]]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Registers that drive the given output ports through buffers.
proc output_registers {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "OUTPUT" || 1 ni [lmap pattern $patterns {string match $pattern $name}]} {
            continue
        }
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                lappend found $driver
                break
            }
            if {![string match sg13g2_buf* $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lsort -unique $found]
}

set block [ord::get_db_block]

# The link leaves 1.5 ns inside the block at each end, so its registers and
# the status register stand in a region along the west edge beside the
# pins, 20 um past the pins at both ends. The link data register loads only
# on acceptance, through a hold multiplexer of two gates, and the acceptance
# flag lies four gates behind its input.
set link_ports {chg_* sts_*}
set link_flops [concat [input_registers $block {chg_*} 4] [output_registers $block $link_ports]]
set pin_ys {}
foreach bterm [$block getBTerms] {
    if {1 in [lmap pattern $link_ports {string match $pattern [$bterm getName]}]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pin_ys [$box yMin]
    }
}
set core [$block getCoreArea]
set link_depth 100.0
set link_region [odb::dbRegion_create $block link_edge]
odb::dbBox_create $link_region [$core xMin] [expr {[tcl::mathfunc::min {*}$pin_ys] - 20000}] \
    [expr {[$core xMin] + int($link_depth * 1000)}] [expr {[tcl::mathfunc::max {*}$pin_ys] + 20000}]
$link_region setRegionType INCLUSIVE
set link_group [odb::dbGroup_create $link_region link_edge]
foreach inst $link_flops {
    $link_group addInst $inst
}
puts "place: [llength $link_flops] link and status registers stand at the west edge"

# The production ECO puts a delay cell on the input paths of the link and of
# the AHB-Lite slave, so every register that such an input reaches through
# buffers and at most one gate keeps room for one sg13g2_dlygate4sd3_1 on
# each side.
set hold_inputs {hsel haddr* htrans* hwrite hsize* hready hwdata*}
set hold_sites  9
set input_flops [lsort -unique [concat [input_registers $block {chg_*} 4] [input_registers $block $hold_inputs 1]]]
set_placement_padding -instances [get_cells [lmap inst $input_flops {$inst getName}]] -left $hold_sites -right $hold_sites
puts "place: [llength $input_flops] input registers keep room for hold buffers"

# ----------------------------------------------------------------------------
# First placement, spares and scan chains
# ----------------------------------------------------------------------------

set density 0.65

global_placement -density $density

# Spare flops join the chains, so their groups stand before the stitching.
source flow/spares.tcl
source flow/scan_stitch.tcl

# Core reset tree
source flow/reset_tree.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -skip_initial_place -density $density

# Spare gates and straps stand where the logic that they serve was placed.
source flow/spares_front.tcl
source flow/gates_place.tcl
source flow/capture_place.tcl

estimate_parasitics -placement

# Buffers the high-fanout nets, scan_en and the fabric reset among them.
repair_design

detailed_placement

estimate_parasitics -placement
repair_timing -setup

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area                                                            > $reports/place_area.rpt
report_cell_usage                                                             > $reports/place_cells.rpt
report_worst_slack -max                                                       > $reports/place_slack.rpt
report_worst_slack -min                                                       >> $reports/place_slack.rpt
report_tns                                                                    >> $reports/place_slack.rpt
foreach clock {clk hclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -fields {slew fanout} > $reports/place_paths_$clock.rpt
    report_checks -path_delay max -path_group $clock -group_path_count 100000 -format end          > $reports/place_ends_$clock.rpt
}
report_checks -path_delay max -group_path_count 10 -format end                > $reports/place_groups.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators          > $reports/place_drv.rpt

write_db $out.odb
write_def $out.def

# Global routing of a copy shows the overflow that the placement leaves.
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
