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

report_stage 2_floorplan
save_stage 2_floorplan
