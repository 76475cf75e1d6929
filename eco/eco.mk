# ============================================================================
# eco.mk  Production ECO on the routed base
# ============================================================================

include tools/eco.mk

ECO         := build/hts_eco
ECO_STAMP   := $(ECO)/stamp
ECO_LOGS    := $(ECO)/logs
ECO_REPORTS := $(ECO)/reports
ECO_START   := $(ECO)/start
ECO_SIGNOFF := $(ECO)/signoff
ECO_FIGURES := $(ECO)/figures

ECO_FAST_SIGNOFF := $(ECO)/signoff_fast
ECO_FIGURES_FAST := $(ECO)/figures_fast

# Thread count of the ECO stage, pinned so that it repeats exactly
ECO_THREADS := 4

ECO_SDC_FUNC  := $(ECO)/constraints/hts_func.sdc
ECO_SDC_FAST  := $(ECO)/constraints/hts_fast.sdc
ECO_SDC_SHIFT := $(ECO)/constraints/hts_shift.sdc

SPEF_SLOW := slow_1p08V_125C.spef
SPEF_FAST := fast_1p32V_m40C.spef

.PHONY: eco eco-figures-fast eco-views eco-constraints eco-figures eco-checks test-eco-checks eco-equiv test-eco-equiv signoff-eco

eco: $(ECO)/final.gds

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The base constraints stay as they are. The ECO's are copies with the
# production stepping's hold uncertainty and transition limit patched in.
eco-constraints: $(ECO)/constraints/patched

$(ECO)/constraints/patched: $(SDC_FUNC) $(SDC_FAST) $(SDC_SHIFT) eco/constraints.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(SDC_FUNC) $(SDC_FAST) $(SDC_SHIFT) $(@D)/
	patch -p1 -s -d $(ECO) -i $(CURDIR)/eco/constraints.patch
	touch $@

$(ECO_SDC_FUNC) $(ECO_SDC_FAST) $(ECO_SDC_SHIFT): $(ECO)/constraints/patched ;

# ----------------------------------------------------------------------------
# Start timing
# ----------------------------------------------------------------------------

# The ECO times the base on sign-off's own extraction of it.
$(ECO_START)/parasitics/$(SPEF_SLOW) $(ECO_START)/parasitics/$(SPEF_FAST) &: $(BUILD)/final.def
	@mkdir -p $(ECO_LOGS)
	signoff run signoff/hts.toml --only parasitics -j $(ECO_THREADS) --out $(ECO_START) > $(ECO_LOGS)/start.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/start.log; exit 1; }

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

ECO_INPUTS := $(BUILD)/final.odb $(ECO_START)/parasitics/$(SPEF_SLOW) $(ECO_START)/parasitics/$(SPEF_FAST) \
              $(ECO_SDC_FAST) $(ECO_SDC_SHIFT) flow/setup.tcl flow/eco.tcl tools/tools.mk tools/eco.mk

# The stamp follows the rule of the base stages: it changes only with the
# content of the inputs and settings.
$(ECO_STAMP)/eco.sha: FORCE | $(BUILD)/final.gds $(ECO_START)/parasitics/$(SPEF_SLOW) $(ECO)/constraints/patched
	@mkdir -p $(@D)
	@{ cat $(ECO_INPUTS); echo '$(LAYOUT_DONT_USE) $(ECO_THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

# The script reads a copy of the base database and never writes to it. It
# repairs against the 175 MHz grade's constraints, the tighter of the two.
$(ECO)/final.def: $(ECO_STAMP)/eco.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	cp $(BUILD)/final.odb $(ECO)/base.odb
	THREADS=$(ECO_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SDC_FUNC=$(ECO_SDC_FAST) ECO_SDC_SHIFT=$(ECO_SDC_SHIFT) \
	    FLOW_DB=$(ECO)/base.odb FLOW_OUT=$(ECO)/final FLOW_REPORTS=$(ECO_REPORTS) $(TREE_ENV) \
	    ECO_SPEF_SLOW=$(ECO_START)/parasitics/$(SPEF_SLOW) ECO_SPEF_FAST=$(ECO_START)/parasitics/$(SPEF_FAST) \
	    $(call ECO_LAYOUT_CMD,flow/eco.tcl,$(ECO_LOGS)/eco.log) > /dev/null || { tail -30 $(ECO_LOGS)/eco.log; exit 1; }

$(ECO)/final.gds: $(ECO)/final.def
	$(PYTHON_EXE) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	    --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' -o $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -30 $(ECO_LOGS)/gds.log; exit 1; }

# Hand-off views: the ECO stage writes the GDS, the abstract LEF, the
# netlist and the SPEF, and each corner's Liberty and the SDC are written
# here.
eco-views: $(ECO)/hts_slow.lib $(ECO)/hts_fast.lib

$(ECO)/hts_%.lib: $(ECO)/final.def flow/views.tcl
	THREADS=$(ECO_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SDC_FUNC=$(ECO_SDC_FUNC) \
	    FLOW_DB=$(ECO)/final.odb FLOW_SPEF=$(ECO)/final.spef FLOW_OUT=$(ECO)/hts_$* \
	    FLOW_SDC_OUT=$(ECO)/hts.sdc FLOW_CORNERS=$* FLOW_TREE_BUILT=1 \
	    $(call ECO_LAYOUT_CMD,flow/views.tcl,$(ECO_LOGS)/views_$*.log) > /dev/null || { tail -30 $(ECO_LOGS)/views_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Timing figures of the ECO layout on its sign-off run's extraction, with
# the ECO's constraints
eco-figures:
	python3 scripts/layout_figures.py --def $(ECO)/final.def --out $(ECO_FIGURES) \
	    --sdc func=$(ECO_SDC_FUNC) --sdc shift=$(ECO_SDC_SHIFT) \
	    --spef slow=$(ECO_SIGNOFF)/parasitics/$(SPEF_SLOW) --spef fast=$(ECO_SIGNOFF)/parasitics/$(SPEF_FAST)

# The same figures under the 175 MHz grade's production constraints
eco-figures-fast:
	python3 scripts/layout_figures.py --def $(ECO)/final.def --out $(ECO_FIGURES_FAST) \
	    --sdc func=$(ECO_SDC_FAST) --sdc shift=$(ECO_SDC_SHIFT) \
	    --spef slow=$(ECO_FAST_SIGNOFF)/parasitics/$(SPEF_SLOW) --spef fast=$(ECO_FAST_SIGNOFF)/parasitics/$(SPEF_FAST)

# ECO_FIGURES may name the fast grade's figures.
eco-checks:
	bash scripts/ci_steps.sh \
	    "eco_clock_tree=python3 scripts/clock_tree.py $(ECO_FIGURES)/*.txt" \
	    "eco_sram_hold=python3 scripts/sram_hold.py $(ECO_FIGURES)/*.txt" \
	    "eco_hold_cells=python3 scripts/hold_cells.py --def $(ECO)/final.def --lef $(CELL_LEFS)" \
	    "eco_macros=python3 scripts/eco_macros.py --base $(BUILD)/final.def --eco $(ECO)/final.def --lef $(MACRO_LEFS)" \
	    "eco_grid=python3 scripts/eco_grid.py --base $(BUILD)/final.def --eco $(ECO)/final.def" \
	    "eco_touched=python3 scripts/eco_touched.py --base $(BUILD)/final.def --eco $(ECO)/final.def"

# Each check must refuse its bad case, for the reason that it names.
test-eco-checks:
	@mkdir -p $(BUILD)
	$(call refuses,eco_macros,python3 scripts/eco_macros.py --base tests/cases/eco_base.def --eco tests/cases/eco_sram_turned.def --lef $(MACRO_LEFS),turned from N to FS)
	$(call refuses,eco_grid,python3 scripts/eco_grid.py --base tests/cases/eco_base.def --eco tests/cases/eco_grid_cut.def,VDD lost 1 of 3 wires)
	$(call refuses,eco_touched,python3 scripts/eco_touched.py --base tests/cases/eco_base.def --eco tests/cases/eco_touched_over.def,over the 3.0% budget)

# ----------------------------------------------------------------------------
# Equivalence with the base netlist
# ----------------------------------------------------------------------------

# The ECO netlist must equal the base's routed netlist with its straps set to
# the production revision, which shows that the revision field is the ECO's
# only change of function. Sign-off compares it with the RTL at revision 2.
ECO_REVISION := 0x02

eco-equiv: $(ECO)/final.def
	@mkdir -p $(EQUIV_WORK)/eco
	python3 scripts/straps.py $(BUILD)/final.v --set $(ECO_REVISION) -o $(EQUIV_WORK)/eco/base_straps.v
	$(call ECO_EQUIV_PREPARE,$(EQUIV_WORK)/eco,$(EQUIV_WORK)/eco/base_straps.v,$(ECO)/final.v)
	$(call EQUIV_CMD,$(EQUIV_WORK)/eco)

# The check must refuse the base netlist with its own straps, and an ECO
# netlist with one gate changed.
test-eco-equiv: $(ECO)/final.def
	@mkdir -p $(EQUIV_WORK)/eco_base $(EQUIV_WORK)/eco_damaged
	$(call ECO_EQUIV_PREPARE,$(EQUIV_WORK)/eco_base,$(BUILD)/final.v,$(ECO)/final.v)
	$(call refuses,equivalence,$(call EQUIV_CMD,$(EQUIV_WORK)/eco_base),$(EQUIV_REFUSAL))
	python3 scripts/straps.py $(BUILD)/final.v --set $(ECO_REVISION) -o $(EQUIV_WORK)/eco_damaged/base_straps.v
	python3 tests/cases/netlist_damage.py $(ECO)/final.v $(EQUIV_WORK)/eco_damaged/final_damaged.v
	$(call ECO_EQUIV_PREPARE,$(EQUIV_WORK)/eco_damaged,$(EQUIV_WORK)/eco_damaged/base_straps.v,$(EQUIV_WORK)/eco_damaged/final_damaged.v)
	$(call refuses,equivalence,$(call EQUIV_CMD,$(EQUIV_WORK)/eco_damaged),$(EQUIV_REFUSAL))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The ECO's sign-off run and its own checks. Every step runs, and the target
# fails if any of them fails.
signoff-eco: eco
	bash scripts/ci_steps.sh \
	    "eco_signoff=signoff run signoff/hts_eco.toml -j $(ECO_THREADS) --out $(ECO_SIGNOFF)" \
	    "eco_figures=$(MAKE) eco-figures" \
	    "eco_checks=$(MAKE) eco-checks" \
	    "eco_checks_bad=$(MAKE) test-eco-checks" \
	    "eco_equiv=$(MAKE) eco-equiv" \
	    "eco_equiv_bad=$(MAKE) test-eco-equiv"
