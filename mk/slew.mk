# CLOCK SLEW ON THE FINAL LAYOUT
# Every pin of both clock trees is read at each corner, in every mode, on the layout that sign-off
# judges, and held to the design's clock slew limit. The layouts are read only, never rebuilt.
CLOCK_SLEW_DIR ?= $(BUILD)/clock_slew
CLOCK_SLEW_LIMIT := 0.150
CLOCK_SLEW_CORNERS := slow typ fast

# PARASITICS
# Each level is read on the parasitics of its last sign-off run (CLOCK_SLEW_PARASITICS = signoff),
# from the same run folder as flat timing (FLAT_SIGNOFF_LEVEL), and the check stops when that run
# read another DEF. With CLOCK_SLEW_PARASITICS = flow it reads the flow's own extraction, for a
# layout that has no sign-off run yet, and its result is then no verdict on the final layout.
CLOCK_SLEW_PARASITICS ?= signoff
clock_slew_signoff_slow := slow_1p08V_125C
clock_slew_signoff_typ := typ_1p20V_25C
clock_slew_signoff_fast := fast_1p32V_m40C

ifeq ($(filter $(CLOCK_SLEW_PARASITICS),signoff flow),)
$(error CLOCK_SLEW_PARASITICS is '$(CLOCK_SLEW_PARASITICS)', not signoff or flow)
endif

# $(1) level, $(2) corner
ifeq ($(CLOCK_SLEW_PARASITICS),signoff)
clock_slew_spef = $(FLAT_SIGNOFF_$(1))/parasitics/$(clock_slew_signoff_$(2)).spef
else
clock_slew_spef = $(BUILD)/$(1)/$($(1)_FINAL)$(if $(filter typ,$(2)),,_$(2)).spef
endif

.PHONY: clock-slew $(addprefix clock-slew-,$(LEVELS))

clock-slew:
	$(MAKE) -k $(addprefix clock-slew-,$(LEVELS))

# A session that fails leaves no pin list, and the verdict then fails on the missing corner. Pins
# over the limit may stand as a known miss under LEVEL/clock-slew in the pending list.
define clock_slew_level
clock-slew-$(1):
	@rm -rf $(CLOCK_SLEW_DIR)/$(1)
	@mkdir -p $(CLOCK_SLEW_DIR)/$(1)
	$(if $(filter signoff,$(CLOCK_SLEW_PARASITICS)),@$(PYTHON) flow/flat/summary.py layout \
	  $(FLAT_SIGNOFF_$(1))/report.json $(BUILD)/$(1)/$($(1)_FINAL).def \
	  || { echo "FAIL: clock slew $(1) has no sign-off parasitics of this layout"; exit 1; })
	@for pair in $(foreach corner,$(CLOCK_SLEW_CORNERS),$(corner)=$(call clock_slew_spef,$(1),$(corner))); do \
	  corner=$$$${pair%%=*}; \
	  $$($(1)_ENV) CLOCK_SLEW_STAGE=$$($(1)_FINAL) CLOCK_SLEW_CORNER=$$$$corner CLOCK_SLEW_SPEF=$$$${pair#*=} \
	    CLOCK_SLEW_OUT=$(CLOCK_SLEW_DIR)/$(1)/$$$$corner.pins $(PNR_RUN) flow/checks/clock_slew.tcl \
	    > $(CLOCK_SLEW_DIR)/$(1)/$$$$corner.log 2>&1 || tail -n 20 $(CLOCK_SLEW_DIR)/$(1)/$$$$corner.log; \
	done
	$(PYTHON) scripts/check_clock_slew.py $(1) --limit $(CLOCK_SLEW_LIMIT) \
	  --corners $(CLOCK_SLEW_CORNERS) --modes $$(foreach sdc,$$($(1)_MODES),$$(subst .,,$$(suffix $$(basename $$(notdir $$(sdc)))))) \
	  --clocks clk ring_clk --report $(CLOCK_SLEW_DIR)/$(1)/report.txt --pending signoff/pending \
	  --pins $(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_DIR)/$(1)/$(corner).pins) \
	  --parasitics $(foreach corner,$(CLOCK_SLEW_CORNERS),$(call clock_slew_spef,$(1),$(corner)))
endef

$(foreach level,$(LEVELS),$(eval $(call clock_slew_level,$(level))))
