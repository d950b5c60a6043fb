source $flow_root/flow/hts_ink/release_1.3.tcl

# Slow nets buffered by the wire repair alone, as in release 1.1.
set slow_driver_limit 0
