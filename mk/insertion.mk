# CLOCK INSERTION
# Arrivals of both clocks at every sink of the flat design, read as flat timing reads it, on each
# level's final layout and the parasitics of that level's last sign-off run. It is a report for the
# integration notes and holds nothing to a limit. The layouts are read only, never rebuilt.
CLOCK_INSERTION_DIR ?= $(BUILD)/clock_insertion
CLOCK_INSERTION_MODE := func
CLOCK_INSERTION_CORNERS := slow typ fast
clock_insertion_kit_slow := slow_1p08V_125C
clock_insertion_kit_typ := typ_1p20V_25C
clock_insertion_kit_fast := fast_1p32V_m40C
clock_insertion_macro_slow := $(hts_ink_MACRO_LIBS_SLOW)
clock_insertion_macro_typ := $(hts_ink_MACRO_LIBS_TYP)
clock_insertion_macro_fast := $(hts_ink_MACRO_LIBS_FAST)

# $(1) level, $(2) corner
clock_insertion_layout = $(BUILD)/$(1)/$($(1)_FINAL)
clock_insertion_spef = $(FLAT_SIGNOFF_$(1))/parasitics/$(clock_insertion_kit_$(2)).spef

.PHONY: clock-insertion clock-insertion-layouts

clock-insertion: $(foreach corner,$(CLOCK_INSERTION_CORNERS),$(CLOCK_INSERTION_DIR)/$(corner).txt)
	$(PYTHON) scripts/clock_insertion.py $(CLOCK_INSERTION_DIR)/insertion.txt --mode $(CLOCK_INSERTION_MODE) \
	  --top sultana_hts --instances $(FLAT_INSTANCES) \
	  $(foreach corner,$(CLOCK_INSERTION_CORNERS),--corner $(corner)=$(CLOCK_INSERTION_DIR)/$(corner).txt \
	    --spefs $(corner)=$(call clock_insertion_spef,sultana_hts,$(corner)),$(call clock_insertion_spef,hts_ink,$(corner)))

# The old table goes first, so that a failed run leaves none behind.
clock-insertion-layouts:
	@rm -rf $(CLOCK_INSERTION_DIR)
	@mkdir -p $(CLOCK_INSERTION_DIR)
	@$(foreach level,$(LEVELS),$(PYTHON) flow/flat/summary.py layout $(FLAT_SIGNOFF_$(level))/report.json \
	  $(call clock_insertion_layout,$(level)).def \
	  || { echo "FAIL: clock insertion has no sign-off parasitics of $(level)'s layout"; exit 1; };)

# $(1) corner
define clock_insertion_corner
$(CLOCK_INSERTION_DIR)/$(1).txt: clock-insertion-layouts
	@start=$$$$(date +%s); \
	CLOCK_INSERTION_CORNER=$(1) CLOCK_INSERTION_MODE=$(CLOCK_INSERTION_MODE) CLOCK_INSERTION_OUT=$$@ \
	  CLOCK_INSERTION_TOP=sultana_hts CLOCK_INSERTION_INSTANCES="$(FLAT_INSTANCES)" \
	  CLOCK_INSERTION_LEFS="$(flat_lefs)" \
	  CLOCK_INSERTION_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(clock_insertion_kit_$(1)).lib $(clock_insertion_macro_$(1))" \
	  CLOCK_INSERTION_TOP_NETLIST=$(call clock_insertion_layout,sultana_hts).v \
	  CLOCK_INSERTION_PARTITION_NETLIST=$(call clock_insertion_layout,hts_ink).v \
	  CLOCK_INSERTION_TOP_SPEF=$(call clock_insertion_spef,sultana_hts,$(1)) \
	  CLOCK_INSERTION_PARTITION_SPEF=$(call clock_insertion_spef,hts_ink,$(1)) \
	  CLOCK_INSERTION_SDC=$(call mode_sdc,sultana_hts,$(CLOCK_INSERTION_MODE)) \
	  $(PNR_RUN) flow/flat/clock_insertion.tcl > $(CLOCK_INSERTION_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(CLOCK_INSERTION_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(CLOCK_INSERTION_DIR)/runtimes.txt
endef

$(foreach corner,$(CLOCK_INSERTION_CORNERS),$(eval $(call clock_insertion_corner,$(corner))))
