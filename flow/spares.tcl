# ============================================================================
# spares.tcl  Spare cell groups and revision straps
# ============================================================================

source flow/spare_plan.tcl
source flow/macros.tcl

set db          [ord::get_db]
set core        [$block getCoreArea]
set site        480
set row_step    [expr {int($row_height * 1000)}]
set halo        [expr {int($pin_halo * 1000)}]
set clock_net   [[$block findBTerm clk] getNet]
set enable_net  [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Row pieces by their lower edge, as they stand after the cuts around the
# macros
set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set ::taken {}

# Whether a block of the given width and row count fits on the rows at x y,
# clear of the blocks placed before it
proc block_fits {row_pieces x y width rows row_step} {
    for {set r 0} {$r < $rows} {incr r} {
        set row_y [expr {$y + $r * $row_step}]
        if {![dict exists $row_pieces $row_y]} {
            return 0
        }
        set inside 0
        foreach piece [dict get $row_pieces $row_y] {
            lassign $piece low high
            if {$low <= $x && $x + $width <= $high} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    set top [expr {$y + $rows * $row_step}]
    foreach box $::taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $top > $y0} {
            return 0
        }
    }
    return 1
}

# Order of the cells in a block's rows: cells, width in dbu. Gives the row
# count and for each cell its row and offset.
proc pack_block {insts width} {
    set slots {}
    set row 0
    set offset 0
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        if {$offset > 0 && $offset + $cell_width > $width} {
            incr row
            set offset 0
        }
        lappend slots [list $inst $row $offset]
        incr offset $cell_width
    }
    list [expr {$row + 1}] $slots
}

# Places the cells as a block on the legal sites nearest to x y (um), and
# fixes them there.
proc place_block {insts x y width} {
    upvar #0 row_pieces row_pieces row_step row_step site site core core
    lassign [pack_block $insts $width] rows slots
    set want_x [expr {int($x * 1000) - $width / 2}]
    set want_y [expr {int($y * 1000) - $rows * $row_step / 2}]
    set base_x [expr {[$core xMin] + round(double($want_x - [$core xMin]) / $site) * $site}]
    set base_y [expr {[$core yMin] + round(double($want_y - [$core yMin]) / $row_step) * $row_step}]

    set candidates {}
    for {set dy -40} {$dy <= 40} {incr dy} {
        for {set dx -200} {$dx <= 200} {incr dx 2} {
            lappend candidates [list [expr {abs($dx) * $site + abs($dy) * $row_step}] $dx $dy]
        }
    }
    set origin ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance dx dy
        set cx [expr {$base_x + $dx * $site}]
        set cy [expr {$base_y + $dy * $row_step}]
        if {[block_fits $row_pieces $cx $cy $width $rows $row_step]} {
            set origin [list $cx $cy]
            break
        }
    }
    if {$origin eq ""} {
        error "spares: no room for a block of [llength $insts] cells near $x $y"
    }
    lassign $origin cx cy

    foreach slot $slots {
        lassign $slot inst row offset
        set row_y [expr {$cy + $row * $row_step}]
        foreach piece [dict get $row_pieces $row_y] {
            if {[lindex $piece 0] <= $cx && $cx < [lindex $piece 1]} {
                $inst setOrient [lindex $piece 2]
            }
        }
        $inst setLocation [expr {$cx + $offset}] $row_y
        $inst setPlacementStatus FIRM
    }
    lappend ::taken [list $cx $cy [expr {$cx + $width}] [expr {$cy + $rows * $row_step}]]
    list [expr {($cx + $width / 2) / 1e3}] [expr {($cy + $rows * $row_step / 2) / 1e3}]
}

# Block width for cells of the given area in um2, about twice its height
proc block_width {insts} {
    upvar #0 site site
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {int(ceil(sqrt(2 * $area) / $site)) * $site}
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# Each band spans the free width between its columns, less the halos, and
# the height between the edge rows that cover it. The west band starts east
# of the link region, which is kept for the link registers.
proc column_span {column} {
    set boxes [lmap inst [lrange $column 3 4] {$inst getBBox}]
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
}

set bands [list [list west [expr {[$core xMin] + int($link_depth * 1000)}] \
                           [expr {[lindex [column_span [lindex $columns 0]] 0] - $halo}]]]
foreach column $columns next [lrange $columns 1 end] {
    if {$next ne "" && [lindex $column 1] eq "east" && [lindex $next 1] eq "west"} {
        lappend bands [list [lindex $column 2] [expr {[lindex [column_span $column] 1] + $halo}] \
                                               [expr {[lindex [column_span $next] 0] - $halo}]]
    }
}

set band_spans {}
foreach band $bands {
    lassign $band name west east
    set middle [expr {($west + $east) / 2}]
    set south [$core yMin]
    set north [$core yMax]
    foreach row $rows {
        set box [[lindex $row 1] getBBox]
        if {[$box xMin] <= $middle && $middle <= [$box xMax]} {
            if {[lindex $row 0] eq "south"} {
                set south [expr {max($south, [$box yMax] + $halo)}]
            } else {
                set north [expr {min($north, [$box yMin] - $halo)}]
            }
        }
    }
    lappend band_spans [list $name $west $east $south $north]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Makes one group's cells. Gate inputs and flop data pins share the tie-low
# cells, eight pins to a tie, and flop resets the tie-high cells. Flops
# take the core clock and scan enable, so the tree and the chains take them
# in.
proc make_group {group type row} {
    upvar #0 block block db db clock_net clock_net enable_net enable_net tie_fanout tie_fanout
    set counts [dict create]
    set gates {}
    set flops {}
    set lows {}
    set highs {}
    foreach cell [spare_group_cells $type $row] {
        lassign $cell kind master
        dict incr counts $kind 0
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_[dict get $counts $kind]]
        dict incr counts $kind
        switch $kind {
            flop    { lappend flops $inst }
            tielo   { lappend lows $inst }
            tiehi   { lappend highs $inst }
            default { lappend gates $inst }
        }
    }

    set low_pins {}
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend low_pins [list $inst $iterm]
            }
        }
    }
    foreach inst $flops {
        lappend low_pins [list $inst [$inst findITerm D]]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $enable_net
    }

    # Each tie stands in the block ahead of the cells that it feeds.
    set order $flops
    set placed [dict create]
    foreach tie $lows {
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm L_LO] connect $net
        lappend order $tie
        foreach pin [lrange $low_pins 0 [expr {$tie_fanout - 1}]] {
            lassign $pin inst iterm
            $iterm connect $net
            if {![dict exists $placed $inst] && $inst ni $flops} {
                dict set placed $inst 1
                lappend order $inst
            }
        }
        set low_pins [lrange $low_pins $tie_fanout end]
    }
    foreach tie $highs {
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm L_HI] connect $net
        foreach inst [lrange $flops 0 [expr {$tie_fanout - 1}]] {
            [$inst findITerm RESET_B] connect $net
        }
        set flops [lrange $flops $tie_fanout end]
    }
    lappend order {*}$highs

    # Flops stay free for the tree builder and repair.
    foreach inst [concat $gates $lows $highs] {
        $inst setDoNotTouch 1
    }
    return $order
}

# Mean place of the cells' centres in um
proc mean_place {insts} {
    set xs [lmap inst $insts {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2e3}}]
    set ys [lmap inst $insts {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2e3}}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Point in a band nearest to x y, for a block of the given size (um)
proc band_point {span x y width height} {
    lassign $span name west east south north
    set x [expr {min(max($x, $west / 1e3 + $width / 2e3), $east / 1e3 - $width / 2e3)}]
    set y [expr {min(max($y, $south / 1e3 + $height / 2), $north / 1e3 - $height / 2)}]
    list $x $y
}

set core_south  [expr {[$core yMin] / 1e3}]
set core_height [expr {([$core yMax] - [$core yMin]) / 1e3}]
set spare_count 0
set group_count 0
foreach span $band_spans {
    set band [lindex $span 0]
    set middle [expr {([lindex $span 1] + [lindex $span 2]) / 2e3}]
    for {set row 1} {$row <= $spare_rows} {incr row} {
        set insts [make_group ${band}_$row band $row]
        set width [block_width $insts]
        set height [expr {[lindex [pack_block $insts $width] 0] * $row_height}]
        set y [expr {$core_south + $core_height * ($row - 0.5) / $spare_rows}]
        place_block $insts {*}[band_point $span $middle $y $width $height] $width
        incr spare_count [llength $insts]
        incr group_count
    }
}

puts "spares: $spare_count cells and ties in $group_count band groups"
