# ============================================================================
# reset_tree.tcl  Planned buffer tree of the core reset
# ============================================================================

# Left to design repair, the synchronized reset grew chains of up to 16
# buffers in series. It gets a planned tree instead: a leaf buffer for every
# cluster of at most eight reset pins, middle buffers over the leaves, trunk
# buffers only where the root net would run over 1 mm, and a root at the
# test mode multiplexer. The tree stands behind that multiplexer, so scan
# shift takes the pin's reset through the same buffers. It is built from the
# first placement, so the timing-driven placement places its buffers among
# the logic.
set block        [ord::get_db_block]
set reset_fanout 8

# ----------------------------------------------------------------------------
# Reset net
# ----------------------------------------------------------------------------

set sync_flop ""
foreach inst [$block getInsts] {
    if {[string match u_reset_sync.second_stage* [$inst getName]]} {
        set sync_flop $inst
    }
}

set reset_net ""
foreach iterm [[[$sync_flop findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        set reset_mux $inst
        set reset_net [[$inst findITerm X] getNet]
    }
}
if {$reset_net eq ""} {
    error "reset_tree: no test mode multiplexer behind [$sync_flop getName]"
}

set sinks {}
foreach iterm [$reset_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        error "reset_tree: [$reset_net getName] is buffered already"
    }
    set box [$iterm getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Points {x y pin} cut in two across their longer side, again and again,
# until each group holds at most the given count within the given span.
# A cut by count gives both sides a share of the points in proportion to
# the groups that they will hold.
proc cluster {points size span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups == 1 && max($width, $height) > $span} {
        set groups 2
    }
    if {$groups == 1} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    concat [cluster [lrange $sorted 0 $first-1] $size $span] [cluster [lrange $sorted $first end] $size $span]
}

# The buffer stands on the member nearest the cluster's centre, which keeps
# it off the macros that a centre between two channels can fall on.
proc cluster_point {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lrange [lindex [lsort -integer -index 0 [lmap point $points {
        list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}[lrange $point 0 1]
    }]] 0] 1 2
}

proc reset_buffer {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    return $inst
}

proc connect_point {point net} {
    set iterm [lindex $point 2]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Leaves gather reset pins within 400 um, and each level above gathers the
# level below within 700 um, until the root can drive them all. The spans
# and the strong buffers keep crosstalk off these nets, which repair may not
# touch. A middle sg13g2_buf_8 over 1 mm of wire was reported as a net
# ahead of reset pins that a switching neighbour could flip.
set level_spans  {400000 700000}
set level_cells  {sg13g2_buf_8 sg13g2_buf_16}
set tree_insts   {}
set level_counts {}
set nodes        $sinks
set level        0
while {$level == 0 || [llength $nodes] > $reset_fanout} {
    set span [lindex $level_spans [expr {min($level, [llength $level_spans] - 1)}]]
    set master [lindex $level_cells [expr {min($level, [llength $level_cells] - 1)}]]
    set parents {}
    foreach points [cluster $nodes $reset_fanout $span] {
        lassign [cluster_point $points] x y
        set inst [reset_buffer $block $master reset_${level}_[llength $parents] $x $y]
        foreach point $points {
            connect_point $point [[$inst findITerm X] getNet]
        }
        lappend parents [list $x $y [$inst findITerm A]]
        lappend tree_insts $inst
    }
    lappend level_counts [llength $parents]
    set nodes $parents
    incr level
}

# The root stands at the multiplexer on the west edge, and the top level
# spreads over the whole block. Where the root net would span more than
# 1 mm, the top level is gathered once more under trunk buffers, each
# halfway between the root and its group, on the reset pin nearest that
# point, which lies in a row of logic.
lassign [$reset_mux getLocation] mux_x mux_y
set root_span 1000000
set xs [concat $mux_x [lmap point $nodes {lindex $point 0}]]
set ys [concat $mux_y [lmap point $nodes {lindex $point 1}]]
set root_wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
if {$root_wire > $root_span} {
    set parents {}
    foreach points [cluster $nodes $reset_fanout $root_span] {
        set x [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points] + $mux_x) / 2}]
        set y [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] + $mux_y) / 2}]
        lassign [lindex [lsort -integer -index 0 [lmap point $sinks {
            list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}[lrange $point 0 1]
        }]] 0] -> x y
        set inst [reset_buffer $block sg13g2_buf_16 reset_${level}_[llength $parents] $x $y]
        foreach point $points {
            connect_point $point [[$inst findITerm X] getNet]
        }
        lappend parents [list $x $y [$inst findITerm A]]
        lappend tree_insts $inst
    }
    lappend level_counts [llength $parents]
    set nodes $parents
}

set root [reset_buffer $block sg13g2_buf_16 reset_root $mux_x $mux_y]
[$root findITerm A] connect $reset_net
foreach point $nodes {
    connect_point $point [[$root findITerm X] getNet]
}
lappend tree_insts $root

# Repair must neither buffer nor resize the tree, or it grows the chain
# again. Left free, it hung 24 buffers in series on the root net alone.
set tree_cells [get_cells [lmap inst $tree_insts {$inst getName}]]
set_dont_touch $tree_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree_cells -filter "direction == output"]]

puts "reset_tree: [llength $sinks] reset pins, buffers by level from the leaves [join $level_counts {, }] and a root"
