# PARTITION INPUT SLEW ON THE FINAL LAYOUT
# The top's final layout is held to the partition's input slew and output load budgets at every
# placement, corner and mode. It is read on the parasitics of the top's last sign-off run, and the
# check stops when that run read another DEF. The layout is read only, never rebuilt.
INPUT_SLEW_DIR ?= $(BUILD)/input_slew
INPUT_SLEW_LIMIT := 0.12
INPUT_SLEW_LOAD_LIMIT := 0.020
INPUT_SLEW_PENDING ?= signoff/pending
INPUT_SLEW_CORNERS := slow typ fast
input_slew_signoff_slow := slow_1p08V_125C
input_slew_signoff_typ := typ_1p20V_25C
input_slew_signoff_fast := fast_1p32V_m40C
input_slew_spef = $(FLAT_SIGNOFF_sultana_hts)/parasitics/$(input_slew_signoff_$(1)).spef

.PHONY: partition-input-slew

# A session that fails leaves no pin list, and the verdict then fails on the missing corner. Pins
# over a limit may stand as a known miss under sultana_hts/partition-input-slew in the pending list.
partition-input-slew:
	@rm -rf $(INPUT_SLEW_DIR)
	@mkdir -p $(INPUT_SLEW_DIR)
	@$(PYTHON) flow/flat/summary.py layout $(FLAT_SIGNOFF_sultana_hts)/report.json \
	  $(BUILD)/sultana_hts/$(sultana_hts_FINAL).def \
	  || { echo "FAIL: partition input slew has no sign-off parasitics of this layout"; exit 1; }
	@for pair in $(foreach corner,$(INPUT_SLEW_CORNERS),$(corner)=$(call input_slew_spef,$(corner))); do \
	  corner=$${pair%%=*}; \
	  $(sultana_hts_ENV) INPUT_SLEW_STAGE=$(sultana_hts_FINAL) INPUT_SLEW_CORNER=$$corner INPUT_SLEW_SPEF=$${pair#*=} \
	    INPUT_SLEW_OUT=$(INPUT_SLEW_DIR)/$$corner.pins $(PNR_RUN) flow/checks/input_slew.tcl \
	    > $(INPUT_SLEW_DIR)/$$corner.log 2>&1 || tail -n 20 $(INPUT_SLEW_DIR)/$$corner.log; \
	done
	$(PYTHON) scripts/check_input_slew.py sultana_hts --limit $(INPUT_SLEW_LIMIT) --load-limit $(INPUT_SLEW_LOAD_LIMIT) \
	  --corners $(INPUT_SLEW_CORNERS) --modes $(foreach sdc,$(sultana_hts_MODES),$(subst .,,$(suffix $(basename $(notdir $(sdc)))))) \
	  --placements $(FLAT_INSTANCES) --report $(INPUT_SLEW_DIR)/report.txt --pending $(INPUT_SLEW_PENDING) \
	  --pins $(foreach corner,$(INPUT_SLEW_CORNERS),$(INPUT_SLEW_DIR)/$(corner).pins) \
	  --parasitics $(foreach corner,$(INPUT_SLEW_CORNERS),$(call input_slew_spef,$(corner)))
