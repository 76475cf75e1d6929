# ============================================================================
# Makefile  Build of the hts shaper from RTL to layout
# ============================================================================

include tools/tools.mk

SHELL   := /bin/bash
BUILD   := build/hts
STAMP   := $(BUILD)/stamp
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# Thread count of every synthesis and layout run, pinned so that runs repeat
THREADS := 8

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# The SRAM views come from the PDK. The flow platform's copies of the
# single-port Liberty give A_DOUT a capacitance limit of 6.4e-14 pF, a unit
# slip for the PDK's 0.064 pF, which no wire meets.
MACRO_LEFS      := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# Latches, three-state drivers, the plain clock gate, the signal holder and
# cells without logic are barred everywhere. Synthesis also bars scan flops
# and delay cells, because every flop is swapped for its scan twin in the
# floorplan and delay cells belong to hold repair.
LAYOUT_DONT_USE := sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_* \
                   sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                   sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
SYNTH_DONT_USE  := $(LAYOUT_DONT_USE) sg13g2_sdf* sg13g2_dlygate*

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC  := constraints/hts_func.sdc
SDC_SHIFT := constraints/hts_shift.sdc

FLOW_COMMON    := flow/setup.tcl $(SDC_FUNC) tools/tools.mk
FLOORPLAN_TCL  := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_TCL      := flow/place.tcl flow/scan_stitch.tcl

export THREADS PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW SDC_FUNC SDC_SHIFT SYNTH_EFFORT
export SIGNOFF_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hash of its inputs' content and settings. It is
# rewritten only when that hash changes, and a stage depends on its stamp
# alone, so it reruns when an input's content changes and not when only its
# date does. The stage before it is built first.
define stamp_rule
$(STAMP)/$(1).sha: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp_rule,synth,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(LIB_SLOW) $(MACRO_LIBS_SLOW) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(THREADS)))
$(eval $(call stamp_rule,floorplan,$(BUILD)/synth.v $(FLOW_COMMON) $(FLOORPLAN_TCL),$(MACRO_LEFS) $(LAYOUT_DONT_USE),$(BUILD)/synth.v))
$(eval $(call stamp_rule,place,$(BUILD)/floorplan.odb $(FLOW_COMMON) $(PLACE_TCL),$(LAYOUT_DONT_USE),$(BUILD)/floorplan.odb))

.PHONY: FORCE all synth floorplan place early picture check-floorplan test-check-floorplan elab ci versions clean

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

elab:
	@mkdir -p $(BUILD)
	$(call ELAB_CMD,$(BUILD)/hts_elab.sv,$(addprefix --lib ,$(MACRO_LIBS_SLOW)) $(RTL))

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(STAMP)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(call SYNTH_CMD,$@,$(REPORTS),$(RTL)) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(LOGS)/synth.log)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(STAMP)/floorplan.sha
	@mkdir -p $(LOGS) $(REPORTS)
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_NETLIST=$(BUILD)/synth.v FLOW_OUT=$(BUILD)/floorplan FLOW_REPORTS=$(REPORTS) \
	    $(call LAYOUT_CMD,flow/floorplan.tcl,$(LOGS)/floorplan.log) > /dev/null || { tail -30 $(LOGS)/floorplan.log; exit 1; }

place: $(BUILD)/place.def

$(BUILD)/place.def: $(STAMP)/place.sha
	@mkdir -p $(LOGS) $(REPORTS)
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(BUILD)/floorplan.odb FLOW_OUT=$(BUILD)/place FLOW_REPORTS=$(REPORTS) \
	    $(call LAYOUT_CMD,flow/place.tcl,$(LOGS)/place.log) > /dev/null || { tail -30 $(LOGS)/place.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

early: $(BUILD)/place.def
	signoff run signoff/hts.toml --early $(BUILD)/place.def --out $(BUILD)/early

check-floorplan: $(BUILD)/place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --lef $(SC_LEF) $(MACRO_LEFS)

# The check must refuse the bad floorplan kept among the test cases.
test-check-floorplan:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --lef $(SC_LEF) $(MACRO_LEFS); then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; else echo "check_floorplan refused the bad floorplan"; fi

picture: doc/layout_placed.png

# 560 pixels keep the picture under 300 kB.
doc/layout_placed.png: $(BUILD)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=560 \
	    openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci_steps.sh \
	    "signoff=signoff run signoff/hts.toml --only lock,design,bench" \
	    "place=$(MAKE) place" \
	    "early=$(MAKE) early" \
	    "floorplan=$(MAKE) check-floorplan" \
	    "floorplan_bad=$(MAKE) test-check-floorplan"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
