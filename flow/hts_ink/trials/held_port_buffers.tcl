source $flow_root/flow/hts_ink/release_1.3.tcl

# Port buffers kept at the stock size, as in release 1.1.
set port_buffer_cells {}
