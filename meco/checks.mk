# ============================================================================
# checks.mk  Checks of the metal-only ECO layout
# ============================================================================

# The metal ECO starts from the routed production ECO.
MECO_START_DEF ?= $(ECO)/final.def
MECO_FINAL_DEF ?= build/hts_meco/final.def

# The top metals and their vias, which carry the grid, are left as they were.
MECO_HELD         := TopVia1 TopMetal1 TopVia2 TopMetal2
MECO_MAX_DISTANCE := 150
MECO_CASES        := tests/cases
MECO_BAD          := $(BUILD)/meco_bad

.PHONY: meco-checks test-meco-checks

meco-checks:
	bash scripts/ci_steps.sh \
	    "meco_masks=python3 scripts/meco_masks.py --start $(MECO_START_DEF) --final $(MECO_FINAL_DEF) --lef $(TECH_LEF) --held $(MECO_HELD)" \
	    "meco_spares=python3 scripts/meco_spares.py --start $(MECO_START_DEF) --final $(MECO_FINAL_DEF) --max-distance $(MECO_MAX_DISTANCE)"

# Each check must pass the small good pair and refuse each bad case for the
# reason that it names.
test-meco-checks:
	@mkdir -p $(MECO_BAD)
	python3 scripts/meco_masks.py --start $(MECO_CASES)/meco_start.def --final $(MECO_CASES)/meco_final.def \
	    --lef $(TECH_LEF) --held $(MECO_HELD) > $(MECO_BAD)/masks_good.log
	python3 scripts/meco_spares.py --start $(MECO_CASES)/meco_start.def --final $(MECO_CASES)/meco_final.def \
	    --max-distance $(MECO_MAX_DISTANCE) > $(MECO_BAD)/spares_good.log
	for fault in topmetal1 fill via token added halfwired; do \
	    python3 $(MECO_CASES)/meco_damage.py $$fault $(MECO_CASES)/meco_final.def $(MECO_BAD)/final_$$fault.def || exit 1; \
	done
	python3 $(MECO_CASES)/meco_damage.py far $(MECO_CASES)/meco_start.def $(MECO_BAD)/start_far.def
	python3 $(MECO_CASES)/meco_damage.py far $(MECO_CASES)/meco_final.def $(MECO_BAD)/final_far.def
	$(call refuses,meco_masks,python3 scripts/meco_masks.py --start $(MECO_CASES)/meco_start.def --final $(MECO_BAD)/final_topmetal1.def --lef $(TECH_LEF) --held $(MECO_HELD),held layer TopMetal1 changed)
	$(call refuses,meco_masks,python3 scripts/meco_masks.py --start $(MECO_CASES)/meco_start.def --final $(MECO_BAD)/final_fill.def --lef $(TECH_LEF) --held $(MECO_HELD),the base layers changed)
	$(call refuses,meco_masks,python3 scripts/meco_masks.py --start $(MECO_CASES)/meco_start.def --final $(MECO_BAD)/final_via.def --lef $(TECH_LEF) --held $(MECO_HELD),via Via2_QQ is defined neither)
	$(call refuses,meco_masks,python3 scripts/meco_masks.py --start $(MECO_CASES)/meco_start.def --final $(MECO_BAD)/final_token.def --lef $(TECH_LEF) --held $(MECO_HELD),unparsed token 'WIDE')
	$(call refuses,meco_spares,python3 scripts/meco_spares.py --start $(MECO_CASES)/meco_start.def --final $(MECO_BAD)/final_added.def --max-distance $(MECO_MAX_DISTANCE),meco_patch_xor (sg13g2_xor2_1) was added)
	$(call refuses,meco_spares,python3 scripts/meco_spares.py --start $(MECO_BAD)/start_far.def --final $(MECO_BAD)/final_far.def --max-distance $(MECO_MAX_DISTANCE),400.0 um from the change)
	$(call refuses,meco_spares,python3 scripts/meco_spares.py --start $(MECO_CASES)/meco_start.def --final $(MECO_BAD)/final_halfwired.def --max-distance $(MECO_MAX_DISTANCE),spare_front_xor2_1 is half-wired)
