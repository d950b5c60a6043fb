# PARTITIONS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {rect} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
    set slot([$inst getName]) [box_um [$inst getBBox]]
  }
}

# SPINE
# The cut on the spine's tracks leaves out the bus corridors along its edges and stops a gcell short
# of its ends, so that the buses that run along the corridors or enter from the band and the strip
# keep every track.
set core [box_um [$block getCoreArea]]
set spine [list \
  [expr {[lindex $slot(u_ink_m) 2] + $bus_corridor_width}] [expr {[lindex $core 1] + $partition_route_inset}] \
  [expr {[lindex $slot(u_ink_y) 0] - $bus_corridor_width}] [expr {[lindex $core 3] - $partition_route_inset}]]
foreach {layer adjustment} $spine_adjustments {
  set_global_routing_region_adjustment $spine -layer $layer -adjustment $adjustment
}

# PARTITION KEEP-OUTS
# An abstract written before the partition is routed leaves its band open on Metal2 to Metal5, and
# no abstract shows the partition's fill, so the top's wires are kept out of every partition. The
# obstructions reach out to the die edge where the partition lies along it, so that no route runs
# round a partition instead of along the regions, and leave a strip beside the pins for the router
# to reach them. TopMetal1 carries the partition's supply pins, so it is closed to the router alone,
# one gcell in from the edges. A north or south edge inside the core carries the VSS rail of the
# band or the strip, whose via stacks reach past that edge. There the keep-out starts a micron
# inside, as the grid's closure did, and the router may use that strip too.
set die [box_um [$block getDieArea]]
foreach inst $partitions {
  lassign $slot([$inst getName]) x0 y0 x1 y1
  set area [list $x0 $y0 $x1 $y1]
  foreach side {0 1 2 3} {
    if {abs([lindex $area $side] - [lindex $die $side]) < 2 * $router_grid} {
      lset area $side [lindex $die $side]
    }
  }
  if {$y0 > [lindex $core 1] + 0.01} {
    lset area 1 [expr {$y0 + $edge_rail_clearance}]
  }
  if {$y1 < [lindex $core 3] - 0.01} {
    lset area 3 [expr {$y1 - $edge_rail_clearance}]
  }
  set pin_low $y1
  set pin_high $y0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lassign [$iterm getAvgXY] found x y
      set pin_low [expr {min($pin_low, $y / $dbu - $partition_pin_clearance)}]
      set pin_high [expr {max($pin_high, $y / $dbu + $partition_pin_clearance)}]
    }
  }
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {$x1 - $partition_pin_clearance}]
    set rects [list [lreplace $area 2 2 $edge] [list $edge [lindex $area 1] $x1 $pin_low] [list $edge $pin_high $x1 [lindex $area 3]]]
  } else {
    set edge [expr {$x0 + $partition_pin_clearance}]
    set rects [list [lreplace $area 0 0 $edge] [list $x0 [lindex $area 1] $edge $pin_low] [list $x0 $pin_high $edge [lindex $area 3]]]
  }
  foreach layer $partition_route_layers {
    foreach rect $rects {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $rect {expr {round($value * $dbu)}}]
    }
  }
  set region [list [expr {$x0 + $partition_route_inset}] [expr {$y0 + $partition_route_inset}] \
    [expr {$x1 - $partition_route_inset}] [expr {$y1 - $partition_route_inset}]]
  set_global_routing_region_adjustment $region -layer TopMetal1 -adjustment 1.0
}

# PARTITION ANTENNAS
source $flow_root/flow/sultana_hts/diodes.tcl
puts "grt: [protect_partition_pins $partitions] diodes beside the partitions' pins and the gates that they drive"
detailed_placement
