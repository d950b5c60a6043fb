# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
export SYNTH_SDC_DIR ?= /opt/signoff

# PLACE AND ROUTE
PNR ?= laypnr
PNR_RUN = $(PNR) -exit
export FLOW_HOOKS := $(wildcard tools/pnr_hooks.tcl)

# SIMULATION
SIM ?= poppy
SIM_RUN := tools/hooks/simulate.sh

# EQUIVALENCE
EQUIV ?= eqcheck

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(FLOW_HOOKS)
