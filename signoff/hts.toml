# =============================================================================
# hts.toml  HTS shaper sign-off configuration
# =============================================================================

include = "signoff/hts.limits.toml"
design  = "design.json"

[files]
synth = "build/hts/synth.v"
def   = "build/hts/final.def"
gds   = "build/hts/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hts_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hts_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
