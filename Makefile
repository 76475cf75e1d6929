# ============================================================================
# Makefile  Build of the hts shaper from RTL to layout
# ============================================================================

include tools/tools.mk

SHELL   := /bin/bash

# The block that a call builds: hts, the four-bank block, or hts_b2, the
# two-bank derivative. Each has a settings file of its own in flow/blocks
# and its own build folder, and the flow's scripts read it as FLOW_BLOCK.
BLOCK   ?= hts
include flow/blocks/$(BLOCK).mk

BUILD   := build/$(BLOCK)
STAMP   := $(BUILD)/stamp
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# Thread count of every synthesis and layout run, pinned so that runs repeat.
# Sign-off's own jobs do not change its results.
THREADS      := 4
SIGNOFF_JOBS := 8

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_TYP  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# The SRAM views come from the PDK. The flow platform's copies of the
# single-port Liberty give A_DOUT a capacitance limit of 6.4e-14 pF, a unit
# slip for the PDK's 0.064 pF, which no wire meets.
MACRO_LEFS      := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
MACRO_LIBS_TYP  := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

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

RTL            := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
DESIGN_TOP     := $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['top'])")
DESIGN_DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)')).get('defines', [])))")
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
# The SRAM layouts hold empty placeholder cells of their own.
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

FLOW_COMMON    := flow/setup.tcl flow/blocks/$(BLOCK).tcl $(SDC_LAYOUT) $(RESERVE_SDC) tools/tools.mk
FLOORPLAN_TCL  := flow/floorplan.tcl flow/macros.tcl flow/spare_plan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_TCL      := flow/place.tcl flow/reset_tree.tcl flow/spares.tcl flow/spares_front.tcl flow/gates_place.tcl flow/capture_place.tcl flow/spare_plan.tcl flow/macros.tcl flow/scan_stitch.tcl
CTS_TCL        := flow/cts.tcl flow/macros.tcl $(SDC_SHIFT)

export THREADS PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW SDC_FUNC SDC_SHIFT SYNTH_EFFORT
export LIB_FAST MACRO_LIBS_FAST LIB_TYP MACRO_LIBS_TYP CTS_ARGS
export FLOW_BLOCK := $(BLOCK)
export DESIGN_TOP DESIGN_DEFINES RESERVE_SDC

# Stages behind the clock tree time both corners, with the tree's latencies.
TREE_ENV := FLOW_CORNERS="slow fast" FLOW_TREE_BUILT=1
export SIGNOFF_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hash of its inputs' content and settings. It is
# rewritten only when that hash changes, and a stage depends on its stamp
# alone, so it reruns when an input's content changes and not when only its
# date does. The stage before it is built first. A stage outside the base
# build names its own stamp folder.
define stamp_rule
$(or $(5),$(STAMP))/$(1).sha: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp_rule,synth,$(RTL) $(SDC_LAYOUT) $(RESERVE_SDC) tools/synth.tcl tools/tools.mk,$(LIB_SLOW) $(MACRO_LIBS_SLOW) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(THREADS) $(DESIGN_TOP) $(DESIGN_DEFINES)))
$(eval $(call stamp_rule,floorplan,$(BUILD)/synth.v $(FLOW_COMMON) $(FLOORPLAN_TCL),$(MACRO_LEFS) $(LAYOUT_DONT_USE),$(BUILD)/synth.v))
$(eval $(call stamp_rule,place,$(BUILD)/floorplan.odb $(FLOW_COMMON) $(PLACE_TCL),$(LAYOUT_DONT_USE),$(BUILD)/floorplan.odb))
$(eval $(call stamp_rule,cts,$(BUILD)/place.odb $(FLOW_COMMON) $(CTS_TCL) $(LIB_FAST) $(MACRO_LIBS_FAST),$(LAYOUT_DONT_USE) $(CTS_ARGS),$(BUILD)/place.def))
$(eval $(call stamp_rule,grt,$(BUILD)/cts.odb $(FLOW_COMMON) flow/global_route.tcl,$(LAYOUT_DONT_USE),$(BUILD)/cts.odb))
$(eval $(call stamp_rule,route,$(BUILD)/grt.odb $(FLOW_COMMON) flow/detail_route.tcl,$(LAYOUT_DONT_USE),$(BUILD)/grt.odb))
$(eval $(call stamp_rule,final,$(BUILD)/route.odb $(FLOW_COMMON) flow/final.tcl flow/stream_gds.py,$(GDS_FILES),$(BUILD)/route.def))

.PHONY: FORCE figures-fast sram-power power-split area-table early-fast all synth synth-rev2 synth-rev3 revision floorplan place cts global-route route final handoff handoff-hts handoff-hts_eco handoff-hts_meco handoff-readback test-handoff-figures views-update figures layout-checks test-layout-checks signoff early patch-slack worst-slew picture check-floorplan test-check-floorplan elab ci versions clean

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
	SDC_FUNC=$(SDC_LAYOUT) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(call SYNTH_CMD,$@,$(REPORTS),$(RTL)) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(LOGS)/synth.log)

# ----------------------------------------------------------------------------
# Synthesis of later steppings
# ----------------------------------------------------------------------------

# Each later stepping's RTL is synthesized from its own design description,
# at its revision, as the reference of its sign-off equivalence. These runs
# take 4 threads, which their stamps hold, so the base stamps stay as they
# are.
REVISION_THREADS := 4

# Synthesis of one stepping: revision, design description
define revision_synth
REV$(1)          := build/rev$(1)
REV$(1)_RTL      := $$(shell python3 -c "import json; print(' '.join(json.load(open('$(2)'))['files']))")
REV$(1)_DEFINES  := $$(shell python3 -c "import json; print(' '.join(json.load(open('$(2)'))['defines']))")

ifneq ($$(REV$(1)_DEFINES),HTS_REVISION=$(1))
$$(error $(2) defines $$(REV$(1)_DEFINES), not HTS_REVISION=$(1))
endif

$$(eval $$(call stamp_rule,synth,$$(REV$(1)_RTL) $(SDC_FUNC) constraints/hts_patch_reserve.sdc tools/synth.tcl tools/tools.mk,$(LIB_SLOW) $(MACRO_LIBS_SLOW) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(REVISION_THREADS) $$(REV$(1)_DEFINES),,$$(REV$(1))/stamp))

synth-rev$(1): $$(REV$(1))/synth.v

$$(REV$(1))/synth.v: $$(REV$(1))/stamp/synth.sha
	@mkdir -p $$(REV$(1))/logs $$(REV$(1))/reports
	HTS_REVISION=$(1) THREADS=$(REVISION_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    $$(call SYNTH_CMD,$$@,$$(REV$(1))/reports,$$(REV$(1)_RTL)) > $$(REV$(1))/logs/synth.log 2>&1 || { tail -30 $$(REV$(1))/logs/synth.log; exit 1; }
	@$$(call SYNTH_SUMMARY,$$(REV$(1))/logs/synth.log)
endef

$(eval $(call revision_synth,2,design_eco.json))
$(eval $(call revision_synth,3,design_meco.json))

# The revision that the straps of a netlist give to the ID register
NETLIST ?= $(BUILD)/final.v

revision:
	@python3 scripts/straps.py $(NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(STAMP)/floorplan.sha
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FUNC=$(SDC_LAYOUT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_NETLIST=$(BUILD)/synth.v FLOW_OUT=$(BUILD)/floorplan FLOW_REPORTS=$(REPORTS) \
	    $(call LAYOUT_CMD,flow/floorplan.tcl,$(LOGS)/floorplan.log) > /dev/null || { tail -30 $(LOGS)/floorplan.log; exit 1; }

place: $(BUILD)/place.def

$(BUILD)/place.def: $(STAMP)/place.sha
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FUNC=$(SDC_LAYOUT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(BUILD)/floorplan.odb FLOW_OUT=$(BUILD)/place FLOW_REPORTS=$(REPORTS) \
	    $(call LAYOUT_CMD,flow/place.tcl,$(LOGS)/place.log) > /dev/null || { tail -30 $(LOGS)/place.log; exit 1; }

cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(STAMP)/cts.sha
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FUNC=$(SDC_LAYOUT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(BUILD)/place.odb FLOW_OUT=$(BUILD)/cts FLOW_REPORTS=$(REPORTS) FLOW_CORNERS="slow fast" \
	    $(call LAYOUT_CMD,flow/cts.tcl,$(LOGS)/cts.log) > /dev/null || { tail -30 $(LOGS)/cts.log; exit 1; }

global-route: $(BUILD)/grt.odb

$(BUILD)/grt.odb: $(STAMP)/grt.sha
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FUNC=$(SDC_LAYOUT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(BUILD)/cts.odb FLOW_OUT=$(BUILD)/grt FLOW_REPORTS=$(REPORTS) $(TREE_ENV) \
	    $(call LAYOUT_CMD,flow/global_route.tcl,$(LOGS)/grt.log) > /dev/null || { tail -30 $(LOGS)/grt.log; exit 1; }

route: $(BUILD)/route.def

$(BUILD)/route.def: $(STAMP)/route.sha
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FUNC=$(SDC_LAYOUT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(BUILD)/grt.odb FLOW_OUT=$(BUILD)/route FLOW_REPORTS=$(REPORTS) $(TREE_ENV) \
	    $(call LAYOUT_CMD,flow/detail_route.tcl,$(LOGS)/route.log) > /dev/null || { tail -30 $(LOGS)/route.log; exit 1; }

final: $(BUILD)/final.gds

$(BUILD)/final.def: $(STAMP)/final.sha
	@mkdir -p $(LOGS) $(REPORTS)
	SDC_FUNC=$(SDC_LAYOUT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(BUILD)/route.odb FLOW_OUT=$(BUILD)/final FLOW_REPORTS=$(REPORTS) $(TREE_ENV) \
	    $(call LAYOUT_CMD,flow/final.tcl,$(LOGS)/final.log) > /dev/null || { tail -30 $(LOGS)/final.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/final.def
	$(PYTHON_EXE) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	    --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_TOP) -o $@ > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF      := build/handoff
VIEW_THREADS := 2
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

# View sessions run on their own thread count, which leaves the stage stamps
# and their pinned count alone.
VIEW_CMD = $(let THREADS,$(VIEW_THREADS),$(call LAYOUT_CMD,$(1),$(2)))

# The kit gives one calibrated set of extraction rules. The slow and fast
# parasitics take its capacitance 12% up and down, as sign-off does.
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_SCALE  := slow 1.12 typ 1.0 fast 0.88

# The ECO revision is laid out by its own script, with its own constraints,
# which make patches from the base's into its build folder.
ECO_BUILD     ?= build/hts_eco
ECO_SDC_FUNC  ?= $(ECO_BUILD)/constraints/hts_func.sdc
ECO_SDC_FAST  ?= $(ECO_BUILD)/constraints/hts_fast.sdc
ECO_SDC_SHIFT ?= $(ECO_BUILD)/constraints/hts_shift.sdc

# The metal ECO revision keeps the production constraints.
MECO_BUILD ?= build/hts_meco

# The layout tool stamps its own name into the first lines of a view. They
# are replaced by the name of the view and the target that writes it: view,
# header line
view_header = sed -i -e '1i\$(2)' -e '1{/generated-by:/d}' -e '/^\# libraries:/d' $(1)

# Views of one revision: name, layout folder, functional SDC, shift SDC, and
# the 175 MHz grade's SDC where the revision has that grade
define revision_views
handoff-$(1): $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef \
              $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(c).spef $(HANDOFF)/$(1)/$(1)_$(c).lib) \
              $(foreach m,$(VIEW_MODES) $(if $(5),fast),$(HANDOFF)/$(1)/$(1)_$(m).sdc) $(HANDOFF)/$(1)/figures.json

$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/final.def
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

$(HANDOFF)/$(1)/$(1).lef $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(c).spef) &: $(2)/final.def flow/extract.tcl
	@mkdir -p $(HANDOFF)/$(1)/logs
	FLOW_DB=$(2)/final.odb FLOW_OUT=$(HANDOFF)/$(1)/$(1) RCX_RULES=$(RCX_RULES) RC_SCALE="$(RC_SCALE)" \
	    $$(call VIEW_CMD,flow/extract.tcl,$(HANDOFF)/$(1)/logs/extract.log) > /dev/null || { tail -30 $(HANDOFF)/$(1)/logs/extract.log; exit 1; }
	$$(call view_header,$(HANDOFF)/$(1)/$(1).lef,# $(1).lef  Pin view of $(2) from make handoff)

# The views are written from constraints without driving cells, because a
# driver on the clock port would be counted into every arc of the view.
$(HANDOFF)/$(1)/view_func.sdc: $(3)
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1)_%.spef $(HANDOFF)/$(1)/view_func.sdc flow/views.tcl
	THREADS=$(VIEW_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(2)/final.odb FLOW_SPEF=$$< \
	    SDC_FUNC=$(HANDOFF)/$(1)/view_func.sdc FLOW_CORNERS=$$* FLOW_TREE_BUILT=1 FLOW_LIB=$$@ FLOW_LIB_NAME=$(1)_$$* \
	    $$(call VIEW_CMD,flow/views.tcl,$(HANDOFF)/$(1)/logs/lib_$$*.log) > /dev/null || { tail -30 $(HANDOFF)/$(1)/logs/lib_$$*.log; exit 1; }
	$$(call view_header,$$@,/* $$(@F)  Timing view of $(2) at the $$* corner from make handoff */)

$(HANDOFF)/$(1)/$(1)_func.sdc: $(3) $(HANDOFF)/$(1)/$(1)_slow.spef flow/views.tcl
	$$(call mode_sdc,$(1),$(2),$(3),func)

$(HANDOFF)/$(1)/$(1)_shift.sdc: $(4) $(HANDOFF)/$(1)/$(1)_slow.spef flow/views.tcl
	$$(call mode_sdc,$(1),$(2),$(4),shift)

$(HANDOFF)/$(1)/$(1)_fast.sdc: $(5) $(HANDOFF)/$(1)/$(1)_slow.spef flow/views.tcl
	$$(call mode_sdc,$(1),$(2),$(5),fast)

$(HANDOFF)/$(1)/figures.json: $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(c).lib) $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds scripts/handoff_figures.py
	python3 scripts/handoff_figures.py measure --def $(2)/final.def --lef $(HANDOFF)/$(1)/$(1).lef --netlist $(2)/final.v --gds $(HANDOFF)/$(1)/$(1).gds \
	    $(foreach c,$(VIEW_CORNERS),--lib $(c)=$(HANDOFF)/$(1)/$(1)_$(c).lib) -o $$@
endef

# Constraints of one mode, written with the clock tree's reference pins
# resolved: revision, layout folder, SDC, mode
define mode_sdc
	THREADS=$(VIEW_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(2)/final.odb FLOW_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef \
	    SDC_FUNC=$(3) FLOW_CORNERS=slow FLOW_TREE_BUILT=1 FLOW_SDC=$(HANDOFF)/$(1)/$(1)_$(4).sdc \
	    $(call VIEW_CMD,flow/views.tcl,$(HANDOFF)/$(1)/logs/sdc_$(4).log) > /dev/null || { tail -30 $(HANDOFF)/$(1)/logs/sdc_$(4).log; exit 1; }
	$(call view_header,$(HANDOFF)/$(1)/$(1)_$(4).sdc,# $(1)_$(4).sdc  Constraints of mode $(4) for $(2) from make handoff)
endef

$(eval $(call revision_views,hts,build/hts,constraints/hts_func.sdc,constraints/hts_shift.sdc,constraints/hts_fast.sdc))
$(eval $(call revision_views,hts_eco,$(ECO_BUILD),$(ECO_SDC_FUNC),$(ECO_SDC_SHIFT),$(ECO_SDC_FAST)))
$(eval $(call revision_views,hts_meco,$(MECO_BUILD),$(ECO_SDC_FUNC),$(ECO_SDC_SHIFT)))
$(eval $(call revision_views,hts_b2,build/hts_b2,constraints/hts_b2_func.sdc,constraints/hts_b2_shift.sdc))

# The three revisions are built in turn, the production ECO on a copy of the
# routed base and the metal ECO on a copy of the routed production ECO. The
# derivative is a block of its own, built from its RTL. Each layout's rules
# stand in the call of its own block.
FIGURE_TABLES = python3 scripts/handoff_figures.py tables --base $(HANDOFF)/hts/figures.json --out doc/handoff

handoff:
	$(MAKE) --no-print-directory BLOCK=hts handoff-hts
	$(MAKE) --no-print-directory BLOCK=hts eco
	$(MAKE) --no-print-directory BLOCK=hts handoff-hts_eco
	$(MAKE) --no-print-directory BLOCK=hts meco
	$(MAKE) --no-print-directory BLOCK=hts handoff-hts_meco
	$(FIGURE_TABLES) --eco $(HANDOFF)/hts_eco/figures.json --meco $(HANDOFF)/hts_meco/figures.json
	$(MAKE) --no-print-directory BLOCK=hts_b2 handoff-hts_b2
	python3 scripts/handoff_figures.py tables --base $(HANDOFF)/hts_b2/figures.json --name hts_b2 --out doc/handoff/hts_b2

# Each Liberty view is read back into the timer inside a wrapper with a flop
# at every pin.
handoff-readback: handoff
	@for revision in hts $$(test -d $(HANDOFF)/hts_eco && echo hts_eco) $$(test -d $(HANDOFF)/hts_meco && echo hts_meco) $$(test -d $(HANDOFF)/hts_b2 && echo hts_b2); do \
	    python3 scripts/handoff_figures.py wrapper --lef $(HANDOFF)/$$revision/$$revision.lef -o $(HANDOFF)/$$revision/wrapper.v || exit 1; \
	    for corner in $(VIEW_CORNERS); do \
	        log=$(HANDOFF)/$$revision/logs/readback_$$corner.log; \
	        case $$corner in slow) lib=$(LIB_SLOW);; typ) lib=$(LIB_TYP);; fast) lib=$(LIB_FAST);; esac; \
	        CELL_LIB=$$lib VIEW_LIB=$(HANDOFF)/$$revision/$${revision}_$$corner.lib VIEW_WRAPPER=$(HANDOFF)/$$revision/wrapper.v \
	            VIEW_LOAD=0.020 \
	            $(call VIEW_CMD,scripts/view_timing.tcl,$$log) > /dev/null || { tail -30 $$log; exit 1; }; \
	        echo "$$revision $$corner: $$(grep -h '^worst slack' $$log | tr '\n' ' ')"; \
	    done; \
	done

# The figures script must refuse a fast view that carries the slow delays.
MIXED_VIEW := $(HANDOFF)/refused/hts_fast.lib

test-handoff-figures: handoff
	@mkdir -p $(dir $(MIXED_VIEW))
	python3 tests/cases/view_corner_mix.py $(HANDOFF)/hts/hts_slow.lib $(HANDOFF)/hts/hts_fast.lib $(MIXED_VIEW)
	$(call refuses,handoff_figures,python3 scripts/handoff_figures.py measure --def build/hts/final.def \
	    --lef $(HANDOFF)/hts/hts.lef --netlist build/hts/final.v --gds $(HANDOFF)/hts/hts.gds --lib slow=$(HANDOFF)/hts/hts_slow.lib \
	    --lib typ=$(HANDOFF)/hts/hts_typ.lib --lib fast=$(MIXED_VIEW) -o $(dir $(MIXED_VIEW))figures.json,the fast view is not faster)

# The committed LEF and Liberty views are refreshed from the built ones.
views-update: handoff
	@for revision in hts $$(test -d $(HANDOFF)/hts_eco && echo hts_eco) $$(test -d $(HANDOFF)/hts_meco && echo hts_meco) $$(test -d $(HANDOFF)/hts_b2 && echo hts_b2); do \
	    mkdir -p views/$$revision && \
	    cp $(HANDOFF)/$$revision/$$revision.lef $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/$$revision/$${revision}_$(c).lib) views/$$revision/ || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

early: $(BUILD)/place.def
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/place.def --out $(BUILD)/early

early-fast: $(BUILD)/place.def
	signoff run signoff/hts_fast.toml --early $(BUILD)/place.def --out $(BUILD)/early_fast

FLOORPLAN_REPORT := $(REPORTS)/floorplan.rpt

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --plan flow/blocks/$(BLOCK).tcl --limits signoff/$(BLOCK).limits.toml \
                      --lef $(SC_LEF) $(MACRO_LEFS)

check-floorplan: $(BUILD)/place.def
	$(FLOORPLAN_CHECK) --def $(BUILD)/place.def --floorplan $(FLOORPLAN_REPORT)

# The check must refuse a copy of the placement with one SRAM turned away
# from its channel, one with a spare group missing, the floorplan report of
# release 1.3, whose start of 63.5% is over the bound, and a report whose
# start of 61.2% is under it.
test-check-floorplan: $(BUILD)/place.def
	python3 tests/cases/floorplan_damage.py $(BUILD)/place.def $(BUILD)/floorplan_damaged.def
	$(call refuses,check_floorplan,$(FLOORPLAN_CHECK) --def $(BUILD)/floorplan_damaged.def --floorplan $(FLOORPLAN_REPORT),facing away from its channel)
	python3 tests/cases/spare_group_damage.py $(BUILD)/place.def $(BUILD)/spare_group_damaged.def
	$(call refuses,check_floorplan,$(FLOORPLAN_CHECK) --def $(BUILD)/spare_group_damaged.def --floorplan $(FLOORPLAN_REPORT),spare group bank_01_3 is missing)
	$(call refuses,check_floorplan,$(FLOORPLAN_CHECK) --def $(BUILD)/place.def --floorplan tests/cases/floorplan_start_over.rpt,over the 62.5% bound)
	$(call refuses,check_floorplan,$(FLOORPLAN_CHECK) --def $(BUILD)/place.def --floorplan tests/cases/floorplan_start_under.rpt,under the 61.5% bound)

# Global-route congestion over the macros, after placement and after the
# clock tree's global route, for the run records
congestion-maps: $(BUILD)/grt.odb
	$(PYTHON_EXE) scripts/congestion_map.py --def $(BUILD)/place.def --lef $(MACRO_LEFS) \
	    --report $(REPORTS)/place_congestion.rpt --width 300 -o $(REPORTS)/congestion_place.png
	$(PYTHON_EXE) scripts/congestion_map.py --def $(BUILD)/place.def --lef $(MACRO_LEFS) \
	    --report $(REPORTS)/grt_congestion.rpt --width 300 -o $(REPORTS)/congestion_grt.png

picture: $(PICTURE_PLACED) $(PICTURE_ROUTED)

# 440 pixels keep the placed picture under 300 kB.
$(PICTURE_PLACED): $(BUILD)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=440 \
	    openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

$(PICTURE_ROUTED): $(BUILD)/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD)/final.def --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	    --lef $(TECH_LEF) $(SC_LEF) --macro-lef $(MACRO_LEFS) -o $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff
FIGURES     := $(BUILD)/figures
CELL_LEFS   := $(SC_LEF) $(MACRO_LEFS)

# Timing figures of the final layout on sign-off's own extraction, one
# session for each corner and mode.
figures:
	python3 scripts/layout_figures.py --def $(BUILD)/final.def --out $(FIGURES) --sdc func=$(SDC_FUNC) --sdc shift=$(SDC_SHIFT) \
	    --spef slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef --spef fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# The same figures under the 175 MHz grade's constraints, on its own run's
# extraction
FAST_SIGNOFF := $(BUILD)/signoff_fast
FIGURES_FAST := $(BUILD)/figures_fast

figures-fast:
	python3 scripts/layout_figures.py --def $(BUILD)/final.def --out $(FIGURES_FAST) \
	    --sdc func=$(SDC_FAST) --sdc shift=$(SDC_SHIFT) \
	    --spef slow=$(FAST_SIGNOFF)/parasitics/slow_1p08V_125C.spef --spef fast=$(FAST_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# Workload power of a sign-off run with each SRAM access counted from its
# enables' own duties, which the run's power check takes as independent:
# run folder, clock in MHz
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_MHZ ?= 156.25

sram-power:
	python3 scripts/sram_power.py $(POWER_RUN) --clock-mhz $(POWER_MHZ) --liberty $(MACRO_LIBS_TYP) | tail -4

# Workload power of a sign-off run by unit and cell kind
power-split:
	python3 scripts/power_split.py $(POWER_RUN) --liberty $(LIB_TYP)

# Standard-cell area of the synthesized netlist by unit and cell kind, which
# must add up to the synthesis report's area less the macros
area-table: $(BUILD)/synth.v
	python3 scripts/area_table.py --run "the current build" $(BUILD)/synth.v $(REPORTS)/synth_area.rpt \
	    --liberty $(LIB_SLOW) $(MACRO_LIBS_SLOW) --lef $(CELL_LEFS) --twins flow/setup.tcl

# FIGURES may name the fast grade's figures.
layout-checks:
	bash scripts/ci_steps.sh \
	    "clock_tree=python3 scripts/clock_tree.py $(FIGURES)/*.txt" \
	    "sram_hold=python3 scripts/sram_hold.py $(FIGURES)/*.txt" \
	    "eco_forecast=python3 scripts/eco_forecast.py $(FIGURES)/*.txt" \
	    "utilization=python3 scripts/utilization.py --def $(BUILD)/place.def --floorplan $(REPORTS)/floorplan.rpt --lef $(CELL_LEFS)" \
	    "hold_cells=python3 scripts/hold_cells.py --def $(BUILD)/final.def --lef $(CELL_LEFS)"

# Each check must refuse its bad case, for the reason that it names.
define refuses
	@if $(2) > $(BUILD)/refused.log 2>&1; then echo "$(1) passed its bad case"; exit 1; \
	elif grep -q "$(3)" $(BUILD)/refused.log; then echo "$(1) refused its bad case"; \
	else cat $(BUILD)/refused.log; echo "$(1) failed its bad case for another reason"; exit 1; fi
endef

test-layout-checks:
	@mkdir -p $(BUILD)
	$(call refuses,clock_tree,python3 scripts/clock_tree.py tests/cases/clock_tree_slew/*.txt,slew 1.203 ns over 1.0 ns)
	$(call refuses,sram_hold,python3 scripts/sram_hold.py tests/cases/sram_hold_miss/*.txt,misses hold by 0.015 ns)
	$(call refuses,eco_forecast,python3 scripts/eco_forecast.py tests/cases/eco_forecast_over/*.txt,over the 1.5% budget)
	$(call refuses,utilization,python3 scripts/utilization.py --def tests/cases/utilization_low.def --floorplan tests/cases/utilization_low.rpt --lef $(CELL_LEFS),under the 62.0% target)
	$(call refuses,hold_cells,python3 scripts/hold_cells.py --def tests/cases/hold_cells_over.def --lef $(CELL_LEFS),of the cell area)

# The three revisions from a clean build to GDS, then the sign-off command
# and the project's own checks on each. Every step runs, and the target fails
# if any of them fails.
# A release run gives SIGNOFF_FLAGS=--record, so that its figures become the
# record that later runs are compared with.
# The four-bank block and the derivative are judged side by side, each
# step list in its own call.
SIGNOFF_FLAGS ?=
signoff:
	@test "$(BLOCK)" = hts || { echo "make signoff judges every block; call it without BLOCK"; exit 1; }
	rm -rf $(BUILD) $(ECO_BUILD) $(MECO_BUILD) $(HANDOFF) $(REV2) $(REV3) build/hts_b2
	$(MAKE) final handoff synth-rev2 synth-rev3
	$(MAKE) --no-print-directory -j2 --output-sync=target signoff-hts signoff-hts_b2

.PHONY: signoff-hts signoff-hts_b2

signoff-hts:
	bash scripts/ci_steps.sh \
	    "signoff=signoff run signoff/hts.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)" \
	    "figures=$(MAKE) figures" \
	    "path_classes=$(MAKE) path-classes" \
	    "layout_checks=$(MAKE) layout-checks" \
	    "sram_power=$(MAKE) sram-power" \
	    "power_split=$(MAKE) power-split" \
	    "area_table=$(MAKE) area-table" \
	    "signoff_fast=signoff run signoff/hts_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(FAST_SIGNOFF)" \
	    "figures_fast=$(MAKE) figures-fast" \
	    "path_classes_fast=$(MAKE) path-classes CLASS_SDC=$(SDC_FAST) CLASS_SPEF=$(FAST_SIGNOFF)/parasitics/slow_1p08V_125C.spef CLASS_NAME=path_classes_fast" \
	    "layout_checks_fast=$(MAKE) layout-checks FIGURES=$(FIGURES_FAST)" \
	    "sram_power_fast=$(MAKE) sram-power POWER_RUN=$(FAST_SIGNOFF) POWER_MHZ=175" \
	    "layout_checks_bad=$(MAKE) test-layout-checks" \
	    "scan=$(MAKE) scan-sim SCAN_DEF=$(BUILD)/final.def" \
	    "xcheck=$(MAKE) xcheck" \
	    "equiv=$(MAKE) equiv" \
	    "handoff_readback=$(MAKE) handoff-readback" \
	    "handoff_figures_bad=$(MAKE) test-handoff-figures" \
	    "signoff_eco=signoff run signoff/hts_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)" \
	    "eco_figures=$(MAKE) eco-figures" \
	    "eco_checks=$(MAKE) eco-checks" \
	    "eco_checks_bad=$(MAKE) test-eco-checks" \
	    "eco_equiv=$(MAKE) eco-equiv" \
	    "eco_equiv_bad=$(MAKE) test-eco-equiv" \
	    "signoff_eco_fast=signoff run signoff/hts_eco_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_FAST_SIGNOFF)" \
	    "eco_figures_fast=$(MAKE) eco-figures-fast" \
	    "eco_checks_fast=$(MAKE) eco-checks ECO_FIGURES=$(ECO_FIGURES_FAST)" \
	    "signoff_meco=signoff run signoff/hts_meco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(MECO_SIGNOFF)" \
	    "meco_figures=$(MAKE) meco-figures" \
	    "meco_layout_checks=$(MAKE) meco-layout-checks" \
	    "meco_checks=$(MAKE) meco-checks" \
	    "meco_checks_bad=$(MAKE) test-meco-checks" \
	    "meco_fast_slack=$(MAKE) meco-fast-slack" \
	    "floorplan=$(MAKE) check-floorplan" \
	    "floorplan_bad=$(MAKE) test-check-floorplan" \
	    "proofs=$(MAKE) -j4 proofs" \
	    "proofs_bad=$(MAKE) test-proofs" \
	    "gate_enables=$(MAKE) gate-enables" \
	    "gate_enables_bad=$(MAKE) test-gate-enables" \
	    "gate_enables_fast=$(MAKE) gate-enables GATE_SDC=$(SDC_FAST) GATE_NAME=gate_enables_fast" \
	    "gate_enables_eco=$(MAKE) gate-enables GATE_REVISION=$(ECO_BUILD) GATE_SDC=$(ECO_SDC_FUNC)" \
	    "gate_enables_eco_fast=$(MAKE) gate-enables GATE_REVISION=$(ECO_BUILD) GATE_SDC=$(ECO_SDC_FAST) GATE_NAME=gate_enables_fast" \
	    "gate_enables_meco=$(MAKE) gate-enables GATE_REVISION=$(MECO_BUILD) GATE_SDC=$(ECO_SDC_FUNC)" \
	    "patch_slack=$(MAKE) patch-slack"

# The derivative's sign-off and own checks, on the layout that make handoff
# built
B2 := $(MAKE) --no-print-directory BLOCK=hts_b2

signoff-hts_b2:
	bash scripts/ci_steps.sh \
	    "signoff_b2=signoff run signoff/hts_b2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/hts_b2/signoff" \
	    "figures_b2=$(B2) figures" \
	    "path_classes_b2=$(B2) path-classes" \
	    "layout_checks_b2=$(B2) layout-checks" \
	    "worst_slew_b2=$(B2) worst-slew" \
	    "sram_power_b2=$(B2) sram-power" \
	    "power_split_b2=$(B2) power-split" \
	    "area_table_b2=$(B2) area-table" \
	    "scan_b2=$(B2) scan-sim SCAN_DEF=build/hts_b2/final.def" \
	    "xcheck_b2=$(B2) xcheck" \
	    "equiv_b2=$(B2) equiv" \
	    "equiv_bad_b2=$(B2) test-equiv" \
	    "floorplan_b2=$(B2) check-floorplan" \
	    "floorplan_bad_b2=$(B2) test-check-floorplan" \
	    "gate_enables_b2=$(B2) gate-enables" \
	    "gate_enables_bad_b2=$(B2) test-gate-enables"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench binary that the sign-off bench check builds is replayed into the
# reference model.
CI_SIGNOFF := $(BUILD)/ci_signoff

# The two blocks' checks run side by side, each list in its own call, and
# the last line counts the steps of both.
CI_TALLY := $(CURDIR)/build/ci/tally

ci:
	@test "$(BLOCK)" = hts || { echo "make ci checks every block; call it without BLOCK"; exit 1; }
	@mkdir -p build/ci && rm -f $(CI_TALLY)
	@status=0; CI_TALLY=$(CI_TALLY) $(MAKE) --no-print-directory -j2 --output-sync=target ci-hts ci-hts_b2 || status=1; \
	    awk '{ passed += $$1; failed += $$2 } END { printf "ci: %d passed, %d failed\n", passed, failed }' $(CI_TALLY); \
	    exit $$status

.PHONY: ci-hts ci-hts_b2

ci-hts:
	bash scripts/ci_steps.sh \
	    "model=python3 -m pytest -q tests/test_model.py" \
	    "signoff=signoff run signoff/hts.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_SIGNOFF)" \
	    "model_check=bash scripts/model_check.sh $(CI_SIGNOFF)/bench/obj/bench $(BUILD)/model_check" \
	    "bench_sim=$(MAKE) bench-sim-all" \
	    "bench_sim_bad=$(MAKE) test-bench-sim" \
	    "proofs=$(MAKE) -j4 proofs" \
	    "proofs_bad=$(MAKE) test-proofs" \
	    "flow=$(MAKE) final" \
	    "early=$(MAKE) early" \
	    "early_fast=$(MAKE) early-fast" \
	    "floorplan=$(MAKE) check-floorplan" \
	    "floorplan_bad=$(MAKE) test-check-floorplan" \
	    "layout=signoff run signoff/hts.toml --only placement,macros,grid,routing,antenna,slack,electrical -j 8 --out $(BUILD)/ci_layout" \
	    "scan=$(MAKE) scan-sim SCAN_DEF=$(BUILD)/final.def" \
	    "xcheck=$(MAKE) xcheck" \
	    "equiv=$(MAKE) equiv" \
	    "equiv_bad=$(MAKE) test-equiv" \
	    "eco=$(MAKE) eco" \
	    "eco_equiv=$(MAKE) eco-equiv" \
	    "meco=$(MAKE) meco" \
	    "meco_checks=$(MAKE) meco-checks" \
	    "meco_checks_bad=$(MAKE) test-meco-checks"

ci-hts_b2:
	bash scripts/ci_steps.sh \
	    "signoff_b2=signoff run signoff/hts_b2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/hts_b2/ci_signoff" \
	    "model_check_b2=bash scripts/model_check.sh build/hts_b2/ci_signoff/bench/obj/bench build/hts_b2/model_check" \
	    "flow_b2=$(B2) final" \
	    "early_b2=$(B2) early" \
	    "floorplan_b2=$(B2) check-floorplan" \
	    "floorplan_bad_b2=$(B2) test-check-floorplan" \
	    "layout_b2=signoff run signoff/hts_b2.toml --only placement,macros,grid,routing,antenna,slack,electrical -j 8 --out build/hts_b2/ci_layout" \
	    "scan_b2=$(B2) scan-sim SCAN_DEF=build/hts_b2/final.def" \
	    "xcheck_b2=$(B2) xcheck" \
	    "equiv_b2=$(B2) equiv" \
	    "equiv_bad_b2=$(B2) test-equiv"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) $(HANDOFF)

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------

DFT         := build/dft$(if $(filter-out hts,$(BLOCK)),_$(BLOCK))
DFT_THREADS := 4

SC_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACRO_MODELS := $(foreach m,$(MACROS),$(SRAM_DIR)/verilog/$(m).v) \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The chains are simulated on the placed layout until a routed one is named,
# and the reset on the synthesized netlist.
SCAN_DEF       ?= $(BUILD)/place.def
XCHECK_NETLIST ?= $(BUILD)/synth.v

# A damage of tests/cases/scan_damage.py (cut, swap, enable or clock) or a
# patch of the RTL among the test cases, with which the check must fail
SCAN_CASE    ?=
XCHECK_PATCH ?=

# The block's design defines, which name its cell and bank count
SIM_DESIGN_DEFINES := $(foreach define,$(DESIGN_DEFINES),$(call SIM_DEFINE,$(define)))

SCAN_WORK   := $(DFT)/scan$(if $(SCAN_CASE),_$(SCAN_CASE))
SCAN_EDIT   := $(if $(SCAN_CASE),--edit "python3 tests/cases/scan_damage.py $(SCAN_CASE)")
XCHECK_WORK := $(DFT)/xcheck$(if $(XCHECK_PATCH),_patched)
XCHECK_EDIT := $(if $(XCHECK_PATCH),--patch $(XCHECK_PATCH))

.PHONY: scan-sim xcheck

scan-sim: $(SCAN_DEF)
	python3 scripts/scan_sim.py --def $(SCAN_DEF) --out $(SCAN_WORK) \
	    --netlist-cmd "$(call NETLIST_CMD,scripts/layout_netlist.tcl)" \
	    --sim-cmd "$(call SIM_CMD,scan_shift_tb,$(SCAN_WORK)/files.f) $(SIM_KIT_OPTS) $(SIM_DESIGN_DEFINES)" \
	    --cells $(SC_MODELS) --macro-models $(MACRO_MODELS) $(SCAN_EDIT)

xcheck: $(XCHECK_NETLIST)
	python3 scripts/xcheck.py --out $(XCHECK_WORK) --rtl $(RTL) --netlist $(XCHECK_NETLIST) \
	    --rtl-sim-cmd "$(call SIM_CMD,reset_x_tb,$(XCHECK_WORK)/rtl.f) $(SIM_KIT_OPTS) $(SIM_DESIGN_DEFINES)" \
	    --netlist-sim-cmd "$(call SIM_CMD,reset_x_tb,$(XCHECK_WORK)/netlist.f) $(SIM_KIT_OPTS) $(SIM_DESIGN_DEFINES)" \
	    --cells $(SC_MODELS) --macro-models $(MACRO_MODELS) $(XCHECK_EDIT)

# ----------------------------------------------------------------------------
# Bench in the simulator
# ----------------------------------------------------------------------------

# Every bench run of one revision's design description, with its defines, a
# run with a random start drawn from its own seed. BLOCK=hts_b2 takes the
# two-bank derivative, which is built at revision 3 only. BENCH_PATCH names a
# patch of the RTL among the test cases, with which a run must fail.
HTS_REVISION ?= 1
BENCH_PATCH  ?=

BENCH_DESIGN_hts_1    := design.json
BENCH_DESIGN_hts_2    := design_eco.json
BENCH_DESIGN_hts_3    := design_meco.json
BENCH_DESIGN_hts_b2_3 := design_b2.json
BENCH_DESIGN          := $(BENCH_DESIGN_$(BLOCK)_$(HTS_REVISION))

BENCH_WORK := $(DFT)/bench_$(BLOCK)_rev$(HTS_REVISION)$(if $(BENCH_PATCH),_patched)

.PHONY: bench-sim bench-sim-all test-bench-sim

bench-sim: DFT_THREADS := 1
bench-sim:
	$(if $(BENCH_DESIGN),,$(error no design description of $(BLOCK) at revision $(HTS_REVISION)))
	python3 scripts/bench_sim.py --design $(BENCH_DESIGN) --revision $(HTS_REVISION) --out $(BENCH_WORK) \
	    --sim-cmd "$(call SIM_CMD,hts_tb,$(BENCH_WORK)/files.f) $(SIM_KIT_OPTS)" \
	    --random-start "$(call SIM_RANDOM_START,{seed})" --define "$(call SIM_DEFINE,{define})" \
	    --cells $(SC_MODELS) --macro-models $(MACRO_MODELS) $(if $(BENCH_PATCH),--patch $(BENCH_PATCH))

# Every revision and the derivative run even when an earlier one fails.
bench-sim-all:
	@status=0; for revision in 1 2 3; do \
	    $(MAKE) --no-print-directory bench-sim BLOCK=hts HTS_REVISION=$$revision || status=1; \
	done; \
	$(MAKE) --no-print-directory bench-sim BLOCK=hts_b2 HTS_REVISION=3 || status=1; \
	exit $$status

# The handshake run must fail on the crossing with its pending term inverted,
# the signed run of revision 3 on a charge sum formed in 15 bits and on a
# charge without the clamp at zero, and the derivative's bucket run on
# missing banks reported eligible.
test-bench-sim:
	@mkdir -p $(BUILD)
	$(call refuses,bench_sim,$(MAKE) bench-sim BLOCK=hts BENCH_PATCH=tests/cases/pending_term_inverted.patch,+test=handshake +seed=10: FAIL)
	$(call refuses,bench_sim,$(MAKE) bench-sim BLOCK=hts HTS_REVISION=3 BENCH_PATCH=tests/cases/signed_sum_15bit.patch,+test=signed +seed=12: FAIL)
	$(call refuses,bench_sim,$(MAKE) bench-sim BLOCK=hts HTS_REVISION=3 BENCH_PATCH=tests/cases/signed_clamp_dropped.patch,+test=signed +seed=12: FAIL)
	$(call refuses,bench_sim,$(MAKE) bench-sim BLOCK=hts_b2 HTS_REVISION=3 BENCH_PATCH=tests/cases/missing_bank_eligible.patch,+test=buckets +seed=3: FAIL)

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------------

# The equivalence checker refuses a path through a symbolic link, and build
# may be one.
EQUIV_WORK := $(shell realpath -m build)/eq$(if $(filter-out hts,$(BLOCK)),_$(BLOCK))

.PHONY: equiv test-equiv

equiv: $(BUILD)/final.def
	@mkdir -p $(EQUIV_WORK)/final
	$(call EQUIV_PREPARE,$(EQUIV_WORK)/final,$(BUILD)/final.v)
	$(call EQUIV_CMD,$(EQUIV_WORK)/final)

# The check must refuse a copy of the netlist with one gate changed.
test-equiv: $(BUILD)/final.def
	@mkdir -p $(EQUIV_WORK)/damaged
	python3 tests/cases/netlist_damage.py $(BUILD)/final.v $(EQUIV_WORK)/damaged/final_damaged.v
	$(call EQUIV_PREPARE,$(EQUIV_WORK)/damaged,$(EQUIV_WORK)/damaged/final_damaged.v)
	$(call refuses,equivalence,$(call EQUIV_CMD,$(EQUIV_WORK)/damaged),$(EQUIV_REFUSAL))

# ----------------------------------------------------------------------------
# Production ECO
# ----------------------------------------------------------------------------

include eco/eco.mk

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

include meco/meco.mk
include meco/checks.mk
include formal/formal.mk

# Slack at the slow corner of the paths through the nets that the revision 3
# patch taps, on the sign-off extraction of the base that the production
# ECO starts from
patch-slack: $(ECO_START)/parasitics/$(SPEF_SLOW)
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(BUILD)/final.odb FLOW_REPORTS=$(REPORTS) FLOW_TREE_BUILT=1 \
	    PATCH_SPEF=$(ECO_START)/parasitics/$(SPEF_SLOW) \
	    $(call LAYOUT_CMD,flow/patch_paths.tcl,$(LOGS)/patch_paths.log) > /dev/null || { tail -30 $(LOGS)/patch_paths.log; exit 1; }
	@cat $(REPORTS)/patch_paths_slack.rpt

# ----------------------------------------------------------------------------
# Full DRC
# ----------------------------------------------------------------------------

# The sign-off decks with the kit's extra rules on the final layout of each
# revision and of the derivative, each in a folder of its own. A run takes
# about half an hour, and make -j4 drc-full runs the four side by side.
DRC_FULL         := build/drc_full
DRC_FULL_THREADS := 4

.PHONY: drc-full drc-full-hts drc-full-hts_eco drc-full-hts_meco drc-full-hts_b2

drc-full: drc-full-hts drc-full-hts_eco drc-full-hts_meco drc-full-hts_b2

drc-full-hts drc-full-hts_eco drc-full-hts_meco drc-full-hts_b2: drc-full-%:
	@mkdir -p $(DRC_FULL)
	signoff run signoff/$*.toml -D decks=full --only drc -j $(DRC_FULL_THREADS) --out $(DRC_FULL)/$* > $(DRC_FULL)/$*.log 2>&1; \
	    status=$$?; tail -4 $(DRC_FULL)/$*.log; exit $$status

# Worst transition on the standard cells' nets of a revision at the slow
# corner, on its sign-off run's extraction: revision folder, constraints
SLEW_REVISION ?= $(BUILD)
SLEW_SDC      ?= $(SDC_FUNC)
SLEW_SPEF     ?= $(SLEW_REVISION)/signoff/parasitics/slow_1p08V_125C.spef

worst-slew:
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(SLEW_REVISION)/final.odb FLOW_CORNERS=slow FLOW_TREE_BUILT=1 \
	    SDC_FUNC=$(SLEW_SDC) SLEW_SPEF=$(SLEW_SPEF) \
	    SLEW_REPORT=$(SLEW_REVISION)/reports/worst_slew.rpt \
	    $(call LAYOUT_CMD,flow/worst_slew.tcl,$(SLEW_REVISION)/logs/worst_slew.log) > /dev/null \
	    || { tail -30 $(SLEW_REVISION)/logs/worst_slew.log; exit 1; }
	@cat $(SLEW_REVISION)/reports/worst_slew.rpt

# Worst setup path of each functional class at the slow corner, on a sign-off
# run's extraction, so that the records show the datapath's own margin beside
# the test paths
CLASS_SDC  ?= $(SDC_FUNC)
CLASS_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CLASS_NAME ?= path_classes

.PHONY: path-classes

path-classes:
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(BUILD)/final.odb FLOW_CORNERS=slow FLOW_TREE_BUILT=1 \
	    SDC_FUNC=$(CLASS_SDC) CLASS_SPEF=$(CLASS_SPEF) CLASS_REPORT=$(REPORTS)/$(CLASS_NAME).rpt \
	    $(call LAYOUT_CMD,flow/path_classes.tcl,$(LOGS)/$(CLASS_NAME).log) > /dev/null \
	    || { tail -20 $(LOGS)/$(CLASS_NAME).log; exit 1; }
	@cat $(REPORTS)/$(CLASS_NAME).rpt

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# Setup of every gate's enable at the slow corner and hold at the fast corner
# with the production ECO's 60 ps, on a revision's sign-off extraction
GATE_REVISION         ?= $(BUILD)
GATE_SDC              ?= $(SDC_FUNC)
GATE_HOLD_UNCERTAINTY ?= 0.06
GATE_NAME             ?= gate_enables

.PHONY: gate-enables test-gate-enables

gate-enables:
	@mkdir -p $(GATE_REVISION)/reports $(GATE_REVISION)/logs
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(GATE_REVISION)/final.odb FLOW_CORNERS=slow FLOW_TREE_BUILT=1 \
	    SDC_FUNC=$(GATE_SDC) GATE_SPEF=$(GATE_REVISION)/signoff/parasitics/slow_1p08V_125C.spef GATE_CHECK=setup \
	    GATE_REPORT=$(GATE_REVISION)/reports/$(GATE_NAME)_setup.rpt \
	    $(call LAYOUT_CMD,flow/gate_enables.tcl,$(GATE_REVISION)/logs/$(GATE_NAME)_setup.log) > /dev/null \
	    || { tail -5 $(GATE_REVISION)/logs/$(GATE_NAME)_setup.log; exit 1; }
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(GATE_REVISION)/final.odb FLOW_CORNERS=fast FLOW_TREE_BUILT=1 \
	    SDC_FUNC=$(GATE_SDC) GATE_SPEF=$(GATE_REVISION)/signoff/parasitics/fast_1p32V_m40C.spef GATE_CHECK=hold \
	    GATE_HOLD_UNCERTAINTY=$(GATE_HOLD_UNCERTAINTY) GATE_REPORT=$(GATE_REVISION)/reports/$(GATE_NAME)_hold.rpt \
	    $(call LAYOUT_CMD,flow/gate_enables.tcl,$(GATE_REVISION)/logs/$(GATE_NAME)_hold.log) > /dev/null \
	    || { tail -5 $(GATE_REVISION)/logs/$(GATE_NAME)_hold.log; exit 1; }
	@head -3 $(GATE_REVISION)/reports/$(GATE_NAME)_setup.rpt
	@head -3 $(GATE_REVISION)/reports/$(GATE_NAME)_hold.rpt

# An uncertainty far beyond any clock's makes every enable miss hold.
test-gate-enables:
	$(call refuses,gate_enables,$(MAKE) gate-enables GATE_HOLD_UNCERTAINTY=3.0,misses hold by)

# ----------------------------------------------------------------------------
# Power estimate at placement
# ----------------------------------------------------------------------------

# Workload power of the clock-tree or global-route database at the typical
# corner, with the activity of a routed run of the same RTL
POWER_STAGE       ?= cts
POWER_PARASITICS  ?= placement
POWER_ACTIVITY    ?= $(BUILD)/signoff/activity/activity.tcl
POWER_SPEF        ?= $(BUILD)/signoff/parasitics/typ_1p20V_25C.spef

.PHONY: power-estimate

power-estimate:
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_DB=$(BUILD)/$(POWER_STAGE).odb FLOW_CORNERS=typ FLOW_TREE_BUILT=1 \
	    POWER_PARASITICS=$(POWER_PARASITICS) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_REPORT=$(REPORTS)/power_$(POWER_STAGE).rpt \
	    $(call LAYOUT_CMD,flow/power_estimate.tcl,$(LOGS)/power_estimate.log) > /dev/null \
	    || { tail -20 $(LOGS)/power_estimate.log; exit 1; }
	@cat $(REPORTS)/power_$(POWER_STAGE).rpt
