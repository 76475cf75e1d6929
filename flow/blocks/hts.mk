# ============================================================================
# hts.mk  Settings of the four-bank block
# ============================================================================

DESIGN := design.json

SDC_FUNC  := constraints/hts_func.sdc
SDC_FAST  := constraints/hts_fast.sdc
SDC_SHIFT := constraints/hts_shift.sdc

# One base layout serves both grades. It is synthesized and repaired against
# the 175 MHz constraints, which are the tighter of the two on every path,
# and judged against both.
SDC_LAYOUT := $(SDC_FAST)

# Layout reserve on the cost sum for the revision 3 change
RESERVE_SDC := constraints/hts_patch_reserve.sdc

# Pictures of the placed and routed layout
PICTURE_PLACED := doc/layout_placed.png
PICTURE_ROUTED := doc/layout.png
