source $::env(FLOW_ROOT)/flow/lib/kit.tcl
set level $::env(FLOW_LEVEL)
source $::env(FLOW_ROOT)/flow/$level/setup.tcl

read_kit_lefs
read_def $::env(FLOW_PICTURE_DEF)
set block [ord::get_db_block]

set all_labels [expr {![info exists ::env(FLOW_PICTURE_LABELS)] || $::env(FLOW_PICTURE_LABELS) eq "all"}]
set label_size 14
set name_scale [expr {$all_labels ? 2 : 1}]

# DISPLAY
# Cells, macros and pins are drawn, and nothing of the routing or the supply grid, which would
# cover the floorplan at this scale. The top's pins stay visible only with their layers and their
# nets on, so the wires are hidden by shape type instead.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc label {text x y {anchor center} {scale 1}} {
  add_label -position [list $x $y] -anchor $anchor -color white -size [expr {$scale * $::label_size}] $text
}

# Each box is drawn as a region that exists only in this session's database, and its name is
# written at its centre or at the given point.
set outlines 0
proc outline {name box {anchor center} {x {}} {y {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] picture_[incr ::outlines]]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  if {!$::all_labels} {
    return
  }
  lassign $box x1 y1 x2 y2
  if {$x eq ""} {
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
  }
  label $name $x $y $anchor
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# Spare cells and their tie cells take a highlight group of their own at both levels.
set spare_group 7
proc spare_cell {inst} {
  return [regexp {^spare_} [$inst getName]]
}

# Standard cells that carry logic, without fill and decap cells.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {_(fill|decap)_} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

if {$level eq "sultana_hts"} {
  # PARTITIONS
  set partitions [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      dict set partitions [$inst getName] [microns [$inst getBBox]]
      lassign [dict get $partitions [$inst getName]] x1 y1 x2 y2
      label "[$inst getName] ([$inst getOrient])" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] center $name_scale
    }
  }

  # REGIONS
  # The regions lie between the partitions. Only the strip's height and the ingress block's length
  # come from the settings.
  lassign [dict get $partitions u_ink_m] west_x south_y spine_x band_y
  lassign [dict get $partitions u_ink_c] - band_top - core_top
  lassign [dict get $partitions u_ink_y] arm_x - channel_x arm_top
  lassign [dict get $partitions u_ink_k] channel_end - core_right -
  set strip_top [expr {$arm_top + $strip_height}]
  set ingress_end [expr {$west_x + $ingress_length}]
  set regions [dict create \
    ingress [list $west_x $band_y $ingress_end $band_top] \
    band [list $ingress_end $band_y $spine_x $band_top] \
    strip [list $arm_x $arm_top $core_right $strip_top] \
    channel [list $channel_x $south_y $channel_end $arm_top] \
    spine [list $spine_x $south_y $arm_x $core_top]]

  # The bus corridors are the soft blockages inside the spine.
  set corridors {}
  foreach blockage [$block getBlockages] {
    set box [microns [$blockage getBBox]]
    lassign $box x1 y1 x2 y2
    if {[$blockage isSoft] && $x1 >= $spine_x - 0.01 && $x2 <= $arm_x + 0.01} {
      lappend corridors $box
    }
  }

  # CELLS BY REGION
  # Each region's cells take a highlight group of their own, the corridors' ahead of the spine's.
  set groups [dict create corridor 5 ingress 1 band 2 strip 3 channel 4 spine 0]
  foreach inst [logic_cells] {
    lassign [microns [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set group 6
    dict for {name box} $regions {
      if {[inside $x $y $box]} {
        set group [dict get $groups $name]
        break
      }
    }
    foreach box $corridors {
      if {[inside $x $y $box]} {
        set group [dict get $groups corridor]
      }
    }
    if {[spare_cell $inst]} {
      set group $spare_group
    }
    gui::highlight_inst [$inst getName] $group
  }

  outline spine [dict get $regions spine] "bottom center" [expr {($spine_x + $arm_x) / 2}] [expr {$core_top + 12}]
  outline "ingress block" [dict get $regions ingress] "top center" [expr {($west_x + $ingress_end) / 2}] [expr {$band_y - 12}]
  outline band [dict get $regions band]
  outline strip [dict get $regions strip] center [expr {($arm_x + $channel_x) / 2}] [expr {($arm_top + $strip_top) / 2}]
  outline channel [dict get $regions channel] "left center" [expr {$channel_end + 12}] [expr {($south_y + $arm_top) / 2}]
  foreach box $corridors {
    lassign $box x1 y1 x2 y2
    if {$x1 < $spine_x + 0.01} {
      outline "bus corridor" $box "right center" [expr {$spine_x - 12}] [expr {($y1 + $y2) / 2}]
    } else {
      outline "bus corridor" $box "left center" [expr {$arm_x + 12}] [expr {($y1 + $y2) / 2}]
    }
  }

  # PIN GROUPS
  if {$all_labels} {
    label "contone pins" -90 [expr {($band_y + $band_top) / 2}] "right center"
    label "drop code pins" [expr {$arm_x + 90}] [expr {$strip_top + 30}] "left center"
    label "clocks, resets, ring and scan pins" [expr {$arm_x + 60}] -60 "left center"
  }
} else {
  # BANKS
  source $::env(FLOW_ROOT)/flow/hts_ink/banks.tcl
  set banks [find_banks]
  set index 0
  set band_bottom -1e9
  set band_top 1e9
  foreach bank $banks {
    lassign [microns [$bank getBBox]] x1 y1 x2 y2
    label "bank $index ([$bank getOrient])" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] center $name_scale
    if {[$bank getOrient] eq "MX"} {
      set band_bottom [expr {max($band_bottom, $y2)}]
    } else {
      set band_top [expr {min($band_top, $y1)}]
    }
    incr index
  }

  # LOGIC BAND
  lassign [microns [$block getDieArea]] die_x1 - die_x2 -
  outline "logic band" [list $die_x1 $band_bottom $die_x2 $band_top] "right center" -60 [expr {$band_top - 20}]

  # CAPTURE ROWS
  set capture [dict create]
  foreach bank $banks {
    foreach item [capture_registers $bank] {
      dict set capture [[lindex $item 1] getName] 1
    }
  }
  foreach inst [logic_cells] {
    if {[spare_cell $inst]} {
      gui::highlight_inst [$inst getName] $spare_group
    } else {
      gui::highlight_inst [$inst getName] [expr {[dict exists $capture [$inst getName]] ? 4 : 0}]
    }
  }
  if {$all_labels} {
    foreach bank $banks {
      lassign [microns [$bank getBBox]] x1 y1 x2 y2
      if {[$bank getOrient] eq "MX"} {
        label "capture rows" [expr {($x1 + $x2) / 2}] [expr {$y2 - 12}] "top center"
      } else {
        label "capture rows" [expr {($x1 + $x2) / 2}] [expr {$y1 + 12}] "bottom center"
      }
    }
  }

  # PIN GROUP
  if {$all_labels} {
    label "signal pins" -60 [expr {($band_bottom + $band_top) / 2 - 20}] "right center"
  }
}

# IMAGE
# The margins leave room for the labels of the pin groups outside the die.
lassign [microns [$block getDieArea]] x1 y1 x2 y2
set margin [expr {($all_labels ? 0.10 : 0.03) * ($x2 - $x1)}]
save_image -area [list [expr {$x1 - $margin}] [expr {$y1 - $margin / 2}] [expr {$x2 + $margin / 4}] [expr {$y2 + $margin / 4}]] \
  -width $::env(FLOW_PICTURE_WIDTH) $::env(FLOW_PICTURE_OUT)
