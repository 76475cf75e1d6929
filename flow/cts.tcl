# ============================================================================
# cts.tcl  Clock trees, SRAM clock tap and repair at both corners
# ============================================================================

source flow/setup.tcl
if {$::env(RESERVE_SDC) ne ""} {
    read_sdc $::env(RESERVE_SDC)
}
source flow/macros.tcl

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]

# Clock nets keep to Metal3 and above, with 40 to 75% less resistance per
# micron than Metal2, because the long SRAM tap wires went slow on it.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer before any logic. The clock ports get
# their trees below.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
detailed_placement

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock tap
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the register tree and get a short tree of their
# own from its root, so the macros are clocked earlier than the registers
# that drive their address and data. The clock pins of each half of a
# channel, and of each edge row, share one leaf buffer between them, the
# leaves of the north and south halves of the block one spine buffer each,
# and the spines one root buffer beside the clock port. Every long wire of
# the tap then has a strong driver.
proc clock_load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

proc place_clock_buffer {block master name x y input} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

proc iterm_y {iterm} {
    set box [$iterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2e3}
}

proc clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_centre {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2e3}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2e3}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# A channel's leaf stands midway between the pins of its two columns, and a
# row's leaf 12 um off the pins, in the band that the row faces.
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2e3}]
set leaves {}
foreach band [lsort -unique [lmap column $columns {lindex $column 2}]] {
    foreach half {south north} position {3 4} {
        set pins {}
        foreach column $columns {
            if {[lindex $column 2] eq $band} {
                lappend pins {*}[clock_pins [lindex $column $position]]
            }
        }
        lassign [pin_centre $pins] x y
        lappend leaves [list ${band}_$half $x $y $pins]
    }
}
foreach row $rows {
    lassign $row edge inst
    set pins [clock_pins $inst]
    lassign [pin_centre $pins] x y
    set y [expr {$edge eq "north" ? $y - 12.0 : $y + 12.0}]
    lappend leaves [list row_$edge $x $y $pins]
}
foreach leaf $leaves {
    foreach iterm [lindex $leaf 3] {
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so no leaf drives more.
# The slew limit comes from the SDC's clock-path transition. The tree is
# built at the slow corner, the first of the session.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
    -sink_clustering_size 8 \
    -buf_list             $tree_cells \
    -root_buf             sg13g2_buf_16 \
    {*}$::env(CTS_ARGS)

# ----------------------------------------------------------------------------
# SRAM tap tree
# ----------------------------------------------------------------------------

# The tap hangs on the clock port's own net, ahead of the register tree's
# root buffer, so the registers are one more stage behind the macros. Its
# root stands beside the port and drives the long wire to the column.
set port [$block findBTerm clk]
set root_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] / 1e3 + 12.0}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2e3}]

# Each spine stands at the leaf nearest the mean place of its half's leaves.
set tap_net [place_clock_buffer $block sg13g2_buf_16 sram_tap_root $root_x $root_y $root_net]
set tap_cells {sram_tap_root}
foreach half {north south} {
    set part {}
    foreach leaf $leaves {
        if {($half eq "north") == ([lindex $leaf 2] >= $core_middle)} {
            lappend part $leaf
        }
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 1}]] / [llength $part]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 2}]] / [llength $part]}]
    set nearest [lindex [lsort -real -index 0 [lmap leaf $part {
        list [expr {abs([lindex $leaf 1] - $mean_x) + abs([lindex $leaf 2] - $mean_y)}] $leaf
    }]] 0 1]
    lassign $nearest name spine_x spine_y
    set spine_y [expr {$spine_y + ($half eq "north" ? -8.0 : 8.0)}]
    set spine_net [place_clock_buffer $block sg13g2_buf_16 sram_tap_$half $spine_x $spine_y $tap_net]
    lappend tap_cells sram_tap_$half
    foreach leaf $part {
        lassign $leaf name x y pins
        set leaf_net [place_clock_buffer $block sg13g2_buf_8 sram_leaf_$name $x $y $spine_net]
        lappend tap_cells sram_leaf_$name
        foreach iterm $pins {
            $iterm connect $leaf_net
        }
    }
}
puts "cts: [llength $leaves] SRAM tap leaves on [$root_net getName]"

# ----------------------------------------------------------------------------
# Tap length
# ----------------------------------------------------------------------------

# Mean arrival of the rising edge of clk at those of the given pins that it
# reaches, at one corner
proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "cts: clk reaches none of [llength $pins] pins"
    }
    expr {$sum / $count}
}

# Two buffers behind the register tree's root buffer delay every register,
# so the routed tap reaches about 0.8 ns at the slow corner and 0.35 ns at
# the fast one. The placement estimate reads the tap far shorter than
# extraction, so it is only printed.
set tap_delays 2
set tree_root ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "sram_tap_root"} {
        set tree_root [[[$iterm getInst] findITerm X] getNet]
    }
}
for {set delay 0} {$delay < $tap_delays} {incr delay} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$tree_root getName] \
        -buffer_name clk_tap_delay$delay -net_name clk_tap_delay$delay
    lappend tap_cells {*}[get_full_name [get_cells clk_tap_delay$delay*]]
}

set sram_pins [get_pins -of_objects [get_nets sram_leaf_*_clock] -filter "direction == input"]
set register_pins {}
set count 0
foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
    if {[incr count] % 16 == 0 && [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_pins $pin
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(FLOW_CORNERS) {
    set tap [expr {[mean_arrival $register_pins $corner] - [mean_arrival $sram_pins $corner]}]
    puts [format "cts: SRAM tap %.3f ns at the %s corner, placement estimate" $tap $corner]
}
set_dont_touch [get_cells $tap_cells]
global_connect

detailed_placement

# A small gated clock that the tree builder leaves alone would break the
# fanout limit of 8.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    if {[clock_load_count $net] > 8} {
        error "cts: clock net [$net getName] drives [clock_load_count $net] pins"
    }
}

# ----------------------------------------------------------------------------
# Later clock for the charge amount
# ----------------------------------------------------------------------------

# The charge amount runs in one stage from the link register through the
# overhead add to the E1 operand registers of the front end and the ports,
# and the revision 3 change lengthens that stage by about 2 ns. Those
# registers take their clock two buffers later than their leaf, which the
# stage behind them has the time for. A single weak buffer left their clock edges at 254 ps, over the
# 150 ps that sign-off allows at the typical corner, so each stage is a
# sg13g2_buf_4. The ports' E2 eligibility flag takes the same later clock:
# its one-cycle update starts at the E1 registers behind their gate, about
# 0.3 ns after the free clock, and missed setup by 0.046 ns (run try17).
set skew_nets {}
foreach pin [get_pins -hierarchical {*operand_e1*/CLK u_ports.eligible_e2*/CLK}] {
    dict lappend skew_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
if {![dict size $skew_nets]} {
    error "cts: no E1 operand register found"
}
set skew_count 0
dict for {net pins} $skew_nets {
    foreach stage {0 1} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
            -buffer_name operand_skew${skew_count}_$stage -net_name operand_skew${skew_count}_$stage
    }
    incr skew_count
}
foreach net [$block getNets] {
    if {[string match operand_skew* [$net getName]]} {
        $net setSigType CLOCK
    }
}
set_dont_touch [get_cells operand_skew*]
puts "cts: $skew_count pairs of buffers delay the clock of [llength [get_pins -hierarchical {*operand_e1*/CLK u_ports.eligible_e2*/CLK}]] registers"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 3                                     > $reports/cts_latency_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# Hold into the SRAMs needed 0.1 ns of margin on this kit, and the same
# margin everywhere leaves the production ECO's 20 ps of extra uncertainty
# covered.
set setup_margin 0.05
set hold_margin  0.10

# Both modes hold scan_en and test_mode by case analysis, so their nets
# count as constant and the repair leaves their slew alone, while sign-off
# still holds them to the limit. They are freed for this repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair keeps every buffer, because it took out the buffer of an
# input port, which sign-off wants at every port.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Scan shift takes the link inputs with no minimum delay, 0.15 ns below the
# functional mode that this flow times, and sign-off read a link register's
# hold there at -0.005 ns. Hold repair takes them at the shift minimum.
set_input_delay -min 0.0 {*}[at_mean_arrival clk] [get_ports {chg_valid chg_queue[*] chg_evc[*] chg_port[*] chg_len[*]}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_clock_latency -digits 3                                               > $reports/cts_latency.rpt
report_clock_skew -digits 3                                                  > $reports/cts_skew.rpt
report_worst_slack -max                                                      > $reports/cts_slack.rpt
report_worst_slack -min                                                      >> $reports/cts_slack.rpt
report_tns -max                                                              >> $reports/cts_slack.rpt
report_tns -min                                                              >> $reports/cts_slack.rpt
foreach corner $::env(FLOW_CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew fanout} > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew fanout} > $reports/cts_hold_$corner.rpt
}
report_design_area                                                           > $reports/cts_area.rpt
report_cell_usage                                                            > $reports/cts_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators         > $reports/cts_drv.rpt

write_db $out.odb
write_def $out.def
