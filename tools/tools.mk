# ============================================================================
# tools.mk  Commands of the synthesis, layout and check tools
# ============================================================================

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT ?= 2

# Elaboration check of the RTL alone
ELAB_CMD      = $(SYNTH_TOOL) elab --top hts --lib $(LIB_SLOW) -o $(1) $(2)

# Synthesis by script: netlist, report folder, sources
SYNTH_CMD     = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout tool runs one flow script a stage; its thread count is pinned
# so that a stage repeats exactly.
LAYOUT_CMD    = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Summary line of a synthesis log: cells, registers, area and estimated slack
SYNTH_SUMMARY = grep -h "FLOW-040" $(1) || true
