# ============================================================================
# floorplan.tcl  Outline, SRAM column, pins, scan swap and power grid
# ============================================================================

source flow/setup.tcl
source flow/macros.tcl

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set db      [ord::get_db]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is 1.4 times as high as wide. It is sized to the utilization
# target, counting every flop as its scan twin, unless the SRAM column needs
# a taller core, and the die may never exceed 7 mm2.
set utilization 0.62
set aspect      1.4
set die_limit   7.0e6
set site_width  0.48
set margin_x    7.68
set margin_y    7.56

set cell_area  0.0
set macro_area 0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twin [$master getName]]]
        set scan_delta [expr {$scan_delta + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    }
}
set placed_area [expr {$cell_area + $scan_delta + $macro_area}]

set target_height [expr {sqrt($aspect * $placed_area / $utilization)}]
set core_rows [expr {int(ceil(max($target_height, $column_height) / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil($core_height / $aspect / $site_width - 1e-6))}]
set core_width [expr {$core_sites * $site_width}]
set height_from [expr {$column_height > $target_height ? "SRAM column" : "utilization"}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {$die_width * $die_height > $die_limit} {
    error "floorplan: die of [format %.0f [expr {$die_width * $die_height}]] um2 is over the 7 mm2 limit"
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the site and row grid, which the platform's own tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5

# ----------------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------------

# Rows left over by the outline go to the channels, bank channels first.
set spare_rows [expr {$core_rows - int(ceil($column_height / $row_height - 1e-6))}]
set order {}
foreach kind {bank evc param} {
    set position 0
    foreach channel $channels {
        if {[lindex $channel 0] eq $kind} {
            lappend order $position
        }
        incr position
    }
}
for {set i 0} {$i < $spare_rows} {incr i} {
    set position [lindex $order [expr {$i % [llength $order]}]]
    lset channel_rows $position [expr {[lindex $channel_rows $position] + 1}]
}
lassign [column_walk $channels $channel_rows $row_height $pin_halo] column_height column_places

set core_east [expr {$margin_x + $core_width}]
foreach place $column_places {
    lassign $place inst orientation y
    set x [expr {$core_east - [[$inst getMaster] getWidth] / 1e3}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$margin_y + $y}]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $pin_halo -halo_width_y $pin_halo

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Gaps between macros too low for a useful channel would take cells that no
# wire can reach, so they are blocked.
set least_gap [expr {$least_rows * $row_height}]
set stack [lsort -real -index 1 [lmap place $column_places {
    list [lindex $place 0] [expr {[[[lindex $place 0] getBBox] yMin] / 1e3}] [expr {[[[lindex $place 0] getBBox] yMax] / 1e3}]
}]]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set gap_bottom [lindex $lower 2]
    set gap_top [lindex $upper 1]
    if {$gap_top - $gap_bottom > 1e-3 && $gap_top - $gap_bottom < $least_gap} {
        set west [expr {min([[[lindex $lower 0] getBBox] xMin], [[[lindex $upper 0] getBBox] xMin]) / 1e3}]
        create_blockage -region [list $west $gap_bottom $core_east $gap_top]
    }
}

# The mouth of each channel takes every wire of the channel, so the placer
# keeps its cells out of it and leaves the routing layers free there.
set mouth_length 40.0
foreach channel $channels {
    lassign $channel kind upper lower
    set west [expr {max([[$upper getBBox] xMin], [[$lower getBBox] xMin]) / 1e3}]
    set bottom [expr {[[$lower getBBox] yMax] / 1e3}]
    set top [expr {[[$upper getBBox] yMin] / 1e3}]
    create_blockage -region [list $west $bottom [expr {$west + $mouth_length}] $top] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# One tie cell for every tied pin, placed beside it later
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set report [open $reports/floorplan.rpt w]
puts $report [format "%-28s %12.1f um2" "standard cells, synthesized" $cell_area]
puts $report [format "%-28s %12.1f um2" "scan flop increase" $scan_delta]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]
puts $report [format "%-28s %12.1f um" "height at 62%" $target_height]
puts $report [format "%-28s %12.1f um" "SRAM column height" $column_height]
puts $report [format "%-28s %12s" "height set by" $height_from]
puts $report [format "%-28s %7.2f x %7.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %7.2f x %7.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %12.1f um2" "die area" [expr {$die_width * $die_height}]]
puts $report [format "%-28s %12.1f %%" "utilization" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts $report ""
puts $report [format "%-6s %-48s %-48s %6s %6s %6s %6s %6s" kind above below wires flops route cells rows]
foreach figures $channel_figures rows $channel_rows {
    puts $report [format "%-6s %-48s %-48s %6d %6d %6d %6d %6d" {*}[lrange $figures 0 6] $rows]
}
close $report

write_db $out.odb
write_def $out.def
