source $flow_root/flow/hts_ink/release_1.3.tcl

# The ECO round judges setup before its wire repair only, as in release 1.1.
set eco_setup_after_wires 0
