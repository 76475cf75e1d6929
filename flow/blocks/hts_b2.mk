# ============================================================================
# hts_b2.mk  Settings of the two-bank derivative
# ============================================================================

DESIGN := design_b2.json

SDC_FUNC  := constraints/hts_b2_func.sdc
SDC_SHIFT := constraints/hts_b2_shift.sdc

# A single grade, laid out against its own constraints with the production
# stepping's figures.
SDC_LAYOUT := $(SDC_FUNC)

# The signed overhead is in the RTL, so the cost sum needs no reserve.
RESERVE_SDC :=

# Pictures of the placed and routed layout
PICTURE_PLACED := doc/layout_b2_placed.png
PICTURE_ROUTED := doc/layout_b2.png
