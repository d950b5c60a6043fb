set level $::env(FLOW_LEVEL)
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# LIBRARIES
# The cells' slow corner goes first, since the first library sets the units, and the macros last.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(FLOW_MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
# Scan cells come in at layout, where every flip-flop is swapped for its twin. Clock gates come from the RTL alone.
set_dont_use {sg13g2_sdfrbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -per_port

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the netlist checks register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackboxes {}
foreach module $::env(FLOW_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $level {*}$blackboxes {*}$::env(FLOW_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(FLOW_SDC)

synthesize -stages $::env(FLOW_BUILD)/1_synth_stages
report_results > $reports/1_synth.results.rpt
report_cell_usage > $reports/1_synth.cells.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/1_synth.setup.rpt
write_netlist $::env(FLOW_SYNTH_OUT)
