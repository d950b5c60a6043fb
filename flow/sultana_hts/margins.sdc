# The tree is built to 120 ps edges at the slow corner, so that every clock pin, the partitions'
# included, stays under the 150 ps that sign-off allows once the top is routed.
set_max_transition -clock_path 0.12 [all_clocks]
