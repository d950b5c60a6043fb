# STRICT ANTENNA CHECK OF THE TOP
# The partitions' abstracts carry no antenna areas, so the flow puts a diode beside every partition
# pin and every top gate that a partition output drives, and the sign-off's antenna check reads the
# database, where those nets look protected. The kit's antenna deck, run on the GDS, passes a gate
# whose diode is joined only by a higher metal, because it takes the diode's presence for the whole
# net. This check runs a copy of that deck, written here at run time, that counts a diode at each
# metal level only where the net already reaches it at that level, and judges every gate by the
# limit without a diode. It reads the top's filled GDS, partitions merged in, and fails on any
# marker, on a substitution that did not take, and on a report it cannot read. The deck takes
# relative paths from the GDS's folder, and a report it cannot write still exits 0, so every path
# is absolute and the report's absence fails the verdict.
ANTENNA_DIR ?= $(BUILD)/antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_PENDING ?= signoff/pending

.PHONY: antenna-strict antenna-strict-deck antenna-strict-test

# The deck copy alone, which the test also runs on small layouts of its own.
antenna-strict-deck:
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	$(PYTHON) scripts/check_antenna.py deck $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc

antenna-strict:
	@rm -rf $(ANTENNA_DIR)
	$(MAKE) antenna-strict-deck ANTENNA_DIR=$(ANTENNA_DIR)
	start=$$(date +%s); klayout -b -r $(abspath $(ANTENNA_DIR))/strict.drc \
	  -rd input=$(abspath $(BUILD)/sultana_hts/$(sultana_hts_FINAL).gds) -rd topcell=sultana_hts \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd log=$(abspath $(ANTENNA_DIR))/antenna.log \
	  > $(ANTENNA_DIR)/run.log 2>&1 || { tail -n 20 $(ANTENNA_DIR)/run.log; exit 1; }; \
	  echo "strict antenna deck: $$(( $$(date +%s) - start )) s"
	$(PYTHON) scripts/check_antenna.py report $(ANTENNA_DIR)/antenna.lyrdb --pending $(ANTENNA_PENDING) \
	  --summary $(ANTENNA_DIR)/summary.txt

antenna-strict-test:
	$(PYTHON) -m unittest tests/test_check_antenna.py -v
