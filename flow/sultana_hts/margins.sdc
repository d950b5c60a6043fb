# The tree is built to 100 ps edges at the slow corner, so that every clock pin, the partitions'
# included, stays under 150 ps once the top is routed. At 120 ps the routed branches that cross the
# band and the strip reached 260 ps.
set_max_transition -clock_path 0.10 [all_clocks]
