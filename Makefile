THREADS ?= 4
BUILD ?= build
RELEASE ?= 1.1

# Releases 1.3 and 1.4 build in folders of their own beside releases 1.1 and 1.2, whose results
# they start from.
MAIN_BUILD := $(BUILD)
ifeq ($(RELEASE),1.3)
override BUILD := $(MAIN_BUILD)/r13
else ifeq ($(RELEASE),1.4)
override BUILD := $(MAIN_BUILD)/r14
endif

# SPEED GRADE
# Release 1.4 is the 140 MHz grade, whose constraints are constraints/LEVEL_140.MODE.sdc and
# whose designs are designs/LEVEL_140.json. Every other release is the 127.5 MHz grade.
GRADE :=
ifeq ($(RELEASE),1.4)
GRADE := _140
endif
mode_sdc = constraints/$(1)$(GRADE).$(2).sdc
PYTHON ?= python3
OPENROAD ?= openroad

export THREADS
export FLOW_ROOT := $(CURDIR)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

include tools/tools.mk

LEVELS := hts_ink sultana_hts
STAGES := synth floorplan place cts grt route final gds picture views eco

.PHONY: all flow clean FORCE $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)) clean-$(level))
.DELETE_ON_ERROR:

all: flow

# MACROS OF EACH LEVEL
# The SRAM views come from the kit itself. The flow platform's copies of its Liberty give A_DOUT a
# load limit of 6.4e-14 pF, so that repair buffers every read data pin away from its register.
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK := RM_IHPSG13_1P_512x64_c2_bm_bist
hts_ink_MACRO_LEFS := $(SRAM_DIR)/lef/$(BANK).lef
hts_ink_MACRO_LIBS_SLOW := $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
hts_ink_MACRO_LIBS_TYP := $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
hts_ink_MACRO_LIBS_FAST := $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib

hts_ink_MACRO_GDS := $(SRAM_DIR)/gds/$(BANK).gds

# The top's TopMetal2 straps (a 30 um pair every 64.89 um, the VDD strap centred 63.08 um above the
# bottom of each partition) leave every partition TopMetal2 free from 23.19 to 58.08 um of each
# period, which the partition fills 3.1 um clear of the straps. The top routes TopMetal1 in the
# partition's 9.6 um margin on its pin side, which the abstract leaves open, so TopMetal1 fill keeps
# 3.1 um clear of that margin. The abstract leaves TopMetal1 open between the partition's straps,
# and the top's router may lay TopMetal1 in the outer gcell of every edge (7.2 um, where its
# closure of TopMetal1 starts), so TopMetal1 fill keeps 3.1 um clear of that band too, 10.3 um
# inside the outline (the kit's TopMetal1 filler space to TopMetal1 is 3.0 um).
hts_ink_FILL_ARGS := --topmetal2-bands 64.89 26.29 54.98 --keep-out TopMetal1 -10 -10 12.7 10000 \
  --edge-margin TopMetal1 10.3

# Each level's sign-off layout is the one after its ECO round.
hts_ink_FINAL := 6_eco
hts_ink_VIEWS_FROM := 6_eco
hts_ink_PICTURE_FROM := 6_eco
sultana_hts_FINAL := 6_eco
sultana_hts_PICTURE_FROM := 6_eco
sultana_hts_VIEWS_FROM := 6_eco

# RELEASE 1.2
# Release 1.2 is release 1.1 with the top changed by a metal-only ECO on its spare cells
# (mk/eco.mk). RELEASE=1.2 points sign-off, the own checks and the hand-off at that top and its
# own sign-off configuration, and keeps their results apart from release 1.1's. The flow itself
# always builds release 1.1.
hts_ink_SIGNOFF := signoff/hts_ink.toml
sultana_hts_SIGNOFF := signoff/sultana_hts.toml
ifeq ($(RELEASE),1.2)
override sultana_hts_FINAL := 7_spare
override sultana_hts_PICTURE_FROM := 7_spare
override sultana_hts_VIEWS_FROM := 7_spare
override sultana_hts_SIGNOFF := signoff/sultana_hts_eco.toml
override sultana_hts_SIGNOFF_NEEDS := eco-synth eco-layout
override FLAT_SIGNOFF_sultana_hts := $(BUILD)/signoff/sultana_hts_eco
override CHECKS := $(BUILD)/eco/checks
override FLAT_DIR := $(BUILD)/eco/flat
override VIEWS_CHECK := $(BUILD)/eco/views_check
override DENSITY_WINDOWS_DIR := $(BUILD)/eco/density_windows
override FILL_COST_DIR := $(BUILD)/eco/fill_cost
override CLOCK_SLEW_DIR := $(BUILD)/eco/clock_slew
override INPUT_SLEW_DIR := $(BUILD)/eco/input_slew
override CLOCK_INSERTION_DIR := $(BUILD)/eco/clock_insertion
override HANDOFF := $(BUILD)/eco/handoff
override HANDOFF_SDC_CHECK := $(BUILD)/eco/handoff_sdc
override ASSEMBLED_DRC_DIR := $(BUILD)/eco/assembled_drc
# Release 1.1's chains hold 3359, 3359, 3359, 3360 and 462 flip-flops, partitions included. The
# flag's flip-flop joins chain 0.
override SCAN_LENGTHS_sultana_hts := 3360,3359,3359,3360,462
override OWN_CHECKS_RELEASE := eco-mutants eco-model

# RELEASES 1.3 AND 1.4
# Release 1.3 lays out release 1.1's synthesized partition again (flow/hts_ink/release_1.3.tcl)
# under release 1.2's top, whose own layout stays as it is. Only the top's GDS is streamed again,
# with the new partition's. Everything else of the top is a copy of release 1.2's (mk/release.mk).
# Release 1.4, the 140 MHz grade, does the same at 7.14 ns (flow/hts_ink/release_1.4.tcl), from
# the same netlist and inside the same obstructions.
else ifneq ($(filter 1.3 1.4,$(RELEASE)),)
hts_ink_VARIANT := release_$(RELEASE)
ifeq ($(RELEASE),1.4)
# The grade's variant starts from release 1.3's settings.
hts_ink_VARIANT_SOURCES := flow/hts_ink/release_1.3.tcl
endif
hts_ink_SYNTH_FROM := $(MAIN_BUILD)/hts_ink
override hts_ink_FINAL := 6_fix
override hts_ink_VIEWS_FROM := 6_fix
override hts_ink_PICTURE_FROM := 6_fix
# The top was routed against release 1.1's abstract. Release 1.3 routes the whole partition only
# inside release 1.1's obstructions (mk/release.mk): routing blockages outside them, drawn back by
# the layers' 0.21 um spacing, no cells under the blockages of Metal2 and Metal3, and in the last
# round no vias round the obstructions' steps. Its abstract then takes release 1.1's obstructions.
# FROZEN_OBS = strip builds the earlier release 1.3 layout, held to them only along the 9.6 um strip
# of the pin edge, where the top runs its wires to the pins.
hts_ink_BLOCKAGES := $(BUILD)/hts_ink/pin_edge_blockages.txt
PIN_EDGE_ABSTRACT := $(MAIN_BUILD)/hts_ink/views/hts_ink.lef
PIN_EDGE_LAYERS := Metal2 Metal3 Metal4 Metal5
FROZEN_OBS ?= die
ifeq ($(FROZEN_OBS),die)
PIN_EDGE_STRIP := die
PIN_EDGE_MARGIN := 0.0
PIN_EDGE_CHECK_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
hts_ink_PLACE_BLOCKAGES := $(BUILD)/hts_ink/placement_blockages.txt
# The core's box in um, as flow/hts_ink/floorplan.tcl makes it.
hts_ink_CORE := 9.6 3.78 1620.48 684.18
hts_ink_OBS_FROM := $(PIN_EDGE_ABSTRACT)
hts_ink_STEP_CUTS := $(BUILD)/hts_ink/step_cuts.txt
hts_ink_STEP_NETS := $(BUILD)/hts_ink/step_nets.txt
else ifeq ($(FROZEN_OBS),strip)
PIN_EDGE_STRIP := 9.6
PIN_EDGE_MARGIN := 1.0
PIN_EDGE_CHECK_LAYERS := $(PIN_EDGE_LAYERS)
else
$(error FROZEN_OBS is '$(FROZEN_OBS)', not die or strip)
endif
FROZEN_LEVELS := sultana_hts
override sultana_hts_FINAL := 7_spare
override sultana_hts_PICTURE_FROM := 7_spare
override sultana_hts_VIEWS_FROM := 7_spare
ifeq ($(RELEASE),1.3)
SIGNOFF_NAME_hts_ink := hts_ink_r13
SIGNOFF_NAME_sultana_hts := sultana_hts_r13
# The partition keeps 0.20 ns of setup slack with its fill grounded.
FILL_COST_LEAST_SETUP := hts_ink=0.20
else
SIGNOFF_NAME_hts_ink := hts_ink_140
SIGNOFF_NAME_sultana_hts := sultana_hts_140
hts_ink_DESIGN := designs/hts_ink_140.json
sultana_hts_DESIGN := designs/sultana_hts_140.json
endif
override hts_ink_SIGNOFF := signoff/$(SIGNOFF_NAME_hts_ink).toml
override sultana_hts_SIGNOFF := signoff/$(SIGNOFF_NAME_sultana_hts).toml
override FLAT_SIGNOFF_DIR := $(MAIN_BUILD)/signoff
override FLAT_SIGNOFF_hts_ink := $(MAIN_BUILD)/signoff/$(SIGNOFF_NAME_hts_ink)
override FLAT_SIGNOFF_sultana_hts := $(MAIN_BUILD)/signoff/$(SIGNOFF_NAME_sultana_hts)
override SCAN_LENGTHS_sultana_hts := 3360,3359,3359,3360,462
OWN_CHECKS_RELEASE := compare-lef pin-edge
else ifneq ($(RELEASE),1.1)
$(error RELEASE is '$(RELEASE)', not 1.1, 1.2, 1.3 or 1.4)
endif

INK_VIEWS := $(BUILD)/hts_ink/views
sultana_hts_MACRO_LEFS := $(INK_VIEWS)/hts_ink.lef
sultana_hts_MACRO_LIBS_SLOW := $(INK_VIEWS)/hts_ink_slow.lib
sultana_hts_MACRO_LIBS_TYP := $(INK_VIEWS)/hts_ink_typ.lib
sultana_hts_MACRO_LIBS_FAST := $(INK_VIEWS)/hts_ink_fast.lib
sultana_hts_MACRO_GDS := $(BUILD)/hts_ink/$(hts_ink_FINAL).gds

# KIT FILES FOR THE GDS
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
KIT_LAYER_MAP := $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_GDS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# LEVEL RULES
# RTL and SDC come from the level's design file (LEVEL_DESIGN, by default designs/LEVEL.json: files,
# flow.sdc) unless RTL_LEVEL or SDC_LEVEL is given.
design_field = $(shell $(PYTHON) scripts/design_field.py $(or $($(1)_DESIGN),designs/$(1).json) $(2))
flow_lib := $(wildcard flow/lib/*.tcl)

# $(1) level, $(2) log and report name, $(3) command
define run_step
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@start=$$$$(date +%s); \
	$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/reports/runtimes.txt
endef

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_DESIGN ?= designs/$(1).json
$(1)_RTL := $(or $(RTL_$(1)),$(call design_field,$(1),files))
$(1)_MODES := $(call design_field,$(1),flow.sdc)
$(1)_SDC := $(or $(SDC_$(1)),$(firstword $(call design_field,$(1),flow.sdc)))
$(1)_MACROS := $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_TYP) $$($(1)_MACRO_LIBS_FAST)
$(1)_ENV = FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_SDC="$$($(1)_SDC)" FLOW_MODES="$$($(1)_MODES)" \
  FLOW_MACRO_LEFS="$$($(1)_MACRO_LEFS)" FLOW_MACRO_LIBS_SLOW="$$($(1)_MACRO_LIBS_SLOW)" \
  FLOW_MACRO_LIBS_TYP="$$($(1)_MACRO_LIBS_TYP)" FLOW_MACRO_LIBS_FAST="$$($(1)_MACRO_LIBS_FAST)" \
  FLOW_BLACKBOXES="$$($(1)_BLACKBOXES)" $$(if $$($(1)_VARIANT),FLOW_VARIANT=$$($(1)_VARIANT)) \
  $$(if $$($(1)_BLOCKAGES),FLOW_ROUTING_BLOCKAGES=$$($(1)_BLOCKAGES)) \
  $$(if $$($(1)_PLACE_BLOCKAGES),FLOW_PLACEMENT_BLOCKAGES=$$($(1)_PLACE_BLOCKAGES)) \
  $$(if $$($(1)_STEP_CUTS),FLOW_STEP_CUTS=$$($(1)_STEP_CUTS) FLOW_STEP_NETS=$$($(1)_STEP_NETS))
$(1)_LAYOUT := $(flow_lib) $(filter-out flow/$(1)/eco.tcl flow/$(1)/spare_eco.tcl flow/$(1)/release_%.tcl,$(wildcard flow/$(1)/*.tcl flow/$(1)/*.sdc)) \
  $(TOOL_FILES) $$($(1)_MODES) $$(if $$($(1)_VARIANT),flow/$(1)/$$($(1)_VARIANT).tcl) $$($(1)_VARIANT_SOURCES) $$($(1)_BLOCKAGES) $$($(1)_PLACE_BLOCKAGES)
$(1)_VIEWS_FROM ?= 3_place
$(1)_PICTURE_FROM ?= 3_place
$(1)_FINAL ?= 6_final

$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-grt: $$($(1)_DIR)/5_1_grt.odb
$(1)-route: $$($(1)_DIR)/5_2_route.odb
$(1)-final: $$($(1)_DIR)/6_final.odb
$(1)-gds: $$($(1)_DIR)/$$($(1)_FINAL).gds
$(1)-eco: $$($(1)_DIR)/6_eco.odb
$(1)-picture: $$($(1)_DIR)/reports/$$($(1)_PICTURE_FROM).png
$(1)-views: $$($(1)_DIR)/views/$(1).lef

clean-$(1):
	rm -rf $$($(1)_DIR)

# A frozen level keeps the layout that it was given and only streams and views it again.
ifeq ($(filter $(1),$(FROZEN_LEVELS)),)

# SYNTHESIS
# A level laid out again from an earlier build copies that build's netlist.
ifneq ($$($(1)_SYNTH_FROM),)
$$($(1)_DIR)/1_synth.v: $$($(1)_SYNTH_FROM)/1_synth.v
	@mkdir -p $$($(1)_DIR)
	rm -rf $$($(1)_DIR)/1_synth_stages
	cp -r $$($(1)_SYNTH_FROM)/1_synth.sdc $$($(1)_SYNTH_FROM)/1_synth_stages $$($(1)_DIR)/
	cp $$< $$@
else
$$($(1)_DIR)/stamps/synth: $$($(1)_MACROS) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACROS) $(TOOL_FILES) \
	  --set platform=$(PLATFORM_DIR) --set blackboxes="$$($(1)_BLACKBOXES)"

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	$(call run_step,$(1),1_synth,$$($(1)_ENV) FLOW_RTL="$$($(1)_RTL)" FLOW_SYNTH_OUT=$$@ $(SYNTH_RUN))
	cp $$($(1)_SDC) $$($(1)_DIR)/1_synth.sdc
endif

# FLOORPLAN
$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.v $$($(1)_BLOCKAGES) $$($(1)_PLACE_BLOCKAGES) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$< flow/stages/floorplan.tcl $$($(1)_LAYOUT) $$($(1)_MACROS) \
	  --set platform=$(PLATFORM_DIR)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$(call run_step,$(1),2_floorplan,$$($(1)_ENV) $(PNR_RUN) flow/stages/floorplan.tcl)

# PLACEMENT
$$($(1)_DIR)/stamps/place: $$($(1)_DIR)/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$< flow/stages/place.tcl $$($(1)_LAYOUT)

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/stamps/place
	$(call run_step,$(1),3_place,$$($(1)_ENV) $(PNR_RUN) flow/stages/place.tcl)

# CLOCK TREE
$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$< flow/stages/cts.tcl $$($(1)_LAYOUT)

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/stamps/cts
	$(call run_step,$(1),4_cts,$$($(1)_ENV) $(PNR_RUN) flow/stages/cts.tcl)

# GLOBAL ROUTE
$$($(1)_DIR)/stamps/grt: $$($(1)_DIR)/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$< flow/stages/grt.tcl $$($(1)_LAYOUT)

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/stamps/grt
	$(call run_step,$(1),5_1_grt,$$($(1)_ENV) $(PNR_RUN) flow/stages/grt.tcl)

# DETAILED ROUTE
$$($(1)_DIR)/stamps/route: $$($(1)_DIR)/5_1_grt.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$< flow/stages/route.tcl $$($(1)_LAYOUT)

$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/stamps/route
	$(call run_step,$(1),5_2_route,$$($(1)_ENV) $(PNR_RUN) flow/stages/route.tcl)

# FINAL
$$($(1)_DIR)/stamps/final: $$($(1)_DIR)/5_2_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$< flow/stages/final.tcl $$($(1)_LAYOUT)

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/stamps/final
	$(call run_step,$(1),6_final,$$($(1)_ENV) $(PNR_RUN) flow/stages/final.tcl)

$$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.spef: $$($(1)_DIR)/6_final.odb ;
endif

# GDS
# Fill goes into the streamed GDS alone, never into the database. The top merges the partition's
# filled GDS and fills only around it.
$$($(1)_DIR)/$$($(1)_FINAL)_nofill.gds: $$($(1)_DIR)/$$($(1)_FINAL).def $$($(1)_MACRO_GDS) flow/stages/gds.py
	$(call run_step,$(1),$$($(1)_FINAL)_gds,$(PYTHON) flow/stages/gds.py $$< $$@ \
	  --layer-map $(KIT_LAYER_MAP) $(addprefix --lef ,$(KIT_LEFS) $$($(1)_MACRO_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS) $$($(1)_MACRO_GDS)))

$$($(1)_DIR)/stamps/$$($(1)_FINAL)_fill: $$($(1)_DIR)/$$($(1)_FINAL)_nofill.gds FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$< flow/stages/fill.py --set 'args=$$($(1)_FILL_ARGS)'

$$($(1)_DIR)/$$($(1)_FINAL).gds: $$($(1)_DIR)/stamps/$$($(1)_FINAL)_fill
	$(call run_step,$(1),$$($(1)_FINAL)_fill,$(PYTHON) flow/stages/fill.py $$($(1)_DIR)/$$($(1)_FINAL)_nofill.gds $$@ \
	  --threads $(THREADS) $(addprefix --macro-lef ,$$($(1)_MACRO_LEFS)) $$($(1)_FILL_ARGS))

# ECO
ifeq ($(filter $(1),$(FROZEN_LEVELS)),)
# A round of repairs on the routed database, for a layout that the sign-off run found short.
$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/6_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$< flow/$(1)/eco.tcl flow/stages/final.tcl $$($(1)_LAYOUT)

$$($(1)_DIR)/6_eco.odb: $$($(1)_DIR)/stamps/eco
	$(call run_step,$(1),6_eco_route,$$($(1)_ENV) $(PNR_RUN) flow/$(1)/eco.tcl)
	$(call run_step,$(1),6_eco,$$($(1)_ENV) FLOW_FINAL_FROM=6_eco_route FLOW_FINAL_TO=6_eco $(PNR_RUN) flow/stages/final.tcl)

$$($(1)_DIR)/6_eco.def $$($(1)_DIR)/6_eco.v $$($(1)_DIR)/6_eco.spef: $$($(1)_DIR)/6_eco.odb ;
endif

# PICTURE
$$($(1)_DIR)/reports/$$($(1)_PICTURE_FROM).png: $$($(1)_DIR)/$$($(1)_PICTURE_FROM).odb flow/stages/picture.tcl
	$(call run_step,$(1),$$($(1)_PICTURE_FROM)_picture,QT_QPA_PLATFORM=offscreen $$($(1)_ENV) FLOW_PICTURE_FROM=$$($(1)_PICTURE_FROM) $(OPENROAD) -no_init -exit flow/stages/picture.tcl)

# VIEWS
# Each corner is written in a session of its own, from constraints without the driving cell,
# which would count into every arc of the timing model. The top's views rest on the partition's,
# which it reads as a macro. The abstract then takes the die's outline, which matters for the L.
$$($(1)_DIR)/stamps/views: $$($(1)_DIR)/$$($(1)_VIEWS_FROM).odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$< flow/stages/views.tcl flow/views/parasitics.tcl flow/views/abstract_outline.py $$($(1)_LAYOUT) $$($(1)_MACROS) \
	  $$(if $$($(1)_OBS_FROM),scripts/frozen_abstract.py $$($(1)_OBS_FROM))

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/stamps/views
	@mkdir -p $$($(1)_DIR)/views
	grep -v '^ *set_driving_cell' $$($(1)_SDC) > $$($(1)_DIR)/views/views.sdc
	$(call run_step,$(1),4_views_fast,$$($(1)_ENV) FLOW_VIEWS_FROM=$$($(1)_VIEWS_FROM) FLOW_CORNER=fast $(PNR_RUN) flow/stages/views.tcl)
	$(call run_step,$(1),4_views_typ,$$($(1)_ENV) FLOW_VIEWS_FROM=$$($(1)_VIEWS_FROM) FLOW_CORNER=typ $(PNR_RUN) flow/stages/views.tcl)
	$(call run_step,$(1),4_views_slow,$$($(1)_ENV) FLOW_VIEWS_FROM=$$($(1)_VIEWS_FROM) FLOW_CORNER=slow $(PNR_RUN) flow/stages/views.tcl)
	$(PYTHON) flow/views/abstract_outline.py $$($(1)_DIR)/views/$(1).abstract.lef $$($(1)_DIR)/views/$(1).outline $$@
	$$(if $$($(1)_OBS_FROM),$(PYTHON) scripts/frozen_abstract.py obstructions $$($(1)_OBS_FROM) $$@ -o $$@)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The partition's timing models are written together with its abstract.
$(sultana_hts_MACRO_LIBS_SLOW) $(sultana_hts_MACRO_LIBS_TYP) $(sultana_hts_MACRO_LIBS_FAST): $(sultana_hts_MACRO_LEFS) ;

# WHOLE FLOW
# Both levels to GDS, the partition's views first.
flow: hts_ink-gds hts_ink-views hts_ink-picture sultana_hts-gds sultana_hts-picture

clean: $(foreach level,$(LEVELS),clean-$(level))

include tools/checks.mk
include flow/flat/flat.mk
include mk/ci.mk
include mk/slew.mk
include mk/insertion.mk
include mk/input_slew.mk
include mk/pictures.mk
include mk/congestion.mk
include mk/fill_cost.mk
include mk/eco.mk
include mk/release.mk
include mk/assembled_drc.mk
