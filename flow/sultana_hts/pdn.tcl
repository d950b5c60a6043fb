# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# One TopMetal1 pair lies inside the channel and one TopMetal2 pair inside the strip, because a
# region that one net cannot reach from above gets narrow repair straps. Offsets count from the
# core's corner, and each names the centre of the VDD strap.
set channel_centre [expr {$channel_x + $channel_width / 2}]
set region_strap_offset [expr {fmod($channel_centre - $region_strap_pitch / 4 - $west_x, $region_strap_pitch)}]
set strip_centre [expr {$band_y + $strip_height / 2}]
set chip_strap_offset [expr {fmod($strip_centre - ($chip_strap_width + $chip_strap_spacing) / 2 - $south_y, $chip_strap_pitch)}]

# REGION GRID
# Every layer below TopMetal2 is closed over the partitions while the grid is built, so that the
# top's own straps stay in its regions and the partitions are reached from TopMetal2 alone. An
# abstract may leave a partition's Metal5 open where its wires are not drawn yet. The TopMetal1
# closures stop 1.5 um inside each partition, so that the rail on its edge still gets its vias, and
# the straps stay 2 um clear of the partition's own TopMetal1, which starts 3.56 um inside.
# Where a partition's north or south edge lies inside the core, the VSS rail of the band or the
# strip runs along it, and its via stacks reach 0.31 um past the edge on Metal5. Metal2 to Metal5
# are therefore left open for a micron inside such an edge, or that rail is fed from the spine
# alone, up to 3.3 mm away. The partition keeps these layers clear for 2.78 um inside its edges.
set closures {}
proc close_box {layers x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach layer $layers {
    lappend ::closures [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
}

set inset 1.5
dict for {name inst} $partitions {
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x1 y1 x2 y2
  set low [expr {$y1 > $south_y + 0.01 ? $y1 + $edge_rail_clearance : $y1}]
  set high [expr {$y2 < $core_top - 0.01 ? $y2 - $edge_rail_clearance : $y2}]
  close_box {Metal2 Metal3 Metal4 Metal5} $x1 $low $x2 $high
  close_box TopMetal1 [expr {$x1 + $inset}] [expr {$y1 + $inset}] [expr {$x2 - $inset}] [expr {$y2 - $inset}]
}

# The router's checker takes the notch for an obstruction, so straps stop a margin short of it.
close_box {Metal2 Metal3 Metal4 Metal5 TopMetal1} \
  [expr {$notch_x - $notch_strap_margin}] [expr {$notch_y - $notch_strap_margin}] $die_right $die_top

# The channel is closed on every layer above and below its rows.
close_box {Metal2 Metal3 Metal4 Metal5 TopMetal1} $channel_x $south_y [expr {$channel_x + $channel_width}] $channel_rows_low
close_box {Metal2 Metal3 Metal4 Metal5 TopMetal1} $channel_x $channel_rows_high [expr {$channel_x + $channel_width}] $band_y

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $region_strap_width -pitch $region_strap_pitch -offset $region_strap_offset
add_pdn_stripe -grid core -layer Metal5 -width $region_bar_width -pitch $region_bar_pitch -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $chip_strap_width -spacing $chip_strap_spacing \
  -pitch $chip_strap_pitch -offset $chip_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION DROPS
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

foreach closure $closures {
  odb::dbObstruction_destroy $closure
}
