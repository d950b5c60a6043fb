source $::env(FLOW_ROOT)/flow/lib/stage.tcl

load_stage 3_place $clock_corners
read_modes
flow_hook cts

# CLOCK TREE
source $flow_root/flow/$level/clock.tcl
set chain_buffers_shrunk 0
if {$clock_chain_slew > 0} {
  set chain_buffers_shrunk [shrink_clock_chains $clock_ports $clock_chain_slew]
  puts "4_cts: $chain_buffers_shrunk chain buffers of the tree made smaller"
}

# PORT BUDGETS BEHIND THE TREE
# The constraints count port delays from the registers' mean clock arrival, which the tree has only now.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Every mode is repaired at both corners, so scan shift gets its own hold buffers.
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_setup_margin 4_cts
set swapped [sharpen_clock_edges $clock_ports $clock_max_slew]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts [dict create clock_buffers_sized_up $swapped chain_buffers_sized_down $chain_buffers_shrunk]
report_clock_network 4_cts $clock_ports $clock_max_fanout $clock_max_slew
save_stage 4_cts
