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

# The top's logic is placed in the spine and in the ingress block at the band's west end, at 68% of
# the synthesized cell area. The rest of the band, the strip, the channel and a corridor beside the
# pins of each partition along the spine are sized by the wires that run along them, and take
# repeaters only. The spine's edges lie on the global router's grid, so that no cell of the spine
# stands in a gcell that is mostly partition.
set band_height 90.72               ;# 24 rows
set ingress_length 316.80           ;# 660 sites
set ingress_pattern {^u_ingress\.(ingress_data|ingress_valid)}
set ingress_column_pitch 28.8       ;# a flip-flop and room for its buffers
set spine_width 288.00              ;# 600 sites
set bus_corridor_width 57.60        ;# 120 sites, eight gcells
set channel_width 39.84             ;# 83 sites
set channel_row_margin 3.78         ;# one row beyond u_ink_k's pins
set channel_row_margin_north 22.68  ;# six rows, where the strip's wires turn in
set strip_height 68.04              ;# 18 rows
set core_margin_x 4.80              ;# ten sites, at least
set core_margin_y 3.78              ;# one row
set router_grid 7.2                 ;# gcell of the global router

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
set notch_pin_gap 0.21              ;# Metal2 and Metal4 spacing

# POWER GRID
set rail_width 0.44
set region_strap_width 2.2          ;# TopMetal1
set region_strap_pitch 40.0
set region_bar_width 1.6            ;# Metal5, between rails
set region_bar_pitch 30.24          ;# eight rows
set chip_strap_width 10.0           ;# TopMetal2
set chip_strap_spacing 10.0
# The chip's straps repeat twelve times in the 778.68 um between the rows of partitions, so that
# they cross every partition at the same height. Each partition fills TopMetal2 between them.
set chip_strap_pitch 64.89
set notch_strap_margin 2.0          ;# over the TopMetal1 spacing
set edge_rail_clearance 1.0         ;# Metal2 to Metal5 open inside a partition's inner edge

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
# Repeaters go in at most this far apart, which is near the spacing of least delay for the kit's
# buffers. Each repair keeps a fifth of the data transition limit in hand for the routed wires.
set repeater_reach 800.0            ;# um
set slew_margin 20                  ;# percent
# The top's repeaters drive the spine's, strip's and channel's routes alone, and timing repair
# sized them down to buf_1 when it was free to.
set hold_repeaters 1

# The top's port buffers stay where placed and as sized, and some drive long nets into the spine,
# so they are a size that needs no help.
set port_buffer_cell sg13g2_buf_4

# Every signal pin of a partition gets a buffer of the budget's driving cell beside it.
set partition_pin_buffer_cell sg13g2_buf_4
set partition_pin_buffer_gap 4.0    ;# um from the partition's edge
set partition_pin_buffer_reach 12.0 ;# um across the rows beside the pin

set place_density 0.75

# SPARE CELLS
# Ten clusters in two columns down the spine and one in the ingress block leave a spare within
# 250 um of every register. One column of seven down the middle left registers at the spine's
# edges up to 252 um from one, once the port buffers and partition drivers had moved the logic. Each holds two flip-flops, since registers are two in five of the top's
# cells. The band, the strip and the channel hold repeaters only, so their clusters are mostly
# buffers and inverters, with no flip-flop that would draw a clock branch into the wiring.
set spare_mixes {
  logic {
    sg13g2_inv_2 1 sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1
    sg13g2_xor2_1 1 sg13g2_mux2_2 1 sg13g2_buf_4 1 sg13g2_sdfrbp_1 2
  }
  wiring {
    sg13g2_inv_2 2 sg13g2_buf_4 2 sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1
  }
}
set spare_clusters {
  {spine logic 0.25 0.1} {spine logic 0.25 0.3} {spine logic 0.25 0.5} {spine logic 0.25 0.7}
  {spine logic 0.25 0.9} {spine logic 0.75 0.1} {spine logic 0.75 0.3} {spine logic 0.75 0.5}
  {spine logic 0.75 0.7} {spine logic 0.75 0.9}
  {ingress logic 0.5 0.5}
  {band wiring 0.25 0.5} {band wiring 0.5 0.5} {band wiring 0.75 0.5}
  {strip wiring 0.125 0.5} {strip wiring 0.375 0.5} {strip wiring 0.625 0.5} {strip wiring 0.875 0.5}
  {channel wiring 0.5 0.4} {channel wiring 0.5 0.6}
}
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set spare_flop_clock clk

# CLOCK TREE
# Leaves take eight sinks at most, because the cells' fanout limit of 8 binds the tree as well.
set clock_corners {slow fast}
set clock_ports {clk ring_clk}
set clock_leaf_sinks 8
set clock_leaf_diameter 100
set clock_max_skew 0.15
set clock_max_fanout 8
set clock_max_slew 0.15
set setup_margin 0.05
set hold_margin 0.05
# The ECO round on the routed layout repairs hold to 80 ps, where the placed stages' 50 ps left
# +31 ps in the partition and +55 ps at the top at the sign-off's fast corner. Earlier stages keep
# 50 ps, because more hold buffers there cost the partition 0.3 ns of setup at global route.
set eco_hold_margin 0.08
set ingress_clock_gate u_ingress.u_gate_ingress.u_cell
set ingress_clock_lift 1

# ROUTING
# The wiring regions hold only repeaters and diodes, so the router may fill most of their tracks.
# Between the spine's bus corridors it keeps a fifth of Metal2 back for pin access.
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.0 Metal3 0.1 Metal4 0.0 Metal5 0.05 TopMetal1 0.05}
set spine_adjustments {Metal2 0.2}
set congestion_iterations 100
set partition_route_layers {Metal2 Metal3 Metal4 Metal5}
set partition_pin_clearance 1.0     ;# pin length 0.72 and spacing
set partition_route_inset 7.2       ;# one gcell
set antenna_margin 10
set diode_reach 20.0                ;# a diode this close is beside its pin or gate
set decap_target 30.0               ;# pF
# The strip's rows hold repeaters and plain fill, so its Activ read 20.6 to 21.4%, and the kit's
# windows along the notch edge, 89% of whose area is notch, read 21.8 to 23.6% over their part
# inside the L. Decap in every other row of the strip raises them over the kit's 25%.
set decap_row_regions {strip}

# REPORTS
# The partitions' raw reset pins carry a release check only, so the fault report times their
# rising edge alone.
set release_only_pins {u_ink_*/rst_n u_ink_*/ring_rst_n}
