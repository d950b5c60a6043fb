# FILL TIMING COST
# Each level's final layout is extracted without and with the metal fill of its GDS, and timed
# alone under its own SDC at the slow and fast corners in both modes, on the files that flat timing
# reads (the top with the partitions' timing views). The fill goes into a copy of the DEF as
# rectangles of VSS, so every piece counts as grounded, which bounds floating fill from above.
# Both levels are then timed flat with fill (flat timing's runs on these parasitics, under
# FILL_COST_DIR/flat). Extraction runs in OpenROAD, as the sign-off's does, since on the same DEF
# the router's own gave a median 6% more capacitance a net (tools/README.rst); timing runs as flat
# timing does. The layouts are read only, never rebuilt, and nothing here runs the sign-off
# command. The check fails on any negative slack with fill, alone or flat.
FILL_COST_DIR ?= $(BUILD)/fill_cost
FILL_COST_VARIANTS := nofill fill
fill_cost_runs := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: fill-cost fill-cost-test

fill-cost: $(FILL_COST_DIR)/report.txt
	$(MAKE) flat-timing FLAT_DIR=$(FILL_COST_DIR)/flat FLAT_PARASITICS=flow \
	  $(foreach level,$(LEVELS),$(foreach rc,max min,FLAT_SPEF_$(level)_$(rc)=$(FILL_COST_DIR)/$(level)/fill.spef.$(rc)))

# $(1) level
define fill_cost_level
$(FILL_COST_DIR)/stamps/$(1): FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/$($(1)_FINAL).def $(BUILD)/$(1)/$($(1)_FINAL).gds \
	  $(FLAT_NETLIST_$(1)) flow/fill_cost/def_fill.py flow/fill_cost/extract.tcl flow/lib/kit.tcl \
	  flow/flat/level_timing.tcl $(flat_level_lefs_$(1)) $(TOOL_FILES) \
	  $(foreach corner,$(FLAT_CORNERS),$(call flat_level_libs_$(1),$(corner))) \
	  $(foreach mode,$(FLAT_MODES),$(call mode_sdc,$(1),$(mode)))

$(FILL_COST_DIR)/$(1)/done: $(FILL_COST_DIR)/stamps/$(1)
	@rm -rf $(FILL_COST_DIR)/$(1)
	@mkdir -p $(FILL_COST_DIR)/$(1)
	ln -s $(abspath $(BUILD)/$(1)/$($(1)_FINAL).def) $(FILL_COST_DIR)/$(1)/nofill.def
	$(PYTHON) flow/fill_cost/def_fill.py $(BUILD)/$(1)/$($(1)_FINAL).gds $(BUILD)/$(1)/$($(1)_FINAL).def \
	  $(FILL_COST_DIR)/$(1)/fill.def
	@for variant in $(FILL_COST_VARIANTS); do \
	  FILL_COST_DEF=$(FILL_COST_DIR)/$(1)/$$$$variant.def FILL_COST_SPEF=$(FILL_COST_DIR)/$(1)/$$$$variant.spef \
	    FILL_COST_LEFS="$(flat_level_lefs_$(1))" $(OPENROAD) -no_init -exit flow/fill_cost/extract.tcl \
	    > $(FILL_COST_DIR)/$(1)/$$$$variant.extract.log 2>&1 \
	    || { tail -n 20 $(FILL_COST_DIR)/$(1)/$$$$variant.extract.log; exit 1; }; \
	  for run in $(fill_cost_runs); do \
	    mode=$$$${run%_*}; corner=$$$${run#*_}; \
	    if [ $$$$corner = slow ]; then rc=max; libs="$(call flat_level_libs_$(1),slow)"; \
	    else rc=min; libs="$(call flat_level_libs_$(1),fast)"; fi; \
	    FLAT_OUT=$(FILL_COST_DIR)/$(1)/$$$$variant/$$$$run FLAT_TOP=$(1) FLAT_LEFS="$(flat_level_lefs_$(1))" \
	      FLAT_LIBS="$$$$libs" FLAT_NETLIST=$(FLAT_NETLIST_$(1)) \
	      FLAT_SPEF=$(FILL_COST_DIR)/$(1)/$$$$variant.spef.$$$$rc FLAT_SDC=constraints/$(1)$(GRADE).$$$$mode.sdc \
	      $(PNR_RUN) flow/flat/level_timing.tcl > $(FILL_COST_DIR)/$(1)/$$$$variant.$$$$run.log 2>&1 \
	      || { tail -n 20 $(FILL_COST_DIR)/$(1)/$$$$variant.$$$$run.log; exit 1; }; \
	  done; \
	done
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call fill_cost_level,$(level))))

$(FILL_COST_DIR)/report.txt: $(foreach level,$(LEVELS),$(FILL_COST_DIR)/$(level)/done) FORCE
	$(PYTHON) flow/fill_cost/summary.py $(FILL_COST_DIR) --levels $(LEVELS) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --report $@ $(addprefix --least-setup ,$(FILL_COST_LEAST_SETUP))

# TEST
# The verdict must fail on a negative slack with fill, a missing run, and an unreadable report.
fill-cost-test:
	$(PYTHON) -m unittest tests/test_fill_cost.py -v
