source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $flow_root/flow/sultana_hts/diodes.tcl

load_stage 6_final $clock_corners
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# The timer reads the extracted parasitics back from SPEF, since it keeps no other copy of them.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_eco_before.spef
read_spef $build_dir/6_eco_before.spef
report_stage 6_eco_before
set block [ord::get_db_block]

# FILL OUT
# Plain fill comes out for the new cells and goes back at the end. Decap stays where it is.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}

# STATE BEFORE
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIRS
# Timing is repaired on the extracted parasitics of the routed top, and only where it fails, because
# a repair run on a met corner also resizes for area and moves every path it touches. A new gate on
# a partition's net gets its diode as in the global route.
global_route -start_incremental
if {[worst_slack -max] < 0} {
  repair_timing -setup
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set diodes [protect_partition_pins $partitions]

# NEW CELLS ONLY
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net whose pins are new, gone, moved or resized loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again, $diodes diodes added"

# ROUTE AND FILL
detailed_route -output_drc $reports_dir/6_eco.route.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_eco
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $build_dir/6_eco.v

# CHECKS
drt::check_drc -output_file $reports_dir/6_eco.drc.rpt
set router_violations [count_markers $reports_dir/6_eco.drc.rpt]
set antenna_violations [check_antennas -report_file $reports_dir/6_eco.antenna.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/6_eco.$net.grid.rpt
}

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_eco.spef
read_spef $build_dir/6_eco.spef
report_stage 6_eco [dict create router_violations $router_violations antenna_violations $antenna_violations \
  nets_routed_again [dict size $touched]]
report_clock_network 6_eco $clock_ports $clock_max_fanout $clock_max_slew
