# The grade's partition with release 1.3's clock chain sizing, which the grade left out.
source $flow_root/flow/hts_ink/release_1.4.tcl
set clock_chain_slew 0.10
