source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# A routed layout comes in: the detailed route, or an ECO round on the final layout.
set from [expr {[info exists env(FLOW_FINAL_FROM)] ? $env(FLOW_FINAL_FROM) : "5_2_route"}]
set name [expr {[info exists env(FLOW_FINAL_TO)] ? $env(FLOW_FINAL_TO) : "6_final"}]
load_stage $from $clock_corners
flow_hook final

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's patches are lost once parasitics are extracted, so the database is written first.
save_stage $name
set physical_cells [concat $fill_cells [dict keys $decap_cells]]
write_verilog -remove_cells $physical_cells $build_dir/$name.v

# CHECKS
# Routing blockages that hold a level inside an earlier abstract's obstructions stay in the
# database for later rounds. They are no metal, and the wide supply straps beside them would count
# as spacing faults, so they come out of this session before the router's check.
if {[info exists ::env(FLOW_ROUTING_BLOCKAGES)]} {
  puts "$name: [unblock_routing $::env(FLOW_ROUTING_BLOCKAGES)] routing blockages taken out before the checks"
}
drt::check_drc -output_file $reports_dir/$name.drc.rpt
set router_violations [count_markers $reports_dir/$name.drc.rpt]
set antenna_violations [check_antennas -report_file $reports_dir/$name.antenna.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/$name.$net.grid.rpt
}

# EXTRACTED TIMING
extract_stage $name
report_stage $name [dict create router_violations $router_violations antenna_violations $antenna_violations]
report_clock_network $name $clock_ports $clock_max_fanout $clock_max_slew
if {$clock_spread_report} {
  report_clock_spread $name clk $clock_spread_groups
  if {$level eq "hts_ink"} {
    source $flow_root/flow/hts_ink/banks.tcl
    report_bank_clock $name
  }
}
