source $::env(FLOW_ROOT)/flow/lib/stage.tcl

load_stage 3_place $clock_corners
read_constraints
flow_hook cts

# CLOCK TREE
source $flow_root/flow/$level/clock.tcl

# PORT BUDGETS BEHIND THE TREE
# The constraints count port delays from the registers' mean clock arrival, which the tree has only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
