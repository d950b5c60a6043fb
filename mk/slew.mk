# CLOCK SLEW ON THE FINAL LAYOUT
# Every pin of both clock trees is read at each corner, in every mode, on the layout that sign-off
# judges, and held to the design's clock slew limit. The layouts are read only, never rebuilt.
CLOCK_SLEW_DIR ?= $(BUILD)/clock_slew
CLOCK_SLEW_LIMIT := 0.150
CLOCK_SLEW_CORNERS := slow typ fast

.PHONY: clock-slew $(addprefix clock-slew-,$(LEVELS))

clock-slew:
	$(MAKE) -k $(addprefix clock-slew-,$(LEVELS))

# A session that fails leaves no pin list, and the verdict then fails on the missing corner. Pins
# over the limit may stand as a known miss under LEVEL/clock-slew in the pending list.
define clock_slew_level
clock-slew-$(1):
	@rm -rf $(CLOCK_SLEW_DIR)/$(1)
	@mkdir -p $(CLOCK_SLEW_DIR)/$(1)
	@for corner in $(CLOCK_SLEW_CORNERS); do \
	  $$($(1)_ENV) CLOCK_SLEW_STAGE=$$($(1)_FINAL) CLOCK_SLEW_CORNER=$$$$corner \
	    CLOCK_SLEW_OUT=$(CLOCK_SLEW_DIR)/$(1)/$$$$corner.pins $(PNR_RUN) flow/checks/clock_slew.tcl \
	    > $(CLOCK_SLEW_DIR)/$(1)/$$$$corner.log 2>&1 || tail -n 20 $(CLOCK_SLEW_DIR)/$(1)/$$$$corner.log; \
	done
	$(PYTHON) scripts/check_clock_slew.py $(1) --limit $(CLOCK_SLEW_LIMIT) \
	  --corners $(CLOCK_SLEW_CORNERS) --modes $$(foreach sdc,$$($(1)_MODES),$$(subst .,,$$(suffix $$(basename $$(notdir $$(sdc)))))) \
	  --clocks clk ring_clk --report $(CLOCK_SLEW_DIR)/$(1)/report.txt --pending signoff/pending \
	  --pins $(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_DIR)/$(1)/$(corner).pins)
endef

$(foreach level,$(LEVELS),$(eval $(call clock_slew_level,$(level))))
