source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# NETLIST
read_kit_lefs
read_kit_liberty $stage_corners
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

# SCAN CELLS
scan_swap_flops

# FLOORPLAN AND GRID
source $flow_root/flow/$level/floorplan.tcl
source $flow_root/flow/$level/pdn.tcl
flow_hook floorplan

# CELLS KEPT OUT
# A level whose routing must keep to an earlier abstract's obstructions keeps its cells out from
# under the blockages of the layers through which they reach their pins.
if {[info exists ::env(FLOW_PLACEMENT_BLOCKAGES)]} {
  puts "2_floorplan: [block_placement $::env(FLOW_PLACEMENT_BLOCKAGES)] placement blockages"
}

report_stage 2_floorplan
save_stage 2_floorplan
