# ROUTING MAPS
# Track usage per gcell and layer on each level's sign-off layout, with the heat maps that the run
# records show. The layouts are read only, never rebuilt. The gcell is the global router's.
ROUTING_MAP_DIR ?= $(BUILD)/congestion
ROUTING_MAP_GCELL := 7.2
hts_ink_MAP_KIND := partition
hts_ink_MAP_WIDTH := 1600
sultana_hts_MAP_KIND := top
sultana_hts_MAP_WIDTH := 2400

.PHONY: routing-maps $(addprefix routing-map-,$(LEVELS))

routing-maps: $(addprefix routing-map-,$(LEVELS))

# ROUTING_MAP_AREAS_<level> lists areas to report and mark on the map, each as x1,y1,x2,y2 in um.
routing_map_comma := ,

define routing_map_level
routing-map-$(1):
	@mkdir -p $(ROUTING_MAP_DIR)
	$(PYTHON) scripts/routing_map.py $$($(1)_MAP_KIND) $(BUILD)/$(1)/$$($(1)_FINAL).def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $$(addprefix --lef ,$$($(1)_MACRO_LEFS)) \
	  --gcell $(ROUTING_MAP_GCELL) --report $(ROUTING_MAP_DIR)/$(1).txt \
	  --picture doc/pictures/$(1)_routing.png --picture-width $$($(1)_MAP_WIDTH) \
	  $$(foreach area,$$(ROUTING_MAP_AREAS_$(1)),--area $$(subst $$(routing_map_comma), ,$$(area)))
endef

$(foreach level,$(LEVELS),$(eval $(call routing_map_level,$(level))))
