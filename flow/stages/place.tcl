source $::env(FLOW_ROOT)/flow/lib/stage.tcl

load_stage 2_floorplan $stage_corners
read_constraints
flow_hook place

# CHAIN ORDER
# A first placement without timing gives the locations that the chains are stitched by.
file delete $reports_dir/scan_chains.txt
global_placement -density $place_density
scan_stitch $scan_chains $scan_stripe_um
global_connect

# PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS
# Spares go in after the chains are stitched, so that no chain runs through them, and after the
# placement of the logic, which they would otherwise change as a whole. They are held firm, and
# detailed placement moves the logic cells under them aside.
source $flow_root/flow/lib/spares.tcl
place_spares $spare_clusters $spare_mixes

# PORT BUFFERS
# Every input but the clocks enters through a buffer of its own, beside its pin. They go in after
# the timing-driven placement, which takes such buffers out again. The buffering of ports passes
# over a few inputs, which get theirs one by one.
buffer_ports -inputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"
      || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [$first getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name input_[$bterm getName] -net_name input_[$bterm getName]
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
