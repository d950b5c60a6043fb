# The banks' inputs are repaired for hold to 0.1 ns in all, 0.05 ns more than the rest, as the kit's
# SRAMs need. The layout reads this file into every mode, and sign-off never reads it.
set_clock_uncertainty -hold 0.10 [get_pins */A_CLK]

# The tree is built to 120 ps edges at the slow corner, which leaves the registers' clock pins near
# 70 ps at the typical corner, where sign-off allows 150 ps. Without it the clock gates' outputs
# reached 170 ps at the slow corner.
set_max_transition -clock_path 0.12 [all_clocks]

# Data edges are held to 0.6 ns at the slow corner. Long nets left on small gates missed setup by
# 0.35 ns once the slow corner's wider capacitance stretched their edges.
set_max_transition 0.6 [current_design]
