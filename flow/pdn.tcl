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
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' supply pins stand upright on Metal4 over their full height,
# so Metal5 stripes across each macro pick them up and join TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {0 0 0 0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 11.34 -spacing 3.67 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
