SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-layout ci-eco ci-release13 ci-release14 signoff signoff-hts_ink signoff-sultana_hts own-checks handoff

# CI
# Release 1.3's partition left CI for the 140 MHz grade's, to keep its time; make release-1.3 and
# ci-release13 still build it.
ci: ci-model ci-function ci-layout ci-eco ci-release14

ci-model:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'
	$(PYTHON) -m unittest discover -s tests/handoff -p 'test_check.py'
	$(MAKE) flat-timing-test
	tests/lanes/run.sh

ci-function:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/hts_ink.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/hts_ink.function
	$(SIGNOFF) run signoff/sultana_hts.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/sultana_hts.function

# Both levels through detailed routing, then the flow's own faults, the early sign-off
# on each placed layout, equivalence and the floorplan rules.
ci-layout: flow
	$(PYTHON) scripts/check_flow.py hts_ink $(BUILD)/hts_ink/reports/$(hts_ink_FINAL).summary
	$(PYTHON) scripts/check_flow.py sultana_hts $(BUILD)/sultana_hts/reports/$(sultana_hts_FINAL).summary
	$(SIGNOFF) run signoff/hts_ink.toml --early $(BUILD)/hts_ink/3_place.def -j $(THREADS) --out $(CI_DIR)/hts_ink.early
	$(SIGNOFF) run signoff/sultana_hts.toml --early $(BUILD)/sultana_hts/3_place.def -j $(THREADS) --out $(CI_DIR)/sultana_hts.early
	$(MAKE) equiv
	$(MAKE) check-floorplan-hts_ink check-floorplan-sultana_hts
	$(MAKE) check-capture-hts_ink
	$(MAKE) assembled-drc
	$(MAKE) unconstrained-test
	$(MAKE) check-views-test

# Release 1.2's ECO on the routed top, its function checks on the patched sources, the frozen
# layout and the change's own mutants and model tests.
ci-eco: ci-layout
	$(MAKE) eco-synth $(BUILD)/sultana_hts/7_spare.odb
	$(SIGNOFF) run signoff/sultana_hts_eco.toml --only lock,design,bench,frozen -j $(THREADS) --out $(CI_DIR)/sultana_hts_eco.function
	$(MAKE) eco-mutants eco-model

# Release 1.3's partition from release 1.1's netlist, with the flow's own faults, its frozen
# interface and equivalence with the RTL. CI runs at the thread count of the release builds, so
# that this is the released layout.
ci-release13: ci-layout
	$(MAKE) RELEASE=1.3 hts_ink-fix
	$(PYTHON) scripts/check_flow.py hts_ink $(MAIN_BUILD)/r13/hts_ink/reports/6_fix.summary
	$(SIGNOFF) run signoff/hts_ink_r13.toml --only lock,design,frozen -j $(THREADS) --out $(CI_DIR)/hts_ink_r13.function
	$(MAKE) RELEASE=1.3 equiv-hts_ink

# The 140 MHz grade's partition from release 1.1's netlist through detailed routing and its last
# round, with the flow's own faults, its function checks on the grade's design (release 1.2's
# patched bench at 7.14 ns), its frozen interface and equivalence with the RTL.
ci-release14: ci-eco
	$(MAKE) RELEASE=1.4 hts_ink-fix
	$(PYTHON) scripts/check_flow.py hts_ink $(MAIN_BUILD)/r14/hts_ink/reports/6_fix.summary
	$(SIGNOFF) run signoff/hts_ink_140.toml --only $(FUNCTION_CHECKS),frozen -j $(THREADS) --out $(CI_DIR)/hts_ink_140.function
	$(MAKE) RELEASE=1.4 equiv-hts_ink

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command at each level, and the
# project's own checks of what the command does not measure. SIGNOFF_FLAGS=--release makes it
# the release run.
SIGNOFF_FLAGS ?=
signoff: signoff-hts_ink signoff-sultana_hts own-checks

signoff-hts_ink: flow
	$(SIGNOFF) run $(hts_ink_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-sultana_hts: signoff-hts_ink $(sultana_hts_SIGNOFF_NEEDS)
	$(SIGNOFF) run $(sultana_hts_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

own-checks: flow
	$(MAKE) scan-flush xcheck flat-timing
	$(MAKE) check-floorplan-hts_ink check-floorplan-sultana_hts
	$(MAKE) check-capture-hts_ink
	$(MAKE) clock-slew partition-input-slew clock-insertion
	$(MAKE) check-views flat-correlation density-windows assembled-drc fill-cost $(OWN_CHECKS_RELEASE)

# DENSITY WINDOWS INSIDE THE OUTLINE
# The kit's deck counts the notch, which belongs to the formatter, as empty in every 800 um window
# that reaches into it. This reads the same windows over their part inside the L, and judges every
# window that has any part there.
DENSITY_WINDOWS_DIR ?= $(BUILD)/density_windows
.PHONY: density-windows
density-windows:
	@mkdir -p $(DENSITY_WINDOWS_DIR)
	$(PYTHON) scripts/check_density_windows.py $(BUILD)/sultana_hts/$(sultana_hts_FINAL).gds \
	  --report $(DENSITY_WINDOWS_DIR)/sultana_hts.txt

# The notch density that the chip's fill must reach in each window that the unit shares with the
# notch, for the integration notes. The notch is read from the top's die area.
.PHONY: notch-share
notch-share: density-windows
	$(PYTHON) scripts/notch_share.py $(DENSITY_WINDOWS_DIR)/sultana_hts.txt --def $(BUILD)/sultana_hts/$(sultana_hts_FINAL).def \
	  > $(DENSITY_WINDOWS_DIR)/notch_share.txt
	cat $(DENSITY_WINDOWS_DIR)/notch_share.txt

# FLOORPLAN RULES
check-floorplan-%:
	$(PYTHON) scripts/check_floorplan.py $* $(BUILD)/$*/2_floorplan.def $(BUILD)/$*/3_place.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$($*_MACRO_LEFS))

# READ CAPTURE
.PHONY: check-capture-hts_ink
check-capture-hts_ink:
	$(PYTHON) scripts/check_capture.py $(BUILD)/hts_ink/3_place.def $(BUILD)/hts_ink/$(hts_ink_FINAL).def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(hts_ink_MACRO_LEFS))

# HAND-OFF
include mk/handoff.mk

# TOP DRC WITH THE EXTRA RULES
# A run of the top's drc check alone, with the kit's extra rules that its regular runs leave out
# above 10,000 cells, and a longer time-out. Memory is sampled every 30 s beside it.
DRC_EXTRA := $(BUILD)/drc_extra
DRC_PATIENCE ?= 8

.PHONY: drc-extra-sultana_hts
drc-extra-sultana_hts: sultana_hts-gds
	@mkdir -p $(DRC_EXTRA)
	{ echo 'name = "$(notdir $(basename $(sultana_hts_SIGNOFF)))"'; echo 'patience = $(DRC_PATIENCE)'; \
	  sed -e '1,/^\[/{/^name = /d}' -e '/^\[decks\]/,$$d' $(sultana_hts_SIGNOFF); } > $(DRC_EXTRA)/sultana_hts.toml
	{ while sleep 30; do echo "$$(date +%T) $$(free -m | awk '/^Mem:/ {print $$3}') MB"; done; } > $(DRC_EXTRA)/memory.log & \
	  sampler=$$!; start=$$(date +%s); \
	  $(SIGNOFF) run $(DRC_EXTRA)/sultana_hts.toml --only drc -j $(THREADS) --out $(DRC_EXTRA)/out; status=$$?; \
	  kill $$sampler; echo "drc with extra rules: exit $$status after $$(( $$(date +%s) - start )) s, peak $$(sort -k2 -n $(DRC_EXTRA)/memory.log | tail -1)"; \
	  exit $$status

# UNCONSTRAINED ENDPOINTS
# The fault report's count on the top's final layout must be zero under its own constraints, and
# must find the partitions' reset pins once their release bound is taken out, and the drop-code
# outputs once their output delay is.
FLOW_TEST := $(BUILD)/flow_test

.PHONY: unconstrained-test
unconstrained-test:
	@mkdir -p $(FLOW_TEST)
	grep -v 'rst_n ring_rst_n' constraints/sultana_hts.func.sdc > $(FLOW_TEST)/no_reset_bound.sdc
	grep -v 'out_drop\|out_data' constraints/sultana_hts.func.sdc > $(FLOW_TEST)/no_output_delay.sdc
	! cmp -s constraints/sultana_hts.func.sdc $(FLOW_TEST)/no_reset_bound.sdc
	! cmp -s constraints/sultana_hts.func.sdc $(FLOW_TEST)/no_output_delay.sdc
	for case in func:constraints/sultana_hts.func.sdc:0 reset:$(FLOW_TEST)/no_reset_bound.sdc:8 \
	    output:$(FLOW_TEST)/no_output_delay.sdc:+; do \
	  name=$${case%%:*}; rest=$${case#*:}; sdc=$${rest%%:*}; expected=$${rest#*:}; \
	  $(sultana_hts_ENV) UNCONSTRAINED_STAGE=$(sultana_hts_FINAL) UNCONSTRAINED_SDC=$$sdc \
	    UNCONSTRAINED_REPORT=$(FLOW_TEST)/$$name.rpt $(PNR_RUN) tests/flow/unconstrained.tcl \
	    > $(FLOW_TEST)/$$name.log 2>&1 || { tail -n 20 $(FLOW_TEST)/$$name.log; exit 1; }; \
	  count=$$(sed -n 's/^unconstrained endpoints \([0-9]*\)$$/\1/p' $(FLOW_TEST)/$$name.log); \
	  echo "$$name: $$count unconstrained endpoints, expected $$expected"; \
	  if [ -z "$$count" ]; then exit 1; fi; \
	  if [ "$$expected" = "+" ]; then [ $$count -gt 0 ] || exit 1; else [ $$count -eq $$expected ] || exit 1; fi; \
	done
