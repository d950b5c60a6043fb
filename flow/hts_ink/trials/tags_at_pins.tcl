source $flow_root/flow/hts_ink/release_1.3.tcl

# Tag registers placed by the timing-driven placer alone, as in release 1.1.
set load_placed_registers {}
