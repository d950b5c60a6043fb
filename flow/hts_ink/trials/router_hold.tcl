source $flow_root/flow/hts_ink/release_1.3.tcl

# The router's own hold repair at every stage, as in release 1.1.
set hold_repair router
