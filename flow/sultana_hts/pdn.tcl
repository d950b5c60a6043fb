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
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# REGION GRID
# TopMetal1 is closed over the partitions while the grid is built, so that the top's own straps
# stay in its regions and the partitions are reached from TopMetal2 alone. The closures stop
# 1.5 um inside each partition, so that the rail on its edge still gets its vias, and the straps
# stay 2 um clear of the partition's own TopMetal1, which starts 3.56 um inside.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set inset [expr {round(1.5 * $dbu)}]
set closures {}
dict for {name inst} $partitions {
  set box [$inst getBBox]
  lappend closures [odb::dbObstruction_create $block $topmetal1 \
    [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
}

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
