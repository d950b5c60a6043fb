# FILL RULES ON THE ASSEMBLED TOP
# The top's sign-off takes each partition as a black box: it copies the partition's drawn shapes
# near the top's, but none of its fill, so the kit's fill rules are never applied where the
# partition's fill meets the top's wires and fill. This check runs the kit's own decks on the
# merged GDS of the top, each partition's GDS with its fill inside:
#   - the main deck's fill tables (fill against drawn shapes) on the whole top;
#   - the extra rules deck, which holds the rules between fill shapes, on strips of
#     ASSEMBLED_DRC_REACH um on each side of every partition edge, cut out flat with the layers
#     that its fill rules read.
# scripts/check_assembled_drc.py judges both reports.
ASSEMBLED_DRC_DIR ?= $(BUILD)/assembled_drc
ASSEMBLED_DRC_GDS ?= $(BUILD)/sultana_hts/$(sultana_hts_FINAL).gds
ASSEMBLED_DRC_TABLES := metalnfiller topmetal1filler topmetal2filler activfiller gatpolyfiller
ASSEMBLED_DRC_REACH := 15
# The strips hold the layers that the extra rules deck's fill rules read: the fill of Activ,
# GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, TRANS and PWell:block.
ASSEMBLED_DRC_LAYERS := 1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22 134/22 26/0 46/21
# The strip's cut makes shapes narrower and smaller than the rules allow within a micron of it.
ASSEMBLED_DRC_BORDER := 1.0
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: assembled-drc assembled-drc-test
assembled-drc: $(ASSEMBLED_DRC_DIR)/report.txt

$(ASSEMBLED_DRC_DIR)/report.txt: $(ASSEMBLED_DRC_GDS) scripts/clip_outlines.py scripts/check_assembled_drc.py FORCE
	rm -rf $(ASSEMBLED_DRC_DIR)
	mkdir -p $(ASSEMBLED_DRC_DIR)/main
	-$(PYTHON) $(KIT_DRC)/run_drc.py --path=$(abspath $(ASSEMBLED_DRC_GDS)) --topcell=sultana_hts \
	  --run_dir=$(abspath $(ASSEMBLED_DRC_DIR)/main) --mp=$(THREADS) --disable_extra_rules --no_density \
	  $(addprefix --table=,$(ASSEMBLED_DRC_TABLES)) > $(ASSEMBLED_DRC_DIR)/main.log 2>&1
	$(PYTHON) scripts/clip_outlines.py $(ASSEMBLED_DRC_GDS) $(ASSEMBLED_DRC_DIR)/strips.gds --cell hts_ink \
	  --reach $(ASSEMBLED_DRC_REACH) --strips $(ASSEMBLED_DRC_DIR)/strips.txt --layers $(ASSEMBLED_DRC_LAYERS)
	-klayout -b -r $(KIT_DRC)/rule_decks/sg13g2_maximal.drc -rd input=$(abspath $(ASSEMBLED_DRC_DIR)/strips.gds) \
	  -rd report=$(abspath $(ASSEMBLED_DRC_DIR)/strips_extra.lyrdb) -rd topcell=outline_strips \
	  -rd threads=$(THREADS) -rd run_mode=deep -rd log=$(abspath $(ASSEMBLED_DRC_DIR)/strips_extra.log) \
	  -rd no_recommended=false > $(ASSEMBLED_DRC_DIR)/strips_extra.out 2>&1
	$(PYTHON) scripts/check_assembled_drc.py \
	  --whole $(ASSEMBLED_DRC_DIR)/main/$(basename $(notdir $(ASSEMBLED_DRC_GDS)))_sultana_hts_full.lyrdb \
	  --whole-logs $(ASSEMBLED_DRC_DIR)/main --tables $(ASSEMBLED_DRC_TABLES) \
	  --strips $(ASSEMBLED_DRC_DIR)/strips_extra.lyrdb --strips-log $(ASSEMBLED_DRC_DIR)/strips_extra.log \
	  --strip-list $(ASSEMBLED_DRC_DIR)/strips.txt --border $(ASSEMBLED_DRC_BORDER) --report $@.part
	mv $@.part $@

# The verdict must fail on a marker of a fill rule, an unfinished table or deck, and a missing
# report, and must leave markers at the strips' cut edge and of other rules unjudged.
assembled-drc-test:
	$(PYTHON) -m unittest tests/test_assembled_drc.py -v

# BOTH DECKS ON A CUT-OUT
# A box of the merged top GDS, every layer, cut out flat and run through the kit's main deck (every
# table but density, which a cut-out can't meet) and its extra rules deck. scripts/marker_table.py
# lists the markers by rule, inside the box and at its cut edge. A listing for reading a place,
# not a verdict. The default box holds u_ink_y's east edge from y 440 to 745 um.
ASSEMBLED_CLIP_BOX ?= 3520 440 3575 745
ASSEMBLED_CLIP_GDS ?= $(ASSEMBLED_DRC_GDS)
ASSEMBLED_CLIP_DIR ?= $(ASSEMBLED_DRC_DIR)/clip

.PHONY: assembled-drc-clip
assembled-drc-clip:
	rm -rf $(ASSEMBLED_CLIP_DIR)
	mkdir -p $(ASSEMBLED_CLIP_DIR)/main
	$(PYTHON) scripts/clip_outlines.py $(ASSEMBLED_CLIP_GDS) $(ASSEMBLED_CLIP_DIR)/clip.gds --box $(ASSEMBLED_CLIP_BOX) \
	  --name clip --strips $(ASSEMBLED_CLIP_DIR)/clip.txt
	-$(PYTHON) $(KIT_DRC)/run_drc.py --path=$(abspath $(ASSEMBLED_CLIP_DIR)/clip.gds) --topcell=clip \
	  --run_dir=$(abspath $(ASSEMBLED_CLIP_DIR)/main) --mp=$(THREADS) --disable_extra_rules --no_density \
	  > $(ASSEMBLED_CLIP_DIR)/main.log 2>&1
	-klayout -b -r $(KIT_DRC)/rule_decks/sg13g2_maximal.drc -rd input=$(abspath $(ASSEMBLED_CLIP_DIR)/clip.gds) \
	  -rd report=$(abspath $(ASSEMBLED_CLIP_DIR)/extra.lyrdb) -rd topcell=clip -rd threads=1 -rd run_mode=flat \
	  -rd log=$(abspath $(ASSEMBLED_CLIP_DIR)/extra.log) -rd no_recommended=false > $(ASSEMBLED_CLIP_DIR)/extra.out 2>&1
	$(PYTHON) scripts/marker_table.py --report main $(ASSEMBLED_CLIP_DIR)/main/clip_clip_full.lyrdb \
	  --report extra $(ASSEMBLED_CLIP_DIR)/extra.lyrdb --strip-list $(ASSEMBLED_CLIP_DIR)/clip.txt \
	  --border $(ASSEMBLED_DRC_BORDER) --output $(ASSEMBLED_CLIP_DIR)/markers.txt
