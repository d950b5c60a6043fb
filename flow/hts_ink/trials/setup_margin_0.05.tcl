source $flow_root/flow/hts_ink/release_1.3.tcl

# The setup margins of release 1.1.
set setup_margin 0.05
set place_setup_margin {}
set eco_setup_floor 0.0
set eco_hold_setup_margin 0.05
