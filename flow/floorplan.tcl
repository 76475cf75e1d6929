# ============================================================================
# floorplan.tcl  Outline, SRAM arrangement, pins, scan and power grid
# ============================================================================

source flow/setup.tcl
source flow/macros.tcl
source flow/spare_plan.tcl

set out     $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set db      [ord::get_db]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is 1.4 times as high as wide and sized to the utilization
# target, counting every flop as its scan twin and the spare cells that
# placement adds. Both sides are rounded down to the row and site grid, so
# the utilization stays at or above target. Where that outline would exceed
# the die goal, the core takes the most rows whose die stays within it, and
# the start may then read up to the block's limit, 62.5%. The die goal
# comes from the block's settings.
set utilization 0.62
set aspect      1.4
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
set spare_area [spare_area [dict keys $band_units]]
set placed_area [expr {$cell_area + $scan_delta + $spare_area + $macro_area}]

set target_height [expr {sqrt($aspect * $placed_area / $utilization)}]
set core_rows [expr {int(floor($target_height / $row_height + 1e-6))}]
while {1} {
    set core_height [expr {$core_rows * $row_height}]
    set core_sites [expr {int(floor($core_height / $aspect / $site_width + 1e-6))}]
    set core_width [expr {$core_sites * $site_width}]
    set die_width  [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    if {$die_width * $die_height <= $die_limit} {
        break
    }
    incr core_rows -1
}
if {$placed_area / ($core_width * $core_height) >= $utilization_limit} {
    error "floorplan: [format %.1f [expr {100 * $placed_area / ($core_width * $core_height)}]]% utilization within the [format %.0f $die_limit] um2 die goal"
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
# Band widths
# ----------------------------------------------------------------------------

# The width left beside the columns goes to the west band and the channels
# in proportion to the cell area per unit of height that each must hold. A
# channel is as tall as the taller of its two columns.
set band_height [dict create west $core_height]
foreach column $columns height $column_heights {
    set band [lindex $column 2]
    if {![dict exists $band_height $band] || [dict get $band_height $band] < $height} {
        dict set band_height $band $height
    }
}

set macro_width 0.0
set gaps 0
foreach column $columns width $column_widths next [lrange $columns 1 end] {
    set macro_width [expr {$macro_width + $width}]
    if {$next ne "" && [lindex $column 1] eq "west" && [lindex $next 1] eq "east"} {
        incr gaps
    }
}
set free_width [expr {$core_width - $macro_width - $gaps * $macro_gap}]

set band_demand [dict create]
set demand_sum 0.0
foreach {band patterns} $band_units {
    set area [band_area $block $patterns $scan_twin]
    dict set band_area_of $band $area
    set demand [expr {$area / [dict get $band_height $band]}]
    dict set band_demand $band $demand
    set demand_sum [expr {$demand_sum + $demand}]
}
# A channel holds at least one bucket loop, whose forward, add, saturate and
# compare logic must stay compact to close in one cycle. In a 52 um channel
# the EVC loop spread over 650 um of height and missed by 0.18 ns, so no
# channel is made narrower than the least width below, and the rest is
# shared as above.
set least_channel 110.0
set band_width [dict create]
set fixed_width 0.0
set shared_sum $demand_sum
foreach band [dict keys $band_demand] {
    if {$band ne "west" && $free_width * [dict get $band_demand $band] / $demand_sum < $least_channel} {
        dict set band_width $band $least_channel
        set fixed_width [expr {$fixed_width + $least_channel}]
        set shared_sum [expr {$shared_sum - [dict get $band_demand $band]}]
    }
}
foreach band [dict keys $band_demand] {
    if {[dict exists $band_width $band]} {
        continue
    }
    set width [expr {floor(($free_width - $fixed_width) * [dict get $band_demand $band] / $shared_sum / $site_width) * $site_width}]
    dict set band_width $band $width
}

# ----------------------------------------------------------------------------
# Columns and rows
# ----------------------------------------------------------------------------

# Columns stand from the west band eastward, each channel after the column
# whose pins face east, centred on the core's height. Whatever rounding
# leaves goes to the last channel, so the last column meets the east edge.
set core_west  $margin_x
set core_east  [expr {$margin_x + $core_width}]
set core_south $margin_y
set core_north [expr {$margin_y + $core_height}]
set core_middle [expr {($core_south + $core_north) / 2}]

set x [expr {$core_west + [dict get $band_width west]}]
set places {}
foreach column $columns width $column_widths height $column_heights next [lrange $columns 1 end] {
    lassign $column name side band south north
    set orientation [dict get $upright_orientation $side]
    set bottom [expr {round(($core_middle - $height / 2) / 0.42) * 0.42}]
    lappend places [list $south $orientation $x $bottom]
    lappend places [list $north $orientation $x [expr {$bottom + [upright_height $south] + $macro_gap}]]
    set x [expr {$x + $width}]
    if {$next eq ""} {
        continue
    }
    if {$side eq "west" && [lindex $next 1] eq "east"} {
        set x [expr {$x + $macro_gap}]
    } elseif {$side eq "east" && [lindex $next 1] eq "west"} {
        set x [expr {$x + [dict get $band_width $band]}]
    } else {
        error "macros: columns $name and [lindex $next 0] face the same way"
    }
}
set last_shift [expr {$core_east - $x}]
if {$last_shift < -1e-6} {
    error "macros: the columns end [format %.2f [expr {-$last_shift}]] um east of the core"
}

# Widen the last channel by the remainder: shift its east column.
set last_column [lindex $columns end]
set shifted {}
foreach place $places {
    lassign $place inst orientation px py
    if {$inst in [lrange $last_column 3 4]} {
        set px [expr {$px + $last_shift}]
    }
    lappend shifted [list $inst $orientation $px $py]
}
set places $shifted
dict set band_width [lindex $last_column 2] [expr {[dict get $band_width [lindex $last_column 2]] + $last_shift}]

foreach row $rows {
    lassign $row edge inst
    set width [expr {[[$inst getMaster] getWidth] / 1e3}]
    set height [expr {[[$inst getMaster] getHeight] / 1e3}]
    set py [expr {$edge eq "north" ? $core_north - $height : $core_south}]
    lappend places [list $inst [dict get $row_orientation $edge] [expr {$core_east - $width}] $py]
}

foreach place $places {
    lassign $place inst orientation px py
    place_macro -macro_name [$inst getName] -location [list $px $py] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# A column under the edge rows must leave room for the capture registers of
# the row macros.
set least_band 60.0
foreach place $places {
    lassign $place inst
    set box [$inst getBBox]
    foreach row $rows {
        set row_box [[lindex $row 1] getBBox]
        if {$inst eq [lindex $row 1] || [$box xMax] <= [$row_box xMin]} {
            continue
        }
        set gap [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax]) / 1e3}]
        if {$gap < $least_band} {
            error "macros: [$inst getName] stands [format %.1f $gap] um from the [lindex $row 0] row"
        }
    }
}

cut_rows -halo_width_x $pin_halo -halo_width_y $pin_halo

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

# ----------------------------------------------------------------------------
# Straps and patch nets
# ----------------------------------------------------------------------------

# The revision straps keep their buffer and both tie cells, and the nets
# that the revision 3 patch taps stay unbuffered, through every repair.
set strap_cells [get_cells u_ahb.u_revision.u_bit*]
if {[llength $strap_cells] != 24} {
    error "floorplan: [llength $strap_cells] strap cells, not 24"
}
set_dont_touch $strap_cells
set_dont_touch [get_nets -of_objects $strap_cells]
if {[llength $patch_nets]} {
    set patch_net_objects [get_nets $patch_nets]
    if {[llength $patch_net_objects] != 16} {
        error "floorplan: [llength $patch_net_objects] patch nets, not 16"
    }
    set_dont_touch $patch_net_objects
}

# One tie cell for every tied pin, placed beside it later. Placement's
# repair then merges the ties of neighbouring pins, which halves the 7,600
# ties of the SRAMs' test, mask and delay pins, so that the starting
# utilization stays within 3 points of the floorplan's with the spares and
# the patch reserve. Ties under dont_touch keep their own load.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set report [open $reports/floorplan.rpt w]
puts $report [format "%-28s %12.1f um2" "standard cells, synthesized" $cell_area]
puts $report [format "%-28s %12.1f um2" "scan flop increase" $scan_delta]
puts $report [format "%-28s %12.1f um2" "spares and their ties" $spare_area]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]
puts $report [format "%-28s %12.1f um" "height at 62%" $target_height]
puts $report [format "%-28s %7.2f x %7.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %7.2f x %7.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %12.1f um2" "die area" [expr {$die_width * $die_height}]]
puts $report [format "%-28s %12.1f %%" "utilization" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts $report ""
puts $report [format "%-10s %12s %10s %10s %10s" band "cells um2" "height um" "width um" "density"]
foreach band [dict keys $band_width] {
    set area [dict get $band_area_of $band]
    set height [dict get $band_height $band]
    set width [dict get $band_width $band]
    puts $report [format "%-10s %12.0f %10.1f %10.2f %9.1f%%" $band $area $height $width [expr {100.0 * $area / ($height * $width)}]]
}
puts $report ""
puts $report [format "%-52s %-32s %-6s %10s %10s" macro master orient x y]
foreach place $places {
    lassign $place inst orientation px py
    puts $report [format "%-52s %-32s %-6s %10.2f %10.2f" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $orientation $px $py]
}
close $report

write_db $out.odb
write_def $out.def
