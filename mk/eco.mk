# RELEASE 1.2: METAL-ONLY ECO ON THE TOP'S SPARE CELLS
# Release 1.1 stays as the flow builds it. The change request's RTL, model and testbench are
# patches in eco/, applied here to copies, and the layout change is a script on release 1.1's
# routed top database.
ECO_NAME := egress_held
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

.PHONY: eco-sources

# PATCHED SOURCES
# The copies are rewritten only where their content changes, so that stages that read them by
# content do not rerun.
eco-sources:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC).new < $$patch || exit 1; done
	rsync -r --checksum --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# SYNTHESIS OF THE PATCHED RTL
# The netlist is the reference for equivalence and the source of the functional patch. It is
# never placed.
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sultana_hts_RTL))
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_ENV = $(subst FLOW_BUILD=$(sultana_hts_DIR),FLOW_BUILD=$(ECO_SYNTH),$(sultana_hts_ENV))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/1_synth.v

$(ECO_SYNTH)/stamps/synth: eco-sources $(sultana_hts_MACROS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_RTL) $(sultana_hts_SDC) $(sultana_hts_MACROS) $(TOOL_FILES) \
	  --set platform=$(PLATFORM_DIR) --set blackboxes="$(sultana_hts_BLACKBOXES)"

$(ECO_SYNTH)/1_synth.v: $(ECO_SYNTH)/stamps/synth
	@mkdir -p $(ECO_SYNTH)/logs
	$(ECO_SYNTH_ENV) FLOW_RTL="$(ECO_RTL)" FLOW_SYNTH_OUT=$@ $(SYNTH_RUN) > $(ECO_SYNTH)/logs/1_synth.log 2>&1 || \
	  { tail -n 40 $(ECO_SYNTH)/logs/1_synth.log; exit 1; }
	cp $(sultana_hts_SDC) $(ECO_SYNTH)/1_synth.sdc

# LAYOUT ECO
# The functions that the change joins are found on the start netlist, and the script on the
# routed database maps the change onto spare cells and routes the changed nets. The final stage
# then checks and extracts it as 7_spare.
ECO_TOP := $(sultana_hts_DIR)
ECO_NETS := flow/sultana_hts/egress_held_nets.json
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_FINAL := 7_spare

# $(1) log and report name, $(2) command
define eco_step
	@start=$$(date +%s); \
	$(2) > $(ECO_TOP)/logs/$(1).log 2>&1 || { tail -n 40 $(ECO_TOP)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_TOP)/reports/runtimes.txt
endef

.PHONY: eco eco-layout
eco-layout: $(ECO_TOP)/$(ECO_FINAL).odb
	$(MAKE) --no-print-directory RELEASE=1.2 sultana_hts-gds

# The release run of release 1.2: both levels' sign-off, the ECO's top with its own
# configuration, and every own check on it.
eco:
	$(MAKE) --no-print-directory RELEASE=1.2 signoff

# Releases 1.3 and 1.4 copy this top and never lay it out again.
ifeq ($(filter 1.3 1.4,$(RELEASE)),)
$(ECO_TOP)/stamps/spare: $(ECO_TOP)/6_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(ECO_TOP)/6_eco.v flow/sultana_hts/spare_eco.tcl $(ECO_NETS) \
	  scripts/net_functions.py flow/stages/final.tcl $(sultana_hts_LAYOUT)

$(ECO_TOP)/$(ECO_FINAL).odb: $(ECO_TOP)/stamps/spare
	$(PYTHON) scripts/net_functions.py $(ECO_TOP)/6_eco.v $(ECO_NETS) --liberty $(CELL_LIB_TYP) \
	  --output $(ECO_TOP)/$(ECO_FINAL).nets.tcl > $(ECO_TOP)/reports/$(ECO_FINAL).nets.txt
	$(call eco_step,$(ECO_FINAL)_route,$(sultana_hts_ENV) ECO_NET_FUNCTIONS=$(ECO_TOP)/$(ECO_FINAL).nets.tcl \
	  $(PNR_RUN) flow/sultana_hts/spare_eco.tcl)
	$(call eco_step,$(ECO_FINAL),$(sultana_hts_ENV) FLOW_FINAL_FROM=$(ECO_FINAL)_route FLOW_FINAL_TO=$(ECO_FINAL) \
	  $(PNR_RUN) flow/stages/final.tcl)

$(ECO_TOP)/$(ECO_FINAL).def $(ECO_TOP)/$(ECO_FINAL).v $(ECO_TOP)/$(ECO_FINAL).spef: $(ECO_TOP)/$(ECO_FINAL).odb ;
endif

# OWN CHECKS OF THE CHANGE
# Hand-written mutants of the lines that the change adds to the top's registers, each run against
# the bench's egress_held run. The model's own tests find the model beside their folder, so they
# run from a copy placed next to the patched model.
ECO_MODEL_TEST := $(ECO)/model_test

.PHONY: eco-mutants eco-model

eco-mutants: eco-sources
	SIMULATE=$(SIM_RUN) $(PYTHON) tests/eco/mutants.py

eco-model: eco-sources
	rm -rf $(ECO_MODEL_TEST)
	mkdir -p $(ECO_MODEL_TEST)/tests
	cp -r $(ECO_SRC)/model $(ECO_MODEL_TEST)/
	cp tests/test_model.py $(ECO_MODEL_TEST)/tests/
	$(PYTHON) -m unittest discover -s $(ECO_MODEL_TEST)/tests -p test_model.py
	ECO_MODEL=$(ECO_SRC)/model $(PYTHON) -m unittest tests/eco/test_model_eco.py

# PICTURE OF THE CHANGE
# The used spares and the nets on their pins, over the area that they span, drawn from the ECO's
# DEF in a GUI session on Qt's offscreen platform. A picture that it fails to write is only a
# warning there, hence the last test.
ECO_PICTURE := doc/pictures/eco_egress_held.png

.PHONY: eco-picture
eco-picture:
	@test -f $(ECO_TOP)/$(ECO_FINAL).def || { echo "eco picture: no layout $(ECO_TOP)/$(ECO_FINAL).def"; exit 1; }
	@mkdir -p $(ECO)
	@rm -f $(ECO_PICTURE)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=sultana_hts FLOW_PICTURE_DEF=$(ECO_TOP)/$(ECO_FINAL).def \
	  FLOW_MACRO_LEFS="$(sultana_hts_MACRO_LEFS)" FLOW_PICTURE_OUT=$(ECO_PICTURE) FLOW_PICTURE_WIDTH=900 \
	  $(OPENROAD) -gui -no_init -exit flow/stages/eco_picture.tcl > $(ECO)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO)/picture.log; exit 1; }
	@test -s $(ECO_PICTURE) || { echo "eco picture: $(ECO_PICTURE) was not written"; exit 1; }
	@tail -n 1 $(ECO)/picture.log
