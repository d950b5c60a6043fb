# RELEASE 1.4: THE 140 MHZ GRADE
# Release 1.3's layout of release 1.1's netlist, inside release 1.1's obstructions, at 7.14 ns
# (Specification, Speed grade of 140 MHz). Every setting of release 1.3 holds unless set here.
source $flow_root/flow/hts_ink/release_1.3.tcl

# SETUP MARGIN
# The grade has no setup goal beyond sign-off's 0 ns, and grounded fill took 0.056 ns from
# release 1.3's partition. Every repair aims 0.20 ns past zero, which also covers the 37 ps by
# which sign-off read less than the flow's own extraction.
set setup_margin 0.20
set place_setup_margin {-setup_margin 0.20}
set eco_setup_floor 0.20
set eco_hold_setup_margin 0.20

# LATER REGISTER CLOCKS
# Release 1.2's frozen top delivers the core inputs 5.13 ns after the partition's mean register
# clock, which leaves 1.77 ns inside the partition at 7.14 ns. The registers are clocked about
# 0.3 ns later from the clk pin, by buffers between the pin and the tree's root, so that the input
# budget becomes 4.83 ns and the outputs, which use about 1.2 ns of their 3.6 ns, give the time up.
set clock_root_delay 0.30
set clock_root_buffer sg13g2_buf_4
set clock_root_max_buffers 8

# EARLY BANK CLOCK
# The read closes at a lead of about 0.41 ns in the flow's terms, and the grade aims at about
# 0.65 ns (Specification, Bank clock lead). A walk within the limit alone stopped one level short
# at 0.495 to 0.635 ns, so each pin taps up to 0.3 ns further up the tree and takes buffers in front
# of it until it is back under 0.72 ns. The address, enable and write data paths, which had 5 ns
# to spare, give the lead up.
set bank_clock_lead 0.72
set bank_clock_overshoot 0.30

# CLOCK CHAINS
# Release 1.3's chain sizing saved 0.21 mW here but widened the register clock spread at the slow
# corner from 0.288 to 0.510 ns, the bank read capture registers' from 0.133 to 0.234 ns among
# them. Without it the partition stays at 11.19 mW against the goal of 11.8 mW, so the grade's
# tree keeps the builder's chain buffers.
set clock_chain_slew 0

# CLOCK SPREAD
# The final stage reports the register clock spread at the slow corner by the branches that make
# it, with the groups of the critical paths: the banks' read capture, the tone slopes and the
# input registers.
set clock_spread_report 1
set clock_spread_groups {
  bank_read *read_q*
  tone_slope *slope_q*
  contone contone_q*
  tag tag_q*
  position {[xy]_q*}
}

# CLOCK EDGES IN THE LAST ROUND
# The last round's routing of nearby nets took a leaf net of the tree from 0.137 to 0.162 ns at the
# slow corner, by coupling alone. Before it, a tree buffer whose net comes within 20 ps of the clock
# limit takes the next size up.
set fix_clock_edge_margin 0.020

# SETUP IN THE LAST ROUND
# The ECO round's setup repair read its rebuffered nets on estimates: two long inputs (run and
# in_data[34]) stood at +0.200 ns there and at +0.005 and +0.041 ns routed. The last round sizes
# cells on the extracted wires back to the margin.
set fix_setup_margin 0.20
