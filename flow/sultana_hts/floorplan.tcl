set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS BY QUERY
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    dict set partitions [$inst getName] $inst
  }
}
if {[lsort [dict keys $partitions]] ne [lsort [dict keys $partition_slots]]} {
  error "floorplan: found partitions [dict keys $partitions], expected [dict keys $partition_slots]"
}
set master [[lindex [dict values $partitions] 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# OUTLINE
# The core is the L of the partitions and the top's regions. The die adds a margin all round, so
# that the rails and straps stay clear of the pins on its edge. The west margin grows until the
# spine starts on the global router's grid.
set west_x [expr {ceil(($core_margin_x + $partition_width) / $router_grid) * $router_grid - $partition_width}]
set south_y $core_margin_y
set spine_x [expr {$west_x + $partition_width}]
set arm_x [expr {$spine_x + $spine_width}]
set channel_x [expr {$arm_x + $partition_width}]
set core_right [expr {$channel_x + $channel_width + $partition_width}]
set band_y [expr {$south_y + $partition_height}]
set strip_top [expr {$band_y + $strip_height}]
set core_top [expr {$band_y + $band_height + $partition_height}]

set die_right [expr {$core_right + $core_margin_x}]
set notch_x [expr {$arm_x + $core_margin_x}]
set notch_y [expr {$strip_top + $core_margin_y}]
set die_top [expr {$core_top + $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_right 0 $die_right $notch_y $notch_x $notch_y $notch_x $die_top 0 $die_top] \
  -core_area [list $west_x $south_y $core_right $south_y $core_right $strip_top \
                $arm_x $strip_top $arm_x $core_top $west_x $core_top]
make_kit_tracks
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# PARTITION PLACEMENT
dict for {name inst} $partitions {
  lassign [dict get $partition_slots $name] arm place orient
  if {$arm eq "west"} {
    set x $west_x
    set y [expr {$south_y + $place * ($partition_height + $band_height)}]
  } else {
    set x [expr {$arm_x + $place * ($partition_width + $channel_width)}]
    set y $south_y
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
cut_rows -halo_width_x 0 -halo_width_y 0

# PARTITION PINS
# The span of a partition's signal pins along its pin edge.
proc pin_span {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set y [expr {double([lindex [$iterm getAvgXY] 2]) / $dbu}]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }
  }
  return [list $low $high]
}

# CHANNEL ROWS
# The channel keeps rows only beside u_ink_k's pins, for their diodes, drivers and repeaters, and a
# few more at the north end, where the repeaters of the wires from the strip gather. Above and below
# them it holds neither rails nor straps, so that every track is left to the wires that pass.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
lassign [pin_span [dict get $partitions u_ink_k]] low high
set channel_rows_low [expr {$south_y + floor(($low - $channel_row_margin - $south_y) / $row_height) * $row_height}]
set channel_rows_high [expr {$south_y + ceil(($high + $channel_row_margin_north - $south_y) / $row_height) * $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  if {abs($x - $channel_x) < 0.01 && ($y < $channel_rows_low || $y >= $channel_rows_high)} {
    odb::dbRow_destroy $row
  }
}

# KEEP-OUTS
# Hard blockages over the partitions leave the top's cells only the band, the spine, the channel
# and the strip.
dict for {name inst} $partitions {
  set box [$inst getBBox]
  create_blockage -inst $name -region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }]
}

# WIRING REGIONS
# Soft blockages keep placement out of the band east of the ingress block, the strip and the channel,
# and leave them to repeaters and diodes.
create_blockage -soft -region [list [expr {$west_x + $ingress_length}] $band_y $spine_x [expr {$band_y + $band_height}]]
create_blockage -soft -region [list $arm_x $band_y $core_right $strip_top]
create_blockage -soft -region [list $channel_x $channel_rows_low [expr {$channel_x + $channel_width}] $channel_rows_high]

# BUS CORRIDORS
# Beside the pins of u_ink_m, u_ink_c and u_ink_y, the spine keeps a corridor free of logic from the
# band to the pins, for the partition's bus.
lassign [pin_span [dict get $partitions u_ink_m]] low high
create_blockage -soft -region [list $spine_x $high [expr {$spine_x + $bus_corridor_width}] $band_y]
lassign [pin_span [dict get $partitions u_ink_y]] low high
create_blockage -soft -region [list [expr {$arm_x - $bus_corridor_width}] $high $arm_x $band_y]
lassign [pin_span [dict get $partitions u_ink_c]] low high
create_blockage -soft -region [list $spine_x [expr {$band_y + $band_height}] [expr {$spine_x + $bus_corridor_width}] $low]

# PINS
# Bus bits go in ascending order after the single-bit ports, group by group.
proc ordered_ports {bases} {
  set groups [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    regexp {^([^\[]+)(\[(\d+)\])?$} [$bterm getName] -> base - bit
    dict lappend groups $base [list [expr {$bit eq "" ? -1 : $bit}] [$bterm getName]]
  }
  set ordered {}
  foreach base $bases {
    if {![dict exists $groups $base]} {
      error "floorplan: no port $base"
    }
    foreach item [lsort -integer -index 0 [dict get $groups $base]] {
      lappend ordered [lindex $item 1]
    }
  }
  return $ordered
}

# Each pin is 0.72 um long, touches the die edge at coordinate edge and runs along it from start
# (southwards on the west edge, eastwards on the others), on the layers in turn.
proc place_pin_row {names side edge start step layers} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$side eq "west"} {
      set location [list [expr {$edge + 0.36}] [expr {$start - $index * $step}]]
      set size {0.72 0.2}
    } elseif {$side eq "south"} {
      set location [list [expr {$start + $index * $step}] [expr {$edge + 0.36}]]
      set size {0.2 0.72}
    } else {
      set location [list [expr {$start + $index * $step}] [expr {$edge - 0.36}]]
      set size {0.2 0.72}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Contone on the west edge, centred on the band.
set names [ordered_ports $contone_pins]
set span [expr {([llength $names] - 1) * $contone_pin_pitch}]
set first [snap [expr {$band_y + ($band_height + $span) / 2}] 0.42]
place_pin_row $names west 0 $first $contone_pin_pitch $side_pin_layers

# Clocks, resets, ring and scan on the south edge, centred on the spine.
set names [ordered_ports $foot_pins]
set span [expr {([llength $names] - 1) * $edge_pin_pitch}]
set first [snap [expr {($spine_x + $arm_x - $span) / 2}] 0.48]
place_pin_row $names south 0 $first $edge_pin_pitch $edge_pin_layers

# Drop codes on the notch edge, next to the spine. The router takes the notch for an obstruction,
# so these pins keep the metal spacing from the edge, or each would count as a violation.
set first [snap [expr {$notch_x + $egress_pin_offset}] 0.48]
place_pin_row [ordered_ports $egress_pins] north [expr {$notch_y - $notch_pin_gap}] $first $edge_pin_pitch $edge_pin_layers

# INGRESS REGISTER
# The ingress register stands in the ingress block, each flip-flop in the row of the pin that feeds
# it and in columns from the west edge. The placer would draw it to the beat register in the spine,
# and the port buffers that come with placement would then send each input along the band twice.
# The flip-flops are held in place until the clock tree is built.
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set column_pitch [expr {round($ingress_column_pitch / $site_width) * $site_width}]
set filled [dict create]
set held 0
foreach inst [$block getInsts] {
  if {![regexp $ingress_pattern [$inst getName]]} {
    continue
  }
  set y [expr {$band_y + $band_height / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "D" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set y [expr {double([lindex [$bterm getFirstPinLocation] 2]) / $dbu}]
    }
  }
  set rows [expr {int(round($band_height / $row_height))}]
  set columns [expr {int(floor($ingress_length / $column_pitch))}]
  set wanted [expr {min(max(int(floor(($y - $band_y) / $row_height)), 0), $rows - 1)}]
  set row -1
  for {set step 0} {$step < 2 * $rows && $row < 0} {incr step} {
    set candidate [expr {$wanted + ($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
    if {$candidate >= 0 && $candidate < $rows
        && (![dict exists $filled $candidate] || [dict get $filled $candidate] < $columns)} {
      set row $candidate
    }
  }
  if {$row < 0} {
    error "floorplan: the ingress block has no room for [$inst getName]"
  }
  set column [expr {[dict exists $filled $row] ? [dict get $filled $row] : 0}]
  dict set filled $row [expr {$column + 1}]
  set x [expr {$west_x + $column * $column_pitch}]
  set row_y [expr {$band_y + $row * $row_height}]
  foreach candidate [$block getRows] {
    if {abs([lindex [$candidate getOrigin] 1] - round($row_y * $dbu)) < 2} {
      $inst setOrient [$candidate getOrient]
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr held
}
if {$held == 0} {
  error "floorplan: no cells match $ingress_pattern"
}

