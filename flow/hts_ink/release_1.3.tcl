# HOLD REPAIR
# Hold is repaired by the scenes' own slack, one delay cell at a time, shortest first.
set hold_repair scenes
set hold_delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# PORT BUFFERS
# The port buffers stay at their pins and take the size that their input paths need.
set port_buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# SLEW REPAIR
# Drivers of nets past the wire repair's own aim (the flow's 0.6 ns less its 20% margin) are sized
# up before any buffer goes in.
set slow_driver_limit 0.48

# SETUP MARGIN
# Every repair aims 50 ps past the release's setup goal of 0.25 ns, the placement's too. The hold
# repair keeps the flow's own 50 ps of setup, since estimates before routing read setup up to
# 0.6 ns worse than the routed layout.
set setup_margin 0.30
set place_setup_margin {-setup_margin 0.30}
set hold_setup_margin 0.05
set eco_setup_floor 0.30
set eco_hold_setup_margin 0.30

# The ECO round judges setup after its wire repair, which took a tag path from +0.316 ns to
# -0.106 ns on one layout where the round had found nothing to repair before it.
set eco_setup_after_wires 1

# REPEATERS
# The wire repair may not use the smallest inverters either. One ECO round put an inv_1 on 0.089 pF
# of wire into out_drop[8], at 0.425 ns and a 0.561 ns edge, which took that output to -0.067 ns.
set weak_repeater_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}

# ECO HOLD MARGIN
# The input and output budgets count from the register nearest the mean clock arrival, and the
# round's clock edge repair and routing moved that arrival by 40 ps at the fast corner, which took
# the input paths from +0.083 ns to +0.043 ns. The round therefore repairs hold to 0.12 ns.
set eco_hold_margin 0.12

# INPUT REGISTERS
# The tag registers feed one lane each, two of them across the band, while their input paths from
# the pins keep over 1 ns. Each stands at the centre of the registers that it feeds.
set load_placed_registers {tag_q*}

# WHOLE DIE INSIDE RELEASE 1.1'S OBSTRUCTIONS
# Where the whole partition keeps to release 1.1's obstructions (the trial FROZEN_OBS = die), its placement
# gives the tree builder other branches. With the first such placement the tree balanced its
# ungated branches with 86 single-load buf_2 and 27 single-load buf_8 (release 1.3's tree of the
# pin-edge strip: 44 and 13), and the tree took 0.25 mW more at sign-off. Chain buffers there take
# the next size down while the edge at their load stays under 0.10 ns, near the 92 ps that the
# leaves aim at.
if {[info exists ::env(FLOW_PLACEMENT_BLOCKAGES)]} {
  set clock_chain_slew 0.10
}
