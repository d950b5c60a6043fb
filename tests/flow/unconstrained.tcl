source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# The fault report's count of unconstrained endpoints on a level's final layout, under the
# constraints that UNCONSTRAINED_SDC names, at the slow corner.
load_stage $::env(UNCONSTRAINED_STAGE) slow
set ::clock_tree_built 1
read_sdc $::env(UNCONSTRAINED_SDC)
source $::rc_script
set_propagated_clock [all_clocks]
read_spef $build_dir/$::env(UNCONSTRAINED_STAGE)_slow.spef

set report [open $::env(UNCONSTRAINED_REPORT) w]
set count [count_unconstrained $report]
close $report
puts "unconstrained endpoints $count"
