# CORNERS
set stage_corners slow

# FLOORPLAN
# The banks set the width. The band between the two rows of banks holds the logic at 62% of the
# area that it may use, as measured on the first synthesis with its flip-flops swapped for scan cells.
set band_height 297.0
set middle_gap 41.76                ;# between the west and east banks
set core_margin_x 4.80              ;# ten sites
set core_margin_west 9.60           ;# pin side, a channel of 20 tracks a layer beside the banks
set core_margin_y 3.78              ;# one row
set macro_halo 5.0
set capture_rows 2

# PINS
# Buses in the order of the data flow, from the north end of the group on the band's west edge.
set pin_order {
  in_valid in_data in_tag in_x in_y run
  clk rst_n
  out_valid out_drop
  ring_clk ring_rst_n ring_in_frame ring_in_data ring_out_frame ring_out_data
  test_mode scan_en scan_in scan_out
}
set pin_layers {Metal3 Metal5}
set pin_pitch 1.68

# POWER GRID
# The band's Metal5 straps only join the Metal4 stripes to the TopMetal1 pins, so each net has one
# in two TopMetal1 pitches, and the rest of Metal5 is left to the band's east-west wires.
set rail_width 0.44
set band_stripe_width 1.6
set band_strap_width 2.0
set band_strap_pitch 151.2
set bank_strap_width 2.0
set bank_strap_pitch 30.0
set top_strap_width 2.2
set top_strap_pitch 75.6
set strap_pair_spacing 18.9         ;# VSS to VDD, centre to centre

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk} {4 ring_clk}}
set scan_first_stage_pattern {stage1_q}
set scan_stripe_um 30.0

# PLACEMENT
# Repeaters go in at most this far apart, which is near the spacing of least delay for the kit's
# buffers. Each repair keeps a fifth of the data transition limit in hand for the routed wires.
set repeater_reach 800.0            ;# um
set slew_margin 20                  ;# percent
# The band's repeaters stand on logic paths, where timing repair sizes them with the gates.
set hold_repeaters 0
set place_density 0.70

# SPARE CELLS
# Sixteen clusters stand in two rows along the band, eight along its length, which leaves a spare
# flip-flop within 250 um of every register. Two in every thirteen spares are flip-flops, close
# to the share of registers among the synthesized cells.
set spare_mixes {
  logic {
    sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1
    sg13g2_xor2_1 1 sg13g2_mux2_2 1 sg13g2_buf_4 1 sg13g2_sdfrbp_1 2
  }
}
set spare_clusters {
  {band logic 0.0625 0.25} {band logic 0.0625 0.75}
  {band logic 0.1875 0.25} {band logic 0.1875 0.75}
  {band logic 0.3125 0.25} {band logic 0.3125 0.75}
  {band logic 0.4375 0.25} {band logic 0.4375 0.75}
  {band logic 0.5625 0.25} {band logic 0.5625 0.75}
  {band logic 0.6875 0.25} {band logic 0.6875 0.75}
  {band logic 0.8125 0.25} {band logic 0.8125 0.75}
  {band logic 0.9375 0.25} {band logic 0.9375 0.75}
}
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set spare_flop_clock clk

# CLOCK TREE
# Leaves take eight sinks at most, because the cells' fanout limit of 8 binds the tree as well. The
# tree keeps about 80 ps of its skew limit back for legalizing and routing, so 0.05 ns leaves about
# 0.1 ns between registers, where 0.15 ns left 0.13 ns among them and the banks 0.2 ns apart.
set clock_corners {slow fast}
set clock_ports {clk ring_clk}
set clock_leaf_sinks 8
set clock_leaf_diameter 100
set clock_max_skew 0.05
set clock_max_fanout 8
set clock_max_slew 0.15
set bank_clock_lead 0.30
set bank_clock_buffer sg13g2_buf_1
set clock_branch_reach 350.0        ;# um from a tree cell to its farthest load
set clock_line_reach 550.0          ;# the same for a net with one load
set clock_branch_buffer sg13g2_buf_8

# REPAIR MARGINS
# Setup is repaired 50 ps past the limit, since the final sign-off read 37 ps less than the flow's
# own extraction on the same layout.
set setup_margin 0.05
set hold_margin 0.05
# The ECO round on the routed layout repairs hold to 80 ps, where the placed stages' 50 ps left
# +31 ps in the partition and +55 ps at the top at the sign-off's fast corner. Earlier stages keep
# 50 ps, because more hold buffers there cost the partition 0.3 ns of setup at global route.
set eco_hold_margin 0.08

# ROUTING
# Every east-west wire of the knot and read-data crossbar crosses the band's middle, and the global
# router found it over capacity on Metal3 and Metal5 with any share of their tracks held back. Each
# layer is therefore given whole, and the detailed router is left the pin access. A trial route
# from such a global route came out clean.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
set congestion_iterations 100
set antenna_margin 10

# DECAP
set decap_target 50.0               ;# pF, some 1,600 cells
