source $flow_root/flow/hts_ink/release_1.3.tcl

# The ECO round's hold margin and setup guard of release 1.1.
set eco_hold_margin 0.08
set eco_hold_setup_margin 0.05
