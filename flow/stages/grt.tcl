source $::env(FLOW_ROOT)/flow/lib/stage.tcl

load_stage 4_cts $clock_corners
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
flow_hook grt

# ROUTING RESOURCES
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# LEVEL STEPS
# A level may add routing settings and cells of its own in flow/LEVEL/grt.tcl.
if {[file exists $flow_root/flow/$level/grt.tcl]} {
  source $flow_root/flow/$level/grt.tcl
}

# PIN EDGE
# A level whose routing must keep to an earlier abstract's obstructions along its pin edge, where
# the level above runs its wires to the pins, gets the rest of that strip as routing blockages.
if {[info exists ::env(FLOW_ROUTING_BLOCKAGES)]} {
  puts "5_1_grt: [block_routing $::env(FLOW_ROUTING_BLOCKAGES)] routing blockages"
}

# GLOBAL ROUTE
# The route may end congested so that its report is written, and the stage then fails on it. A clean
# route writes no report, so the last run's is removed first.
file delete $reports_dir/5_1_grt.congestion.rpt
global_route -congestion_report_file $reports_dir/5_1_grt.congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations

# TIMING REPAIR ON THE GLOBAL ROUTES
# The design is routed again in whole after the repair, since routing only the nets that it touched
# left a few of them over the banks.
estimate_parasitics -global_routing
if {$port_buffer_cells ne {}} {
  set port_buffers [port_buffers]
  size_port_buffers $port_buffers $port_buffer_cells
  set_placement_status $port_buffers PLACED
}
if {$slow_driver_limit > 0} {
  puts "5_1_grt: [size_slow_drivers $slow_driver_limit] drivers sized up"
}
repair_wires
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_setup_margin 5_1_grt
sharpen_clock_edges $clock_ports $clock_max_slew
detailed_placement
if {$port_buffer_cells ne {}} {
  set_placement_status $port_buffers FIRM
}
file delete $reports_dir/5_1_grt.congestion.rpt
global_route -congestion_report_file $reports_dir/5_1_grt.congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
set congested [count_markers $reports_dir/5_1_grt.congestion.rpt]

estimate_parasitics -global_routing
report_stage 5_1_grt [dict create congested_gcell_edges $congested]
save_stage 5_1_grt
if {$congested > 0} {
  error "5_1_grt: $congested gcell edges over their capacity, see 5_1_grt.congestion.rpt"
}
