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
if {$load_placed_registers ne {}} {
  set registers_at_loads [place_registers_at_loads $load_placed_registers]
}
global_placement -timing_driven -density $place_density
if {$load_placed_registers ne {}} {
  set_placement_status $registers_at_loads PLACED
}

# SPARE CELLS
# Spares go in after the chains are stitched, so that no chain runs through them, and after the
# placement of the logic, which they would otherwise change as a whole. They are held firm, and
# detailed placement moves the logic cells under them aside.
source $flow_root/flow/lib/spares.tcl
place_spares $spare_clusters $spare_mixes

# PORT BUFFERS
# Every input but the clocks enters through a buffer of its own, beside its pin. They go in after
# the timing-driven placement, which takes such buffers out again. The buffering of ports passes
# over a few inputs, which get theirs one by one. Once legal, the buffers are held where they stand
# and kept out of timing repair, because the later passes pull them along their wires by hundreds
# of microns or replace them.
buffer_ports -inputs
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"
      || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
    set buffer [$block findInst [get_full_name [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
      -buffer_name input_[$bterm getName] -net_name input_[$bterm getName]]]]
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  lappend port_buffers $buffer
}
detailed_placement
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}

# LEVEL STEPS
# A level may add cells of its own in flow/LEVEL/place.tcl, ahead of the repairs.
if {[file exists $flow_root/flow/$level/place.tcl]} {
  source $flow_root/flow/$level/place.tcl
}

estimate_parasitics -placement
if {$port_buffer_cells ne {}} {
  puts "3_place: [size_port_buffers $port_buffers $port_buffer_cells] port buffers resized"
  set_placement_status $port_buffers PLACED
}
repair_wires
repair_timing -setup {*}$place_setup_margin
detailed_placement
if {$port_buffer_cells ne {}} {
  set_placement_status $port_buffers FIRM
}
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
