# RELEASES 1.3 AND 1.4
# One target for each builds releases 1.1 and 1.2 as far as the release starts from them, copies
# release 1.2's top into the release's folder, and runs the release's sign-off and own checks
# there. Release 1.4 is the 140 MHz grade.
.PHONY: release-1.3 release-1.4 release-top

release-1.3:
	$(MAKE) --no-print-directory RELEASE=1.2 eco-synth eco-layout
	$(MAKE) --no-print-directory RELEASE=1.3 release-top
	$(MAKE) --no-print-directory RELEASE=1.3 signoff

release-1.4:
	$(MAKE) --no-print-directory RELEASE=1.2 eco-synth eco-layout
	$(MAKE) --no-print-directory RELEASE=1.4 release-top
	$(MAKE) --no-print-directory RELEASE=1.4 signoff

# The copy leaves out the top's GDS and views, which the release makes again around its own
# partition, and its final DEF. Files keep their dates, and only changed ones are copied.
ifneq ($(filter 1.3 1.4,$(RELEASE)),)
release-top:
	@test -f $(MAIN_BUILD)/sultana_hts/$(sultana_hts_FINAL).odb || \
	  { echo "release-top: no release 1.2 top in $(MAIN_BUILD)/sultana_hts"; exit 1; }
	@mkdir -p $(BUILD)/sultana_hts
	rsync -a --checksum --exclude views --exclude stamps --exclude '*.gds' --exclude '$(sultana_hts_FINAL).def' \
	  $(MAIN_BUILD)/sultana_hts/ $(BUILD)/sultana_hts/

# The top's final DEF is release 1.2's database written again by OpenROAD, so that the frozen check
# has a final layout that is not its start file, which the command refuses.
$(BUILD)/sultana_hts/$(sultana_hts_FINAL).def: $(MAIN_BUILD)/sultana_hts/$(sultana_hts_FINAL).def flow/stages/rewrite_def.tcl
	@mkdir -p $(dir $@)
	REWRITE_IN=$< REWRITE_OUT=$@ REWRITE_LEFS="$(hts_ink_MACRO_LEFS) $(MAIN_BUILD)/hts_ink/views/hts_ink.lef" \
	  $(OPENROAD) -no_init -exit flow/stages/rewrite_def.tcl > $(dir $@)/rewrite_def.log 2>&1 \
	  || { tail -n 20 $(dir $@)/rewrite_def.log; exit 1; }
else
release-top:
	@echo "release-top: give RELEASE=1.3 or RELEASE=1.4"; exit 1
endif

# TRIALS OF RELEASE 1.3'S FIXES
# Each trial is release 1.3's partition flow with one fix taken back (flow/hts_ink/trials), in a
# build folder of its own. The table gives the flow's own worst slack of the paths that the fixes
# aim at, at placement, global route, detailed route and after the ECO round, beside release
# 1.1's and release 1.3's builds. A trial that stops before the ECO round is listed as far as it got.
TRIALS_DIR := $(MAIN_BUILD)/trials
RELEASE_TRIALS := $(sort $(basename $(notdir $(wildcard flow/hts_ink/trials/*.tcl))))
PATH_STAGES := 3_place 5_1_grt 6_final 6_eco 6_fix

.PHONY: release-1.3-trials path-slack-table

release-1.3-trials:
	@mkdir -p $(TRIALS_DIR)
	@for trial in $(RELEASE_TRIALS); do \
	  echo "trial $$trial"; \
	  $(MAKE) --no-print-directory RELEASE=1.3 BUILD=$(TRIALS_DIR)/$$trial hts_ink_VARIANT=trials/$$trial \
	    hts_ink_SYNTH_FROM=$(MAIN_BUILD)/hts_ink PIN_EDGE_ABSTRACT=$(MAIN_BUILD)/hts_ink/views/hts_ink.lef \
	    hts_ink-fix > $(TRIALS_DIR)/$$trial.log 2>&1 \
	    || echo "trial $$trial stopped: $$(grep -m1 -h '^Error' $(TRIALS_DIR)/$$trial/r13/hts_ink/logs/*.log)"; \
	done
	$(MAKE) --no-print-directory path-slack-table \
	  PATH_BUILDS="1.1=$(MAIN_BUILD)/hts_ink 1.3=$(MAIN_BUILD)/r13/hts_ink $(foreach trial,$(RELEASE_TRIALS),$(trial)=$(TRIALS_DIR)/$(trial)/r13/hts_ink)"

# PATH_BUILDS lists NAME=FOLDER of partition builds.
path-slack-table:
	@mkdir -p $(TRIALS_DIR)
	@rm -f $(TRIALS_DIR)/path_slack.txt
	@for build in $(PATH_BUILDS); do \
	  name=$${build%%=*}; folder=$${build#*=}; \
	  for stage in $(PATH_STAGES); do \
	    test -f $$folder/$$stage.odb || continue; \
	    $(hts_ink_ENV) FLOW_BUILD=$$folder PATH_STAGE=$$stage $(PNR_RUN) flow/checks/path_slack.tcl \
	      > $(TRIALS_DIR)/path_slack.log 2>&1 || { tail -n 20 $(TRIALS_DIR)/path_slack.log; exit 1; }; \
	    grep '^path_slack' $(TRIALS_DIR)/path_slack.log | sed "s/^/$$name /" >> $(TRIALS_DIR)/path_slack.txt; \
	  done; \
	done
	cat $(TRIALS_DIR)/path_slack.txt

# TRIALS OF THE 140 MHZ GRADE
# Each trial is the grade's partition flow with one setting changed (flow/hts_ink/trials_1.4), in a
# build folder of its own, through the last round. The table gives each trial's flow figures
# beside the release's: setup and hold, cells, and the register clock spread at the slow corner.
TRIALS_1.4 := $(sort $(basename $(notdir $(wildcard flow/hts_ink/trials_1.4/*.tcl))))
TRIALS_DIR_1.4 := $(MAIN_BUILD)/trials14

.PHONY: release-1.4-trials
release-1.4-trials:
	@mkdir -p $(TRIALS_DIR_1.4)
	@rm -f $(TRIALS_DIR_1.4)/table.txt
	@for trial in $(TRIALS_1.4); do \
	  echo "trial $$trial"; \
	  $(MAKE) --no-print-directory RELEASE=1.4 BUILD=$(TRIALS_DIR_1.4)/$$trial hts_ink_VARIANT=trials_1.4/$$trial \
	    "hts_ink_VARIANT_SOURCES=flow/hts_ink/release_1.4.tcl flow/hts_ink/release_1.3.tcl" \
	    hts_ink_SYNTH_FROM=$(MAIN_BUILD)/hts_ink PIN_EDGE_ABSTRACT=$(MAIN_BUILD)/hts_ink/views/hts_ink.lef \
	    hts_ink-fix > $(TRIALS_DIR_1.4)/$$trial.log 2>&1 || { tail -n 20 $(TRIALS_DIR_1.4)/$$trial.log; exit 1; }; \
	done
	@for build in 1.4=$(MAIN_BUILD)/r14/hts_ink $(foreach trial,$(TRIALS_1.4),$(trial)=$(TRIALS_DIR_1.4)/$(trial)/r14/hts_ink); do \
	  name=$${build%%=*}; reports=$${build#*=}/reports; \
	  test -f $$reports/6_fix.summary || { echo "release-1.4-trials: no 6_fix of $$name"; exit 1; }; \
	  echo "$$name $$(grep -E '^(setup_wns_ns|hold_wns_ns|cells) ' $$reports/6_fix.summary | tr '\n' ' ')$$(head -n 1 $$reports/6_fix.spread.rpt)" \
	    >> $(TRIALS_DIR_1.4)/table.txt; \
	done
	cat $(TRIALS_DIR_1.4)/table.txt

# ABSTRACT AGAINST RELEASE 1.1'S
# The partition's new abstract must keep release 1.1's pins and obstructions. A compare-lef row in
# signoff/pending excuses the obstructions alone, with its reason, and the report still lists them.
LEF_COMPARISON := $(CHECKS)/compare_lef.txt
lef_obs_pending = $(shell grep -s '^compare-lef ' signoff/pending)

.PHONY: compare-lef
compare-lef:
	@mkdir -p $(CHECKS)
	$(if $(lef_obs_pending),@echo "compare-lef: obstructions excused by signoff/pending: $(lef_obs_pending)")
	$(PYTHON) scripts/compare_lef.py $(MAIN_BUILD)/hts_ink/views/hts_ink.lef $(BUILD)/hts_ink/views/hts_ink.lef \
	  --must-match header,pins,pin_geometry$(if $(lef_obs_pending),,$(routing_map_comma)obs) --report $(LEF_COMPARISON)

# PICTURE OF THE RELEASE'S PARTITION
# The flow's picture of the final layout of release 1.3 or 1.4, copied where the run record shows it.
.PHONY: release-pictures
release-pictures: hts_ink-picture
	cp $(hts_ink_DIR)/reports/$(hts_ink_PICTURE_FROM).png doc/pictures/hts_ink_r$(subst .,,$(RELEASE)).png

# RELEASE 1.1'S OBSTRUCTIONS
# Routing blockages outside release 1.1's obstructions, over the whole die (or, with FROZEN_OBS =
# strip, over the 9.6 um strip of the pin edge), drawn back by the layers' 0.21 um spacing so that
# the router may use the obstructions up to their edges, and kept PIN_EDGE_MARGIN off each pin.
# The check (make pin-edge) holds the routed partition's GDS, without fill, to the same
# obstructions over the same area, with nothing beyond them but the pins and that margin.
ifneq ($(filter 1.3 1.4,$(RELEASE)),)
$(hts_ink_BLOCKAGES): $(PIN_EDGE_ABSTRACT) scripts/frozen_abstract.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/frozen_abstract.py blockages $< --layers $(PIN_EDGE_LAYERS) --strip $(PIN_EDGE_STRIP) \
	  --spacing 0.21 --pin-margin $(PIN_EDGE_MARGIN) -o $@

# Cells stay out from under the Metal2 and Metal3 blockages in the core, 1.5 um round, since the
# router reaches their pins through those layers.
ifneq ($(hts_ink_PLACE_BLOCKAGES),)
$(hts_ink_PLACE_BLOCKAGES): $(PIN_EDGE_ABSTRACT) scripts/frozen_abstract.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/frozen_abstract.py placement $< --layers Metal2 Metal3 --strip $(PIN_EDGE_STRIP) \
	  --core $(hts_ink_CORE) --margin 1.5 --spacing 0.21 --pin-margin $(PIN_EDGE_MARGIN) -o $@
endif
endif

.PHONY: pin-edge
pin-edge:
	$(PYTHON) scripts/frozen_abstract.py check $(PIN_EDGE_ABSTRACT) --gds $(hts_ink_DIR)/$(hts_ink_FINAL)_nofill.gds \
	  --layers $(PIN_EDGE_CHECK_LAYERS) --strip $(PIN_EDGE_STRIP) --pin-margin $(PIN_EDGE_MARGIN)

# LAST SLEW FIX
# A round on release 1.3's routed ECO layout for the data pins that are still over the limit
# (flow/hts_ink/slew_fix.tcl). The final stage checks and extracts it as 6_fix.
.PHONY: hts_ink-fix

# $(1) log and report name, $(2) command
define fix_step
	@start=$$(date +%s); \
	$(2) > $(hts_ink_DIR)/logs/$(1).log 2>&1 || { tail -n 40 $(hts_ink_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(hts_ink_DIR)/reports/runtimes.txt
endef

ifneq ($(filter 1.3 1.4,$(RELEASE)),)
hts_ink-fix: $(hts_ink_DIR)/6_fix.odb

$(hts_ink_DIR)/stamps/fix: $(hts_ink_DIR)/6_eco.odb $(hts_ink_STEP_NETS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/hts_ink/slew_fix.tcl flow/stages/final.tcl $(hts_ink_LAYOUT) \
	  $(hts_ink_STEP_CUTS) $(hts_ink_STEP_NETS)

# The squares round the steps of release 1.1's obstructions, as via blockages, and the nets of the
# ECO layout with a via inside one (scripts/frozen_abstract.py steps).
ifneq ($(hts_ink_STEP_NETS),)
$(hts_ink_STEP_NETS): $(hts_ink_DIR)/6_eco.odb $(PIN_EDGE_ABSTRACT) scripts/frozen_abstract.py
	$(PYTHON) scripts/frozen_abstract.py steps $(PIN_EDGE_ABSTRACT) --layers $(PIN_EDGE_LAYERS) --strip $(PIN_EDGE_STRIP) \
	  --reach 0.4 --routed $(hts_ink_DIR)/6_eco.def -o $(hts_ink_STEP_CUTS) --nets $@
endif

$(hts_ink_DIR)/6_fix.odb: $(hts_ink_DIR)/stamps/fix
	$(call fix_step,6_fix_route,$(hts_ink_ENV) $(PNR_RUN) flow/hts_ink/slew_fix.tcl)
	$(call fix_step,6_fix,$(hts_ink_ENV) FLOW_FINAL_FROM=6_fix_route FLOW_FINAL_TO=6_fix $(PNR_RUN) flow/stages/final.tcl)

$(hts_ink_DIR)/6_fix.def $(hts_ink_DIR)/6_fix.v $(hts_ink_DIR)/6_fix.spef: $(hts_ink_DIR)/6_fix.odb ;
else
hts_ink-fix:
	@echo "hts_ink-fix: give RELEASE=1.3 or RELEASE=1.4"; exit 1
endif
