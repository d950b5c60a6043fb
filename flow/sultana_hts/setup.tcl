# CORNERS
set stage_corners slow

# FLOORPLAN
# Each partition slot is an arm, a place along it from the corner outwards, and an orientation.
# The west arm is mirrored so that its pins face the spine.
set partition_master hts_ink
set partition_slots {
  u_ink_m {west 0 MY}
  u_ink_c {west 1 MY}
  u_ink_y {south 0 R0}
  u_ink_k {south 1 R0}
}

# The regions of the top's own logic are sized by the wires that cross them, and the egress strip
# takes the rest of the first synthesis's cell area at 68%.
set band_height 79.38               ;# 21 rows
set spine_width 100.32              ;# 209 sites
set channel_width 39.84             ;# 83 sites
set strip_height 34.02              ;# 9 rows
set core_margin_x 4.80              ;# ten sites
set core_margin_y 3.78              ;# one row

# PINS
# Groups run from the north end of the band and from the spine's west edge eastwards.
set contone_pins {in_valid in_ready in_data}
set egress_pins {out_valid out_ready out_data}
set foot_pins {
  clk rst_n ring_clk ring_rst_n
  ring_in_frame ring_in_data ring_out_frame ring_out_data
  test_mode scan_en scan_in scan_out
}
set side_pin_layers {Metal3 Metal5}
set edge_pin_layers {Metal2 Metal4}
set contone_pin_pitch 0.42
set edge_pin_pitch 0.96
set egress_pin_offset 4.80          ;# from the notch's corner

# POWER GRID
set rail_width 0.44
set region_strap_width 2.2          ;# TopMetal1
set region_strap_pitch 40.0
set region_bar_width 1.6            ;# Metal5, between rails
set region_bar_pitch 30.24          ;# eight rows
set chip_strap_width 10.0           ;# TopMetal2
set chip_strap_spacing 10.0
set chip_strap_pitch 60.48          ;# sixteen rows

# SCAN
# The top's own flip-flops head each chain, which then runs on through the partitions in ring order.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk} {4 ring_clk}}
set scan_chain_exit {u_ink_c scan_in}
set scan_first_stage_pattern {stage1_q}
set scan_stripe_um 30.0

# PLACEMENT
set place_density 0.70

# CLOCK TREE
# Leaves take eight sinks at most, because the cells' fanout limit of 8 binds the tree as well.
set clock_corners {slow fast}
set clock_leaf_sinks 8
set clock_leaf_diameter 100
set clock_max_skew 0.15
set hold_margin 0.05
