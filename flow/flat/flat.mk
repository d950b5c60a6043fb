# FLAT TIMING
# Both levels' layouts are timed as one design, with the partition's netlist and parasitics linked
# under each of its placements, in one session for each mode and corner. Each level's layout is
# the one that its sign-off judges, unless FLAT_STAGE names a stage of both.
FLAT_DIR ?= $(BUILD)/flat
FLAT_STAGE ?=
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_INSTANCES ?= u_ink_c u_ink_m u_ink_y u_ink_k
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
# it wrote one, else the netlist written here from the same database. FLAT_SPEF_LEVEL_max and
# _min may name other parasitics, such as those of a sign-off run.
flat_layout = $(if $(FLAT_STAGE),$(BUILD)/$(1)/$(FLAT_STAGE),$(basename $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' signoff/$(1).toml)))

define flat_level
FLAT_DB_$(1) ?= $(call flat_layout,$(1)).odb
FLAT_NETLIST_$(1) ?= $$(or $$(wildcard $(call flat_layout,$(1)).v),$(FLAT_DIR)/$(1).v)
FLAT_SPEF_$(1)_max ?= $(FLAT_DIR)/parasitics/$(1).max.spef
FLAT_SPEF_$(1)_min ?= $(FLAT_DIR)/parasitics/$(1).min.spef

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
  $(FLAT_SPEF_sultana_hts_$(flat_rc_$(2))) $(FLAT_SPEF_hts_ink_$(flat_rc_$(2))) constraints/sultana_hts.$(1).sdc

$(FLAT_DIR)/stamps/$(1)_$(2): $$(filter $(FLAT_DIR)/%,$$(flat_inputs_$(1)_$(2))) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$(flat_inputs_$(1)_$(2)) $(flat_lefs) $(flat_libs_$(2)) \
	  flow/flat/flat_timing.tcl flow/flat/summary.py $(TOOL_FILES) --set instances="$(FLAT_INSTANCES)"

$(FLAT_DIR)/$(1)_$(2)/summary.txt: $(FLAT_DIR)/stamps/$(1)_$(2)
	$(call flat_step,$(1)_$(2)/flat,FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
	  FLAT_LEFS="$(flat_lefs)" FLAT_LIBS="$(flat_libs_$(2))" FLAT_TOP=sultana_hts FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	  FLAT_TOP_NETLIST=$(FLAT_NETLIST_sultana_hts) FLAT_PARTITION_NETLIST=$(FLAT_NETLIST_hts_ink) \
	  FLAT_TOP_SPEF=$(FLAT_SPEF_sultana_hts_$(flat_rc_$(2))) FLAT_PARTITION_SPEF=$(FLAT_SPEF_hts_ink_$(flat_rc_$(2))) \
	  FLAT_SDC=constraints/sultana_hts.$(1).sdc $(PNR_RUN) flow/flat/flat_timing.tcl)
	$(PYTHON) flow/flat/summary.py run $(FLAT_DIR)/$(1)_$(2) --mode $(1) --corner $(2) --instances $(FLAT_INSTANCES)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

$(FLAT_DIR)/summary.txt: $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run)/summary.txt)
	$(PYTHON) flow/flat/summary.py combine $@ $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run))

# TEST
# The script must stop on an input that is missing, the tables on a report they cannot read, and
# the verdict on slack that the pending list does not excuse.
flat-timing-test:
	FLAT_RUNNER="$(PNR_RUN)" $(PYTHON) -m unittest discover -s tests/flat -v
