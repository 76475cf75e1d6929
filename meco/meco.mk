# ============================================================================
# meco.mk  Metal-only functional ECO on the production layout
# ============================================================================

MECO         := $(MECO_BUILD)
MECO_STAMP   := $(MECO)/stamp
MECO_LOGS    := $(MECO)/logs
MECO_REPORTS := $(MECO)/reports
MECO_START   := $(MECO)/start
MECO_SIGNOFF := $(MECO)/signoff
MECO_FIGURES := $(MECO)/figures
MECO_PATCH   := meco/signed_overhead.tcl

# Thread count of the metal ECO stage, pinned so that it repeats exactly
MECO_THREADS := 4

.PHONY: meco-fast-slack meco meco-figures meco-layout-checks meco-equiv signoff-meco

meco: $(MECO)/final.gds

# ----------------------------------------------------------------------------
# Start timing
# ----------------------------------------------------------------------------

# The patch is timed against sign-off's own extraction of the production
# layout.
$(MECO_START)/parasitics/$(SPEF_SLOW) $(MECO_START)/parasitics/$(SPEF_FAST) &: $(ECO)/final.def
	@mkdir -p $(MECO_LOGS)
	signoff run signoff/hts_eco.toml --only parasitics -j $(MECO_THREADS) --out $(MECO_START) > $(MECO_LOGS)/start.log 2>&1 \
	    || { tail -30 $(MECO_LOGS)/start.log; exit 1; }

# ----------------------------------------------------------------------------
# Metal ECO stage
# ----------------------------------------------------------------------------

MECO_INPUTS := $(ECO)/final.odb $(MECO_START)/parasitics/$(SPEF_SLOW) $(MECO_START)/parasitics/$(SPEF_FAST) \
               $(ECO_SDC_FUNC) $(MECO_PATCH) flow/setup.tcl flow/meco.tcl flow/meco_clock.tcl flow/meco_report.tcl flow/meco_route.tcl \
               flow/meco_final.tcl scripts/meco_splice.py tools/tools.mk tools/eco.mk

$(MECO_STAMP)/meco.sha: FORCE | $(ECO)/final.gds $(MECO_START)/parasitics/$(SPEF_SLOW)
	@mkdir -p $(@D)
	@{ cat $(MECO_INPUTS); echo '$(LAYOUT_DONT_USE) $(MECO_THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "meco: inputs changed"; fi

# The patch is made on a copy of the production database, which stays as it
# is. Its touched nets are routed in a session of their own and spliced back
# into the patched layout, which a last session reads for the views.
MECO_ENV = THREADS=$(MECO_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SDC_FUNC=$(ECO_SDC_FUNC) MECO_PATCH=$(MECO_PATCH) \
           FLOW_REPORTS=$(MECO_REPORTS) $(TREE_ENV)

$(MECO)/final.def: $(MECO_STAMP)/meco.sha
	@mkdir -p $(MECO_LOGS) $(MECO_REPORTS)
	cp $(ECO)/final.odb $(MECO)/start.odb
	$(MECO_ENV) FLOW_DB=$(MECO)/start.odb FLOW_OUT=$(MECO)/patched \
	    MECO_SPEF_SLOW=$(MECO_START)/parasitics/$(SPEF_SLOW) MECO_SPEF_FAST=$(MECO_START)/parasitics/$(SPEF_FAST) \
	    $(call ECO_LAYOUT_CMD,flow/meco.tcl,$(MECO_LOGS)/meco.log) > /dev/null || { tail -30 $(MECO_LOGS)/meco.log; exit 1; }
	$(MECO_ENV) MECO_PATCHED_DEF=$(MECO)/patched.def MECO_TOUCHED=$(MECO)/patched.nets MECO_OPEN_DRIVERS=$(MECO)/patched.open \
	    FLOW_OUT=$(MECO)/routed \
	    $(call ECO_LAYOUT_CMD,flow/meco_route.tcl,$(MECO_LOGS)/meco_route.log) > /dev/null || { tail -30 $(MECO_LOGS)/meco_route.log; exit 1; }
	python3 scripts/meco_splice.py --patched $(MECO)/patched.def --routed $(MECO)/routed.def --nets $(MECO)/routed.nets \
	    -o $(MECO)/spliced.def
	$(MECO_ENV) FLOW_DEF=$(MECO)/spliced.def FLOW_OUT=$(MECO)/final \
	    $(call ECO_LAYOUT_CMD,flow/meco_final.tcl,$(MECO_LOGS)/meco_final.log) > /dev/null || { tail -30 $(MECO_LOGS)/meco_final.log; exit 1; }

$(MECO)/final.gds: $(MECO)/final.def
	$(PYTHON_EXE) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	    --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' -o $@ > $(MECO_LOGS)/gds.log 2>&1 || { tail -30 $(MECO_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

meco-figures:
	python3 scripts/layout_figures.py --def $(MECO)/final.def --out $(MECO_FIGURES) \
	    --sdc func=$(ECO_SDC_FUNC) --sdc shift=$(ECO_SDC_SHIFT) \
	    --spef slow=$(MECO_SIGNOFF)/parasitics/$(SPEF_SLOW) --spef fast=$(MECO_SIGNOFF)/parasitics/$(SPEF_FAST)

# Revision 3 runs at 156.25 MHz only. Its setup slack under the 175 MHz
# grade's production constraints is reported for the record and judged by
# nothing, so only a run that gives no figure fails.
MECO_FAST_SLACK := $(MECO)/signoff_fast

meco-fast-slack:
	-signoff run signoff/hts_eco_fast.toml -D layout=$(MECO) --only slack -j $(MECO_THREADS) --out $(MECO_FAST_SLACK) > $(MECO_LOGS)/fast_slack.log 2>&1
	@python3 -c "import json, sys; figures = json.load(open('$(MECO_FAST_SLACK)/report.json'))['figures']; \
	    print('revision 3 at 5.714 ns: setup %+.3f ns, hold %+.3f ns' % (figures['setup_slack_ns'], figures['hold_slack_ns']))"

# Checks of the production ECO that hold for the metal ECO as well, with the
# production layout as the start
meco-layout-checks:
	bash scripts/ci_steps.sh \
	    "meco_clock_tree=python3 scripts/clock_tree.py $(MECO_FIGURES)/*.txt" \
	    "meco_sram_hold=python3 scripts/sram_hold.py $(MECO_FIGURES)/*.txt" \
	    "meco_hold_cells=python3 scripts/hold_cells.py --def $(MECO)/final.def --lef $(CELL_LEFS)" \
	    "meco_macros=python3 scripts/eco_macros.py --base $(ECO)/final.def --eco $(MECO)/final.def --lef $(MACRO_LEFS)" \
	    "meco_grid=python3 scripts/eco_grid.py --base $(ECO)/final.def --eco $(MECO)/final.def"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The metal ECO's sign-off run and its own checks. Every step runs, and the
# target fails if any of them fails.
signoff-meco: meco
	bash scripts/ci_steps.sh \
	    "meco_signoff=signoff run signoff/hts_meco.toml -j $(MECO_THREADS) --out $(MECO_SIGNOFF)" \
	    "meco_figures=$(MAKE) meco-figures" \
	    "meco_layout_checks=$(MAKE) meco-layout-checks" \
	    "meco_checks=$(MAKE) meco-checks" \
	    "meco_checks_bad=$(MAKE) test-meco-checks"
