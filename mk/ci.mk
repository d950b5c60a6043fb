SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-layout signoff signoff-hts_ink signoff-sultana_hts own-checks handoff

# CI
ci: ci-model ci-function ci-layout

ci-model:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'
	$(MAKE) flat-timing-test
	tests/lanes/run.sh

ci-function:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/hts_ink.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/hts_ink.function
	$(SIGNOFF) run signoff/sultana_hts.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/sultana_hts.function

# Both levels through detailed routing, then the flow's own faults, the early sign-off
# on each placed layout, equivalence and the floorplan rules.
ci-layout: flow
	$(PYTHON) scripts/check_flow.py hts_ink $(BUILD)/hts_ink/reports/$(hts_ink_FINAL).summary
	$(PYTHON) scripts/check_flow.py sultana_hts $(BUILD)/sultana_hts/reports/$(sultana_hts_FINAL).summary
	$(SIGNOFF) run signoff/hts_ink.toml --early $(BUILD)/hts_ink/3_place.def -j $(THREADS) --out $(CI_DIR)/hts_ink.early
	$(SIGNOFF) run signoff/sultana_hts.toml --early $(BUILD)/sultana_hts/3_place.def -j $(THREADS) --out $(CI_DIR)/sultana_hts.early
	$(MAKE) equiv
	$(MAKE) check-floorplan-hts_ink check-floorplan-sultana_hts
	$(MAKE) check-capture-hts_ink

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command at each level, and the
# project's own checks of what the command does not measure.
signoff: signoff-hts_ink signoff-sultana_hts own-checks

signoff-hts_ink: flow
	$(SIGNOFF) run signoff/hts_ink.toml -j $(THREADS)

signoff-sultana_hts: signoff-hts_ink
	$(SIGNOFF) run signoff/sultana_hts.toml -j $(THREADS)

own-checks: flow
	$(MAKE) scan-flush xcheck flat-timing
	$(MAKE) check-floorplan-hts_ink check-floorplan-sultana_hts
	$(MAKE) check-capture-hts_ink

# FLOORPLAN RULES
check-floorplan-%:
	$(PYTHON) scripts/check_floorplan.py $* $(BUILD)/$*/2_floorplan.def $(BUILD)/$*/3_place.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$($*_MACRO_LEFS))

# READ CAPTURE
.PHONY: check-capture-hts_ink
check-capture-hts_ink:
	$(PYTHON) scripts/check_capture.py $(BUILD)/hts_ink/3_place.def $(BUILD)/hts_ink/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(hts_ink_MACRO_LEFS))

# HAND-OFF
# The views that chip integration takes: each level's GDS, netlist, parasitics at both corners
# and constraints, the partition's abstract, timing models and pin order, and the flat timing.
HANDOFF := $(BUILD)/handoff

handoff: flow flat-timing
	@mkdir -p $(HANDOFF)/hts_ink $(HANDOFF)/sultana_hts $(HANDOFF)/flat
	cp $(BUILD)/hts_ink/views/hts_ink.lef $(BUILD)/hts_ink/views/hts_ink.pins $(HANDOFF)/hts_ink/
	cp $(BUILD)/hts_ink/views/hts_ink_slow.lib $(BUILD)/hts_ink/views/hts_ink_typ.lib $(BUILD)/hts_ink/views/hts_ink_fast.lib $(HANDOFF)/hts_ink/
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/$($(level)_FINAL).gds $(HANDOFF)/$(level)/$(level).gds && \
	  cp $(BUILD)/$(level)/$($(level)_FINAL).v $(HANDOFF)/$(level)/$(level).v && \
	  cp $(BUILD)/$(level)/$($(level)_FINAL)_slow.spef $(HANDOFF)/$(level)/$(level)_slow.spef && \
	  cp $(BUILD)/$(level)/$($(level)_FINAL)_fast.spef $(HANDOFF)/$(level)/$(level)_fast.spef && \
	  cp constraints/$(level).func.sdc constraints/$(level).shift.sdc $(HANDOFF)/$(level)/ ;)
	cp $(FLAT_DIR)/summary.txt $(HANDOFF)/flat/
