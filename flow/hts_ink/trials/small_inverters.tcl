source $flow_root/flow/hts_ink/release_1.3.tcl

# The wire repair may use the smallest inverters, as in release 1.1.
set weak_repeater_cells {sg13g2_buf_1 sg13g2_buf_2}
