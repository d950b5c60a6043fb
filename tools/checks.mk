# NETLIST CHECKS
CHECKS := $(BUILD)/checks
CHECK_SEED ?= 1
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/$(BANK).v
LAYOUT_STAGES = $($(1)_FINAL) 5_2_route 4_cts 3_place
SCAN_CHAINS := 5

.PHONY: equiv xcheck scan-flush $(addprefix equiv-,$(LEVELS)) $(addprefix scan-flush-,$(LEVELS))

# The newest layout the flow saved, else synthesis. Chains are stitched from placement on.
last_stage = $(or $(firstword $(foreach stage,$(call LAYOUT_STAGES,$(1)),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage)))),1_synth)
stitched = $(filter-out 1_synth,$(call last_stage,$(1)))

# LATEST NETLIST
write_netlist = CHECK_DB=$(BUILD)/$(1)/$(call last_stage,$(1)).odb CHECK_NETLIST=$(2) \
  $(PNR_RUN) tools/equiv/write_netlist.tcl > $(dir $(2))netlist.log
copy_netlist = cp $(BUILD)/$(1)/1_synth.v $(2)

# NETLIST_LEVEL names another copy of that netlist to check in its place.
$(CHECKS)/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@echo "$*: netlist of $(call last_stage,$*)$(if $(NETLIST_$*), from $(NETLIST_$*))"
	$(if $(NETLIST_$*),cp $(NETLIST_$*) $@,$(if $(call stitched,$*),$(call write_netlist,$*,$@),$(call copy_netlist,$*,$@)))
	@for file in $($*_RTL); do if [ $$file -nt $(BUILD)/$*/1_synth.v ]; then echo "$*: $$file is newer than synthesis"; fi; done

# EQUIVALENCE
# The partitions are boxes at the top, compared at their pins.
hts_ink_EQUIV_LIBS := $(CELL_LIB_SLOW) $(hts_ink_MACRO_LIBS_SLOW)
sultana_hts_EQUIV_LIBS := $(CELL_LIB_SLOW)
sultana_hts_EQUIV_BOXES := hts_ink
EQUIV_WALL ?= 3600

equiv: $(addprefix equiv-,$(LEVELS))

tie_reference = $(PYTHON) tools/equiv/prepare.py $(CHECKS)/equiv/$(1)/in/ref.v $(CHECKS)/equiv/$(1)/in/ref.v \
  --top $(1) --tie-pin $($(1)_EQUIV_BOXES).scan_in --boxes $(CHECKS)/equiv/$(1)/in/ref.v.boxes

# Once chains are stitched, scan_en is held at 0, the scan outputs are left out of both designs
# and the boxes' scan inputs are tied off in both, because only the layout wires them.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with inputs in in/.
$(addprefix equiv-,$(LEVELS)): equiv-%: $(CHECKS)/%/netlist.v
	rm -rf $(CHECKS)/equiv/$*
	mkdir -p $(CHECKS)/equiv/$*/in $(CHECKS)/equiv/$*/out
	$(SYNTH) ref --top $* $(addprefix --blackbox ,$($*_EQUIV_BOXES)) $(addprefix --lib ,$($*_EQUIV_LIBS)) \
	  $(if $(call stitched,$*),--remove-port scan_out) --threads $(THREADS) \
	  --findings $(CHECKS)/equiv/$*/in/ref.findings -o $(CHECKS)/equiv/$*/in/ref.v $($*_RTL) \
	  > $(CHECKS)/equiv/$*/out/ref.log 2>&1 || { tail -n 20 $(CHECKS)/equiv/$*/out/ref.log; exit 1; }
	$(PYTHON) tools/equiv/prepare.py $< $(CHECKS)/equiv/$*/in/net.v --top $* \
	  $(if $(call stitched,$*),--remove-port scan_out $(if $($*_EQUIV_BOXES),--tie-pin $($*_EQUIV_BOXES).scan_in)) \
	  --boxes $(CHECKS)/equiv/$*/in/ref.v.boxes
	$(if $(and $(call stitched,$*),$($*_EQUIV_BOXES)),$(call tie_reference,$*))
	cp -r $(BUILD)/$*/1_synth_stages $(CHECKS)/equiv/$*/in/stages
	$(PYTHON) tools/equiv/job.py --top $* -o $(CHECKS)/equiv/$*/job.yaml \
	  --reference in/ref.v --netlist in/net.v --boxes in/ref.v.boxes --hints in/stages \
	  $(addprefix --lib ,$($*_EQUIV_LIBS)) --clock clk --clock ring_clk \
	  $(if $(call stitched,$*),--constant scan_en=0) --threads $(THREADS) --wall $(EQUIV_WALL)
	cd $$(realpath $(CHECKS)/equiv/$*) && \
	  $(EQUIV) --config job.yaml > out/eqcheck.txt 2>&1; \
	  status=$$?; grep -h 'Verdict' out/eqcheck.txt || tail -n 20 out/eqcheck.txt; \
	  echo "equiv-$*: $(call last_stage,$*) netlist, exit $$status"; exit $$status

# FOUR-STATE CHECK
# The top's netlist runs with the partition's, from unknown flip-flops and memories.
xcheck: $(CHECKS)/sultana_hts/netlist.v $(CHECKS)/hts_ink/netlist.v
	mkdir -p $(CHECKS)/xcheck
	printf '%s\n' +define+FUNCTIONAL $(KIT_MODELS) $^ tests/xcheck/sultana_hts_xcheck_tb.sv > $(CHECKS)/xcheck/files.f
	$(SIM) sim -f $(CHECKS)/xcheck/files.f --top sultana_hts_xcheck_tb --seed $(CHECK_SEED) -nospecify \
	  --threads $(THREADS) > $(CHECKS)/xcheck/sim.log 2>&1 || { tail -n 30 $(CHECKS)/xcheck/sim.log; exit 1; }
	grep '^PASS xcheck' $(CHECKS)/xcheck/sim.log || { tail -n 30 $(CHECKS)/xcheck/sim.log; exit 1; }

# SCAN SHIFT
# Chain lengths are traced in the netlist, and every chain must pass its own bits at that length.
# SCAN_LENGTHS_LEVEL, where given, lists the lengths that the chains must have.
scan-flush: $(addprefix scan-flush-,$(LEVELS))

$(addprefix scan-flush-,$(LEVELS)): scan-flush-%: $(CHECKS)/%/netlist.v $(CHECKS)/hts_ink/netlist.v
	@test -n "$(call stitched,$*)" -a -n "$(call stitched,hts_ink)" || \
	  { echo "scan-flush-$*: no placed netlist, so no stitched chains to shift"; exit 1; }
	mkdir -p $(CHECKS)/scan/$*
	$(PYTHON) tests/scan/chains.py $^ --top $* --plusargs $(CHECKS)/scan/$*/chains.f \
	  $(if $(SCAN_LENGTHS_$*),--expect $(SCAN_LENGTHS_$*))
	printf '%s\n' +define+FUNCTIONAL +define+SCAN_DUT=$* $(KIT_MODELS) $^ tests/scan/scan_flush_tb.sv \
	  "-f $(CHECKS)/scan/$*/chains.f" > $(CHECKS)/scan/$*/files.f
	$(SIM) sim -f $(CHECKS)/scan/$*/files.f --top scan_flush_tb --seed $(CHECK_SEED) -nospecify \
	  --threads $(THREADS) > $(CHECKS)/scan/$*/sim.log 2>&1 || { tail -n 30 $(CHECKS)/scan/$*/sim.log; exit 1; }
	test $$(grep -c '^PASS scan chain' $(CHECKS)/scan/$*/sim.log) -eq $(SCAN_CHAINS) || \
	  { tail -n 30 $(CHECKS)/scan/$*/sim.log; exit 1; }
	grep '^PASS scan chain' $(CHECKS)/scan/$*/sim.log
