# HAND-OFF
# What chip integration takes, for both levels: GDS, netlist, parasitics at each corner,
# constraints by mode, abstract, timing models and pin order. Besides these it takes both of the
# partition's budget sets and the flat timing reports of every placed context.
HANDOFF := $(BUILD)/handoff
HANDOFF_MANIFEST := $(HANDOFF)/manifest.txt

.PHONY: handoff check-views check-views-test

# $(1) source, $(2) file in the hand-off folder, $(3) level, $(4) stage, $(5) corner or mode, $(6) content
deliver = cp $(1) $(HANDOFF)/$(2); echo '$(2)|$(3)|$(4)|$(5)|$(6)' >> $(HANDOFF_MANIFEST)

# The typical corner's parasitics are the nominal extraction, whose capacitance scale is 1.0.
handoff_spef_slow = $(BUILD)/$(1)/$($(1)_FINAL)_slow.spef
handoff_spef_typ = $(BUILD)/$(1)/$($(1)_FINAL).spef
handoff_spef_fast = $(BUILD)/$(1)/$($(1)_FINAL)_fast.spef
flat_stages := $(foreach level,$(LEVELS),$(level) $(notdir $(call flat_layout,$(level))))

handoff: flow flat-timing check-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/budgets/first $(HANDOFF)/budgets/second $(HANDOFF)/checks $(addprefix $(HANDOFF)/,$(LEVELS))
	@set -e; $(foreach level,$(LEVELS), \
	  $(call deliver,$(BUILD)/$(level)/$($(level)_FINAL).gds,$(level)/$(level).gds,$(level),$($(level)_FINAL),,layout with the cells and macros merged); \
	  $(call deliver,$(BUILD)/$(level)/$($(level)_FINAL).v,$(level)/$(level).v,$(level),$($(level)_FINAL),,netlist without fill and decap cells); \
	  $(foreach corner,slow typ fast, \
	    $(call deliver,$(call handoff_spef_$(corner),$(level)),$(level)/$(level)_$(corner).spef,$(level),$($(level)_FINAL),$(corner),extracted parasitics); \
	    $(call deliver,$(BUILD)/$(level)/views/$(level)_$(corner).lib,$(level)/$(level)_$(corner).lib,$(level),$($(level)_VIEWS_FROM),$(corner),timing model); ) \
	  $(foreach mode,func shift, \
	    $(call deliver,constraints/$(level).$(mode).sdc,$(level)/$(level).$(mode).sdc,$(level),,$(mode),constraints); ) \
	  $(call deliver,$(BUILD)/$(level)/views/$(level).lef,$(level)/$(level).lef,$(level),$($(level)_VIEWS_FROM),,abstract with the die outline on OVERLAP); \
	  $(call deliver,$(BUILD)/$(level)/views/$(level).pins,$(level)/$(level).pins,$(level),$($(level)_VIEWS_FROM),,pin order: name and edge and layer and offset and centre in um); \
	  $(call deliver,$(VIEWS_CHECK)/$(level)/results.txt,checks/$(level).views.txt,$(level),$($(level)_VIEWS_FROM),slow typ fast,views held to the layout); )
	@set -e; $(foreach mode,func shift, \
	  $(call deliver,constraints/first/hts_ink.$(mode).sdc,budgets/first/hts_ink.$(mode).sdc,hts_ink,,$(mode),first budget set as derived from the floorplan); \
	  $(call deliver,constraints/hts_ink.$(mode).sdc,budgets/second/hts_ink.$(mode).sdc,hts_ink,,$(mode),second budget set from flat timing and signed off); )
	@test -s $(FLAT_DIR)/summary.txt || { echo "handoff: $(FLAT_DIR)/summary.txt is missing"; exit 1; }
	@mkdir -p $(HANDOFF)/flat
	@set -e; $(call deliver,$(FLAT_DIR)/summary.txt,flat/summary.txt,both,$(flat_stages),$(FLAT_MODES) x $(FLAT_CORNERS),flat timing table of every context)
	@set -e; for run in $(flat_runs); do \
	  mkdir -p $(HANDOFF)/flat/$$run; count=0; \
	  for file in $(FLAT_DIR)/$$run/*.rpt $(FLAT_DIR)/$$run/*.txt $(FLAT_DIR)/$$run/*.json; do \
	    if [ -f "$$file" ]; then cp "$$file" $(HANDOFF)/flat/$$run/; count=$$((count + 1)); fi; \
	  done; \
	  test $$count -gt 0 || { echo "handoff: no flat reports in $(FLAT_DIR)/$$run"; exit 1; }; \
	  echo "flat/$$run/|both|$(flat_stages)|$$run|$$count flat timing reports" >> $(HANDOFF_MANIFEST); \
	done
	$(PYTHON) scripts/handoff_readme.py $(HANDOFF) $(HANDOFF_MANIFEST)

# VIEWS HELD TO THE LAYOUT
# Each level's abstract against the DEF of the stage that it was written from, and each timing model
# against the same layout timed at its corner with its parasitics. The drop code pins stop short of
# the notch edge by the router's Metal2 and Metal4 spacing, as the top's floorplan places them.
VIEWS_CHECK ?= $(BUILD)/views_check
VIEWS_CORNERS ?= slow typ fast
VIEWS_TOLERANCE ?= 0.020
views_edge_gap_hts_ink := 0
views_edge_gap_sultana_hts := 0.21
views_source = $(or $(VIEWS_SOURCE_$(1)),$(BUILD)/$(1)/views)

check-views: hts_ink-views sultana_hts-views
	$(MAKE) check-views-hts_ink check-views-sultana_hts

# $* is the level. The test runs this target on copies of the views with one fault each.
check-views-%:
	@mkdir -p $(VIEWS_CHECK)/$*
	@set -e; status=0; \
	$(PYTHON) scripts/check_views.py abstract $(call views_source,$*)/$*.lef $(BUILD)/$*/$($*_VIEWS_FROM).def \
	  --edge-gap $(views_edge_gap_$*) > $(VIEWS_CHECK)/$*/abstract.txt || status=1; \
	cat $(VIEWS_CHECK)/$*/abstract.txt; \
	for corner in $(VIEWS_CORNERS); do \
	  for side in layout model; do \
	    $($*_ENV) FLOW_CORNER=$$corner FLOW_VIEWS_FROM=$($*_VIEWS_FROM) VIEWS_SIDE=$$side \
	      VIEWS_SDC=$(call views_source,$*)/views.sdc VIEWS_NETLIST=$(BUILD)/$*/$($*_VIEWS_FROM).v \
	      VIEWS_LIBERTY=$(call views_source,$*)/$*_$$corner.lib VIEWS_TIMING_OUT=$(VIEWS_CHECK)/$*/$$corner.$$side.txt \
	      $(PNR_RUN) flow/views/boundary_timing.tcl > $(VIEWS_CHECK)/$*/$$corner.$$side.log 2>&1 \
	      || { tail -n 20 $(VIEWS_CHECK)/$*/$$corner.$$side.log; exit 1; }; \
	  done; \
	  $(PYTHON) scripts/check_views.py timing $(VIEWS_CHECK)/$*/$$corner.layout.txt $(VIEWS_CHECK)/$*/$$corner.model.txt \
	    --tolerance $(VIEWS_TOLERANCE) > $(VIEWS_CHECK)/$*/$$corner.txt || status=1; \
	  cat $(VIEWS_CHECK)/$*/$$corner.txt; \
	done; \
	cat $(VIEWS_CHECK)/$*/abstract.txt $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/$*/$(corner).txt) > $(VIEWS_CHECK)/$*/results.txt; \
	exit $$status

# Each check must fail on a copy of the views with one pin moved, and on one with one arc changed.
check-views-test: check-views
	VIEWS_TEST_BUILD=$(BUILD) VIEWS_TEST_MAKE="$(MAKE)" $(PYTHON) -m unittest discover -s tests/views -v
