# ============================================================================
# pdn.tcl  Power grid on Metal5 and TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 stripes run the full height of the core and are the block's
# supply pins, so the chip's TopMetal2 straps can land anywhere along them.
# TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 60.48 -spacing 26.88 -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# A flat macro's supply pins stand upright on Metal4 over its full height,
# so Metal5 stripes across it pick them up and join TopMetal1.
define_pdn_grid -name sram_flat -macro -cells {RM_IHPSG13_.*} -orient {R0 MX R180 MY} \
    -voltage_domains CORE -halo {0 0 0 0}

add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.0 -pitch 11.34 -spacing 3.67 -offset 2.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

# Turned upright, the same bars run east to west, parallel to Metal5. Each
# bar takes a via stack up to every TopMetal1 stripe of its net that
# crosses it. The bars of the two arrays also get a Metal5 stripe of their
# own width, because a VDD bar is split into a VDD half at the pin side and
# a VDDARRAY half, and a TopMetal1 stripe need not cross the first. The
# arrays stand at the same distance from both ends of the macro, so one set
# of offsets serves both orientations, but the pitch breaks in the middle,
# so each array has its own stripes. An offset places a stripe's centre.
set upright_arrays {
    RM_IHPSG13_2P_256x32_c2_bm_bist {4.42 17.68 16 8.355 420.435}
    RM_IHPSG13_1P_256x64_c2_bm_bist {2.81 11.24 32 5.665 424.755}
    RM_IHPSG13_1P_256x48_c2_bm_bist {2.81 11.24 24 5.665 326.675}
}
foreach {master figures} $upright_arrays {
    lassign $figures width pitch straps lower_offset upper_offset
    set grid upright_$master
    define_pdn_grid -name $grid -macro -cells $master -orient {R90 R270 MXR90 MYR90} \
        -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_stripe -grid $grid -layer Metal5 -width $width -spacing $width -pitch $pitch \
        -offset $lower_offset -number_of_straps $straps -starts_with POWER
    add_pdn_stripe -grid $grid -layer Metal5 -width $width -spacing $width -pitch $pitch \
        -offset $upper_offset -number_of_straps $straps -starts_with GROUND
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
}

pdngen
