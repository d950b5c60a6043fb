# HAND-OFF
# What chip integration takes, for both levels: GDS, netlist, parasitics at each corner,
# constraints by mode and corner, abstract, timing models and pin order. Besides these it takes
# both of the partition's budget sets at 127.5 MHz, in release 1.4 the 140 MHz grade's set too,
# and the flat timing reports of every placed context.
HANDOFF := $(BUILD)/handoff
HANDOFF_MANIFEST := $(HANDOFF)/manifest.txt
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

.PHONY: handoff check-views check-views-test check-handoff-sdc check-handoff-sdc-test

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
	  $(foreach corner,$(HANDOFF_CORNERS), \
	    $(call deliver,$(call handoff_spef_$(corner),$(level)),$(level)/$(level)_$(corner).spef,$(level),$($(level)_FINAL),$(corner),extracted parasitics); \
	    $(call deliver,$(BUILD)/$(level)/views/$(level)_$(corner).lib,$(level)/$(level)_$(corner).lib,$(level),$($(level)_VIEWS_FROM),$(corner),timing model); ) \
	  $(call deliver,$(BUILD)/$(level)/views/$(level).lef,$(level)/$(level).lef,$(level),$($(level)_VIEWS_FROM),,abstract with the die outline on OVERLAP); \
	  $(call deliver,$(BUILD)/$(level)/views/$(level).pins,$(level)/$(level).pins,$(level),$($(level)_VIEWS_FROM),,pin order: name and edge and layer and offset and centre in um); \
	  $(call deliver,$(VIEWS_CHECK)/$(level)/results.txt,checks/$(level).views.txt,$(level),$($(level)_VIEWS_FROM),slow typ fast,views held to the layout); )
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(THREADS) standalone-sdc && \
	  echo "standalone-sdc $$(( $$(date +%s) - start )) s" >> $(HANDOFF_SDC_CHECK)/runtimes.txt
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo '$(level)/$(level).$(mode).$(corner).sdc|$(level)|$($(level)_FINAL)|$(mode) $(corner)|constraints with each port delay from the clock port' \
	    >> $(HANDOFF_MANIFEST); )))
	@start=$$(date +%s); $(MAKE) --no-print-directory check-handoff-sdc; status=$$?; \
	  echo "check-handoff-sdc $$(( $$(date +%s) - start )) s" >> $(HANDOFF_SDC_CHECK)/runtimes.txt; exit $$status
	@set -e; $(foreach level,$(LEVELS), \
	  $(call deliver,$(HANDOFF_SDC_CHECK)/$(level)/results.txt,checks/$(level).sdc.txt,$(level),$($(level)_FINAL),$(HANDOFF_MODES) x $(HANDOFF_SDC_CORNERS),stand-alone constraints held to the signed-off ones); )
	@set -e; $(foreach mode,$(HANDOFF_MODES), \
	  $(call deliver,constraints/first/hts_ink.$(mode).sdc,budgets/first/hts_ink.$(mode).sdc,hts_ink,,$(mode),first budget set as derived from the floorplan); \
	  $(call deliver,constraints/hts_ink.$(mode).sdc,budgets/second/hts_ink.$(mode).sdc,hts_ink,,$(mode),second budget set from flat timing and signed off at 127.5 MHz); )
	$(if $(GRADE),@mkdir -p $(HANDOFF)/budgets/grade$(GRADE))
	@set -e; $(if $(GRADE),$(foreach mode,$(HANDOFF_MODES), \
	  $(call deliver,$(call mode_sdc,hts_ink,$(mode)),budgets/grade$(GRADE)/hts_ink.$(mode).sdc,hts_ink,,$(mode),budget set of the 140 MHz grade derived from the frozen top of release 1.2 and signed off); ))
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

# STAND-ALONE CONSTRAINTS
# The project's constraints count every port delay from the mean clock arrival at the level's own
# registers, through the sign-off helper. Chip integration gets them for each mode and corner with
# that arrival taken into each delay, counted from the clock edge at the port, as timed on the
# delivered netlist, parasitics and models. The figures move with the layout, so they are written
# anew on every hand-off.
#
# These sessions run in OpenROAD, as the sign-off's do. The router's timer reads an output delay
# with a reference pin otherwise: it counts setup from the reference's early arrival and hold from
# its late one, less the pessimism of the shared clock path, where OpenSTA counts from the late
# and the early arrival. On the release 1.0 layouts the router's reading took up to 341 ps from
# the output groups' slack. Both timers read the stand-alone files alike.
HANDOFF_SDC_CHECK ?= $(BUILD)/handoff_sdc
HANDOFF_SDC_MODES ?= $(HANDOFF_MODES)
HANDOFF_SDC_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_SDC_TOLERANCE ?= 0.010
handoff_cell_lib_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
handoff_cell_lib_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
handoff_cell_lib_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
handoff_sram_lib_slow := $(hts_ink_MACRO_LIBS_SLOW)
handoff_sram_lib_typ := $(hts_ink_MACRO_LIBS_TYP)
handoff_sram_lib_fast := $(hts_ink_MACRO_LIBS_FAST)
handoff_kit_lefs := $(KIT_LEFS) $(hts_ink_MACRO_LEFS)
handoff_model_sultana_hts = $(HANDOFF)/hts_ink/hts_ink_$(1).lib
handoff_abstract_sultana_hts := $(HANDOFF)/hts_ink/hts_ink.lef
# $(1) level, $(2) corner: the kit's cells and SRAM, and at the top the partition's delivered views
handoff_layout = HANDOFF_TOP=$(1) HANDOFF_LEFS="$(handoff_kit_lefs) $(handoff_abstract_$(1))" \
  HANDOFF_LIBS="$(handoff_cell_lib_$(2)) $(handoff_sram_lib_$(2)) $(call handoff_model_$(1),$(2))" \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef
handoff_sdc_source = $(or $(HANDOFF_SDC_SOURCE_$(1)),$(HANDOFF)/$(1))

# $(1) levels, $(2) modes, $(3) corners. A run is LEVEL/MODE/CORNER, and a rule's $* is a run.
handoff_runs = $(foreach level,$(1),$(foreach mode,$(2),$(foreach corner,$(3),$(level)/$(mode)/$(corner))))
run_level = $(word 1,$(subst /, ,$*))
run_mode = $(word 2,$(subst /, ,$*))
run_corner = $(word 3,$(subst /, ,$*))
run_side = $(word 4,$(subst /, ,$*))
run_figures = $(HANDOFF_SDC_CHECK)/$(run_level)/$(run_mode)_$(run_corner)
run_slack = $(HANDOFF_SDC_CHECK)/$(run_level)/check/$(run_mode)_$(run_corner)
run_sdc = $(if $(filter project,$(run_side)),$(call mode_sdc,$(run_level),$(run_mode)),$(call handoff_sdc_source,$(run_level))/$(run_level).$(run_mode).$(run_corner).sdc)

.PHONY: standalone-sdc
standalone-sdc: $(addprefix standalone-sdc/,$(call handoff_runs,$(LEVELS),$(HANDOFF_MODES),$(HANDOFF_CORNERS)))

standalone-sdc/%:
	@mkdir -p $(run_figures)
	@$(call handoff_layout,$(run_level),$(run_corner)) HANDOFF_SDC=$(call mode_sdc,$(run_level),$(run_mode)) \
	  HANDOFF_FIGURES=$(run_figures)/figures.txt $(OPENROAD) -no_init -exit flow/handoff/reference_arrivals.tcl \
	  > $(run_figures)/figures.log 2>&1 || { tail -n 20 $(run_figures)/figures.log; exit 1; }
	@$(PYTHON) flow/handoff/standalone_sdc.py $(call mode_sdc,$(run_level),$(run_mode)) $(run_figures)/figures.txt \
	  $(HANDOFF)/$(run_level)/$(run_level).$(run_mode).$(run_corner).sdc \
	  --mode $(run_mode) --corner $(run_corner) --layout $($(run_level)_FINAL)

# Each level is timed under the project's constraints and under the stand-alone ones, on the same
# delivered files, at each mode and corner. The stand-alone side reads nothing but delivered files
# and the kit's views. A session that fails leaves no report, and the comparison then fails.
check-handoff-sdc: check-handoff-sdc-hts_ink check-handoff-sdc-sultana_hts

# $* is the level. The test runs this target on copies of the stand-alone constraints with one fault each.
check-handoff-sdc-%:
	@rm -rf $(HANDOFF_SDC_CHECK)/$*/check
	@$(MAKE) --no-print-directory -j $(THREADS) \
	  $(foreach run,$(call handoff_runs,$*,$(HANDOFF_SDC_MODES),$(HANDOFF_SDC_CORNERS)),port-slack/$(run)/project port-slack/$(run)/handoff)
	@$(PYTHON) scripts/check_handoff_sdc.py --tolerance $(HANDOFF_SDC_TOLERANCE) --allow $(HANDOFF) \
	  --allow $(call handoff_sdc_source,$*) $(foreach file,$(handoff_kit_lefs) $(handoff_cell_lib_slow) $(handoff_sram_lib_slow),--allow $(dir $(file))) \
	  $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_CHECK)/$*/check/$(mode)_$(corner))) \
	  > $(HANDOFF_SDC_CHECK)/$*/results.txt; status=$$?; cat $(HANDOFF_SDC_CHECK)/$*/results.txt; exit $$status

# $* is a run and its side, project or handoff.
port-slack/%:
	@mkdir -p $(run_slack)
	@$(call handoff_layout,$(run_level),$(run_corner)) HANDOFF_MODE=$(run_mode) HANDOFF_CORNER=$(run_corner) \
	  HANDOFF_SIDE=$(run_side) HANDOFF_SDC=$(run_sdc) HANDOFF_SLACK_OUT=$(run_slack)/$(run_side).txt \
	  $(OPENROAD) -no_init -exit flow/handoff/port_slack.tcl > $(run_slack)/$(run_side).log 2>&1 \
	  || { tail -n 20 $(run_slack)/$(run_side).log; rm -f $(run_slack)/$(run_side).txt; }

# The comparison must fail on reports that are missing, unreadable or short of a group, and the
# check on a copy of the stand-alone constraints with one delay changed, one group left out or
# the helper still sourced.
check-handoff-sdc-test: handoff
	HANDOFF_TEST_BUILD=$(BUILD) HANDOFF_TEST_MAKE="$(MAKE)" $(PYTHON) -m unittest discover -s tests/handoff -v
