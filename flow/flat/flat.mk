# FLAT TIMING
# Both levels' layouts are timed as one design, with the partition's netlist and parasitics linked
# under each of its placements, in one session for each mode and corner. Each level's layout is
# the one that its sign-off configuration judges, unless FLAT_STAGE names a stage of both.
FLAT_DIR ?= $(BUILD)/flat
FLAT_STAGE ?=
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_INSTANCES ?= u_ink_c u_ink_m u_ink_y u_ink_k
FLAT_RESETS ?= rst_n=u_core_reset ring_rst_n=u_ring_reset
flat_reset_ports := $(foreach reset,$(FLAT_RESETS),$(firstword $(subst =, ,$(reset))))
flat_runs := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat_tech_lef := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
flat_lefs := $(flat_tech_lef) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(hts_ink_MACRO_LEFS)
flat_libs_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(hts_ink_MACRO_LIBS_SLOW)
flat_libs_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(hts_ink_MACRO_LIBS_FAST)
flat_rc_slow := max
flat_rc_fast := min

.PHONY: flat-timing flat-timing-test

# Any negative setup or hold slack in any run fails, unless signoff/pending has a flat-timing row
# with its reason. The verdict is taken on every call, so that a change to that list counts
# without timing again.
flat-timing: $(FLAT_DIR)/summary.txt
	$(PYTHON) flow/flat/summary.py verdict --pending signoff/pending $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run))

# $(1) log name under FLAT_DIR, $(2) command
define flat_step
	@mkdir -p $(dir $(FLAT_DIR)/$(1))
	@start=$$$$(date +%s); \
	$(2) > $(FLAT_DIR)/$(1).log 2>&1 || { tail -n 30 $(FLAT_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(FLAT_DIR)/runtimes.txt
endef

# NETLISTS AND PARASITICS OF EACH LEVEL
# The flow's own files are read through stamps only and are never prerequisites, so that flat
# timing cannot start a rebuild of either level. The flow's netlist of the stage is taken where
# it wrote one, else the netlist written here from the same database.
#
# Each level's parasitics are those of its last sign-off run (FLAT_PARASITICS = signoff), at the
# slow corner for maximum RC and the fast corner for minimum RC, because the flow's own extraction
# was up to 0.1 ns kinder than the sign-off's on single endpoints. That run must have read the
# same DEF, else the flat run stops. FLAT_SIGNOFF_LEVEL names the run's folder. With
# FLAT_PARASITICS = flow each layout is extracted here instead, and FLAT_SPEF_LEVEL_max and _min
# may name any other parasitics.
FLAT_PARASITICS ?= signoff
FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff
flat_signoff_slow := slow_1p08V_125C
flat_signoff_fast := fast_1p32V_m40C
flat_layout = $(if $(FLAT_STAGE),$(BUILD)/$(1)/$(FLAT_STAGE),$(basename $(shell $(PYTHON) scripts/signoff_file.py $($(1)_SIGNOFF) def)))
flat_from_signoff = $(filter signoff,$(FLAT_PARASITICS))

ifeq ($(filter $(FLAT_PARASITICS),signoff flow),)
$(error FLAT_PARASITICS is '$(FLAT_PARASITICS)', not signoff or flow)
endif

define flat_level
FLAT_DB_$(1) ?= $(call flat_layout,$(1)).odb
FLAT_NETLIST_$(1) ?= $$(or $$(wildcard $(call flat_layout,$(1)).v),$(FLAT_DIR)/$(1).v)
FLAT_SIGNOFF_$(1) ?= $(FLAT_SIGNOFF_DIR)/$(1)
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_SPEF_$(1)_max ?= $$(FLAT_SIGNOFF_$(1))/parasitics/$(flat_signoff_slow).spef
FLAT_SPEF_$(1)_min ?= $$(FLAT_SIGNOFF_$(1))/parasitics/$(flat_signoff_fast).spef
else
FLAT_SPEF_$(1)_max ?= $(FLAT_DIR)/parasitics/$(1).max.spef
FLAT_SPEF_$(1)_min ?= $(FLAT_DIR)/parasitics/$(1).min.spef
endif

$(FLAT_DIR)/stamps/signoff_$(1): FORCE
	@$(PYTHON) flow/flat/summary.py layout $$(FLAT_SIGNOFF_$(1))/report.json $$(basename $$(FLAT_DB_$(1))).def
	@$(PYTHON) scripts/stamp.py $$@ $$(FLAT_SIGNOFF_$(1))/report.json $$(basename $$(FLAT_DB_$(1))).def

$(FLAT_DIR)/stamps/$(1): FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$(FLAT_DB_$(1)) flow/flat/parasitics.tcl $(flat_tech_lef) $(TOOL_FILES)

$(FLAT_DIR)/$(1).v $(FLAT_DIR)/parasitics/$(1).max.spef $(FLAT_DIR)/parasitics/$(1).min.spef &: $(FLAT_DIR)/stamps/$(1)
	$(call flat_step,parasitics/$(1),FLAT_LEVEL=$(1) FLAT_DB=$$(FLAT_DB_$(1)) FLAT_NETLIST_OUT=$(FLAT_DIR)/$(1).v \
	  FLAT_SPEF_DIR=$(FLAT_DIR)/parasitics FLAT_TECH_LEF=$(flat_tech_lef) FLAT_LIBS="$(flat_libs_slow)" \
	  FLAT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLAT_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  $(PNR_RUN) flow/flat/parasitics.tcl)
endef

$(foreach level,$(LEVELS),$(eval $(call flat_level,$(level))))

# RUNS
# $(1) mode, $(2) corner
define flat_run
flat_inputs_$(1)_$(2) := $(FLAT_NETLIST_sultana_hts) $(FLAT_NETLIST_hts_ink) \
  $(FLAT_SPEF_sultana_hts_$(flat_rc_$(2))) $(FLAT_SPEF_hts_ink_$(flat_rc_$(2))) $(call mode_sdc,sultana_hts,$(1))

$(FLAT_DIR)/stamps/$(1)_$(2): $$(filter $(FLAT_DIR)/%,$$(flat_inputs_$(1)_$(2))) FORCE \
  $(if $(flat_from_signoff),$(foreach level,$(LEVELS),$(FLAT_DIR)/stamps/signoff_$(level)))
	@$(PYTHON) scripts/stamp.py $$@ $$(flat_inputs_$(1)_$(2)) $(flat_lefs) $(flat_libs_$(2)) \
	  flow/flat/flat_timing.tcl flow/flat/summary.py $(TOOL_FILES) --set instances="$(FLAT_INSTANCES)" \
	  --set resets="$(FLAT_RESETS)"

$(FLAT_DIR)/$(1)_$(2)/summary.txt: $(FLAT_DIR)/stamps/$(1)_$(2)
	$(call flat_step,$(1)_$(2)/flat,FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
	  FLAT_LEFS="$(flat_lefs)" FLAT_LIBS="$(flat_libs_$(2))" FLAT_TOP=sultana_hts FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	  FLAT_TOP_NETLIST=$(FLAT_NETLIST_sultana_hts) FLAT_PARTITION_NETLIST=$(FLAT_NETLIST_hts_ink) \
	  FLAT_TOP_SPEF=$(FLAT_SPEF_sultana_hts_$(flat_rc_$(2))) FLAT_PARTITION_SPEF=$(FLAT_SPEF_hts_ink_$(flat_rc_$(2))) \
	  FLAT_SDC=$(call mode_sdc,sultana_hts,$(1)) FLAT_RESET_PORTS="$(flat_reset_ports)" $(PNR_RUN) flow/flat/flat_timing.tcl)
	$(PYTHON) flow/flat/summary.py run $(FLAT_DIR)/$(1)_$(2) --mode $(1) --corner $(2) --instances $(FLAT_INSTANCES) \
	  $(addprefix --reset ,$(FLAT_RESETS))
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

$(FLAT_DIR)/summary.txt: $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run)/summary.txt)
	$(PYTHON) flow/flat/summary.py combine $@ $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run))

# EACH LEVEL ALONE
# Each level is timed alone in the same session as flat timing, the partition under its own SDC and
# the top under its own with the partitions as their timing models, on the same parasitics, and set
# beside the figures of its sign-off run. Nothing here runs the sign-off command. The comparison
# fails where flat timing is kinder than sign-off by more than FLAT_TOLERANCE ns.
FLAT_TOLERANCE ?= 0.010
flat_level_lefs_hts_ink := $(flat_lefs)
flat_level_lefs_sultana_hts := $(flat_lefs) $(sultana_hts_MACRO_LEFS)
flat_level_libs_hts_ink = $(flat_libs_$(1))
flat_level_libs_sultana_hts = $(flat_libs_$(1)) $(sultana_hts_MACRO_LIBS_$(call flat_upper,$(1)))
flat_upper = $(subst slow,SLOW,$(subst fast,FAST,$(1)))
flat_level_runs := $(foreach level,$(LEVELS),$(foreach run,$(flat_runs),levels/$(level)/$(run)))

.PHONY: flat-correlation

flat-correlation: $(FLAT_DIR)/levels/correlation.txt

# $(1) level, $(2) mode, $(3) corner
define flat_alone
flat_alone_inputs_$(1)_$(2)_$(3) := $(FLAT_NETLIST_$(1)) $(FLAT_SPEF_$(1)_$(flat_rc_$(3))) $(call mode_sdc,$(1),$(2))

$(FLAT_DIR)/stamps/levels/$(1)_$(2)_$(3): $$(filter $(FLAT_DIR)/%,$$(flat_alone_inputs_$(1)_$(2)_$(3))) FORCE \
  $(if $(flat_from_signoff),$(FLAT_DIR)/stamps/signoff_$(1))
	@$(PYTHON) scripts/stamp.py $$@ $$(flat_alone_inputs_$(1)_$(2)_$(3)) $(flat_level_lefs_$(1)) \
	  $(call flat_level_libs_$(1),$(3)) flow/flat/level_timing.tcl $(TOOL_FILES)

$(FLAT_DIR)/levels/$(1)/$(2)_$(3)/overall.txt: $(FLAT_DIR)/stamps/levels/$(1)_$(2)_$(3)
	$(call flat_step,levels/$(1)/$(2)_$(3)/level,FLAT_OUT=$(FLAT_DIR)/levels/$(1)/$(2)_$(3) FLAT_TOP=$(1) \
	  FLAT_LEFS="$(flat_level_lefs_$(1))" FLAT_LIBS="$(call flat_level_libs_$(1),$(3))" \
	  FLAT_NETLIST=$(FLAT_NETLIST_$(1)) FLAT_SPEF=$(FLAT_SPEF_$(1)_$(flat_rc_$(3))) \
	  FLAT_SDC=$(call mode_sdc,$(1),$(2)) $(PNR_RUN) flow/flat/level_timing.tcl)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_alone,$(level),$(mode),$(corner))))))

$(FLAT_DIR)/levels/correlation.txt: $(foreach run,$(flat_level_runs),$(FLAT_DIR)/$(run)/overall.txt) FORCE
	$(PYTHON) flow/flat/summary.py correlate $@ --tolerance $(FLAT_TOLERANCE) \
	  $(foreach level,$(LEVELS),--signoff $(level)=$(FLAT_SIGNOFF_$(level))) \
	  $(foreach corner,$(FLAT_CORNERS),--corner $(corner)=$(flat_signoff_$(corner))) \
	  $(foreach run,$(flat_level_runs),$(FLAT_DIR)/$(run))

# TEST
# The script must stop on an input that is missing, the tables on a report they cannot read or a
# reset pin without a timed release, the verdict on slack that the pending list does not excuse,
# the comparison on flat timing kinder than sign-off, and the parasitics on a sign-off run of
# another layout.
flat-timing-test:
	FLAT_RUNNER="$(PNR_RUN)" $(PYTHON) -m unittest discover -s tests/flat -v
