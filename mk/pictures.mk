# FLOORPLAN PICTURES
# Drawn from the sign-off layouts as they stand. No layout is a prerequisite, so that drawing a
# picture never starts a rebuild of a level, and a missing layout fails the recipe instead.
PICTURES_DIR := doc/pictures
PICTURES_LOG := $(BUILD)/pictures
TOP_LAYOUT := $(BUILD)/sultana_hts/$(sultana_hts_FINAL).def
INK_LAYOUT := $(BUILD)/hts_ink/$(hts_ink_FINAL).def

.PHONY: floorplan-pictures
floorplan-pictures: $(PICTURES_DIR)/sultana_hts.png $(PICTURES_DIR)/sultana_hts_small.png $(PICTURES_DIR)/hts_ink.png

# The display controls take effect only in a GUI session, so openroad runs with -gui on Qt's
# offscreen platform. A picture that it fails to write is only a warning there, hence the last test.
# $(1) level, $(2) layout, $(3) macro LEFs, $(4) picture, $(5) width in pixels, $(6) labels
define draw_picture
	@test -f $(2) || { echo "floorplan picture: no layout $(2)"; exit 1; }
	@mkdir -p $(PICTURES_DIR) $(PICTURES_LOG)
	@rm -f $(4)
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_PICTURE_DEF=$(2) FLOW_MACRO_LEFS="$(3)" \
	  FLOW_PICTURE_OUT=$(4) FLOW_PICTURE_WIDTH=$(5) FLOW_PICTURE_LABELS=$(6) \
	  $(OPENROAD) -gui -no_init -exit flow/stages/floorplan_picture.tcl > $(PICTURES_LOG)/$(notdir $(4)).log 2>&1 \
	  || { tail -n 20 $(PICTURES_LOG)/$(notdir $(4)).log; exit 1; }
	@test -s $(4) || { echo "floorplan picture: $(4) was not written"; exit 1; }
endef

.PHONY: $(PICTURES_DIR)/sultana_hts.png $(PICTURES_DIR)/sultana_hts_small.png $(PICTURES_DIR)/hts_ink.png
$(PICTURES_DIR)/sultana_hts.png:
	$(call draw_picture,sultana_hts,$(TOP_LAYOUT),$(sultana_hts_MACRO_LEFS),$@,1900,all)

$(PICTURES_DIR)/sultana_hts_small.png:
	$(call draw_picture,sultana_hts,$(TOP_LAYOUT),$(sultana_hts_MACRO_LEFS),$@,800,partitions)

$(PICTURES_DIR)/hts_ink.png:
	$(call draw_picture,hts_ink,$(INK_LAYOUT),$(hts_ink_MACRO_LEFS),$@,1900,all)
