# ============================================================================
# eco.mk  Tool commands of the production ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO stage runs with its own pinned thread count: script, log.
ECO_LAYOUT_CMD    = $(LAYOUT_TOOL) -no_init -no_splash -threads $(ECO_THREADS) -exit -log $(2) $(1)

# ----------------------------------------------------------------------------
# Equivalence with the base netlist
# ----------------------------------------------------------------------------

# Both netlists hold the same scan chains, so every port and mode is
# compared, with registers paired by name. The folder must be a real path
# and the inputs go to in/, as for the check against the RTL: folder, base
# netlist, ECO netlist.
ECO_EQUIV_PREPARE = rm -rf $(1)/in && mkdir -p $(1)/in && \
                    python3 tools/eqcheck_job.py --work $(1) --golden $(2) --netlist $(3) --top hts \
                        --liberty $(LIB_SLOW) $(MACRO_LIBS_SLOW) --clocks $(EQUIV_CLOCKS) \
                        --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)
