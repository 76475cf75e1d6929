# ============================================================================
# picture.tcl  Layout picture of a placed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid and the routing layers would hide the cells.
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list "Layers/$layer" false]
}

save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
