# CORNERS
set stage_corners slow

# FLOORPLAN
# The banks set the width. The band between the two rows of banks holds the logic at 62% of the
# area that it may use, as measured on the first synthesis with its flip-flops swapped for scan cells.
set band_height 297.0
set middle_gap 41.76                ;# between the west and east banks
set core_margin_x 4.80              ;# ten sites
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
set rail_width 0.44
set band_stripe_width 1.6
set band_strap_width 2.0
set band_strap_pitch 37.8
set bank_strap_width 2.0
set bank_strap_pitch 30.0
set top_strap_width 2.2
set top_strap_pitch 75.6

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk} {4 ring_clk}}
set scan_first_stage_pattern {stage1_q}
set scan_stripe_um 30.0

# PLACEMENT
set place_density 0.70

# CLOCK TREE
set clock_corners {slow fast}
set clock_leaf_sinks 8
set clock_leaf_diameter 100
set clock_max_skew 0.15
set hold_margin 0.05
