source $::env(FLOW_ROOT)/flow/lib/stage.tcl

load_stage 2_floorplan $stage_corners
read_constraints
flow_hook place

# CHAIN ORDER
# A first placement without timing gives the locations that the chains are stitched by.
file delete $reports_dir/scan_chains.txt
global_placement -density $place_density
scan_stitch $scan_chains $scan_stripe_um

# PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
