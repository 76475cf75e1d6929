# ============================================================================
# picture.tcl  Layout picture of a placed or routed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid and the routing layers would hide the cells of a placement. A
# routed layout shows its signal layers instead, without the supply nets
# and the fill cells.
set hidden {}
if {[info exists ::env(PICTURE_ROUTED)]} {
    foreach layer {Metal1 TopMetal1 TopMetal2} {
        lappend hidden -display_option [list "Layers/$layer" false]
    }
    foreach option {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
        lappend hidden -display_option [list $option false]
    }
} else {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        lappend hidden -display_option [list "Layers/$layer" false]
    }
}

save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
