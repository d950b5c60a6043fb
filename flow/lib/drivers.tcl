# DRIVER SIZES
proc worst_setup_through {pin} {
  set worst 1e9
  set scenes [expr {[info exists ::scenes] ? $::scenes : {{}}}]
  foreach scene $scenes {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    foreach path [find_timing_paths -path_delay max -through $pin {*}$options] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Each port buffer takes the size that leaves its input path the most setup slack, the smaller
# one where two sizes come within 5 ps. The buffers stay where they stand and keep out of the
# repairs afterwards.
proc size_port_buffers {buffers cells} {
  set resized 0
  foreach inst $buffers {
    set name [$inst getName]
    set output [get_pins $name/X]
    set before [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    set best ""
    foreach cell $cells {
      replace_cell [get_cells $name] $cell
      set slack [worst_setup_through $output]
      if {$best eq "" || $slack > [lindex $best 1] + 0.005} {
        set best [list $cell $slack]
      }
    }
    replace_cell [get_cells $name] [lindex $best 0]
    $inst setDoNotTouch 1
    if {[lindex $best 0] ne $before} {
      incr resized
    }
  }
  return $resized
}

proc port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::clock_ports || $net eq "NULL"
        || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend buffers [[lindex $loads 0] getInst]
    }
  }
  return $buffers
}

proc set_placement_status {insts status} {
  foreach inst $insts {
    $inst setPlacementStatus $status
  }
}

# A net whose slowest edge at a load is over the limit has its driver take the next size of the
# same cell first, so that the wire repair buffers only what a larger driver cannot mend. Drivers
# held out of the repairs, clock cells, latches and macros keep their size.
proc next_drive_size {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name whole base size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
      return ${base}_$larger
    }
  }
  return ""
}

proc size_slow_drivers {limit} {
  set swapped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set slow 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [pin_slew $iterm] > $limit} {
        set slow 1
      }
    }
    if {!$slow || $driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[string match clk* [$driver getName]] || [regexp {^sg13g2_(s?lgcp|tie|dl|antenna)} $master]} {
      continue
    }
    set larger [next_drive_size $master]
    if {$larger ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $larger]
      incr swapped
    }
  }
  return $swapped
}

# REGISTERS AT THEIR LOADS
# The registers reached from an instance's outputs through logic alone, up to depth levels.
proc fanout_registers {inst depth} {
  set found {}
  set visited [dict create [$inst getName] 1]
  set front [list $inst]
  for {set level 0} {$level < $depth && $front ne {}} {incr level} {
    set next {}
    foreach driver $front {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[dict exists $visited [$cell getName]] || ![$load isInputSignal]} {
            continue
          }
          dict set visited [$cell getName] 1
          if {[[$cell getMaster] isBlock] || [regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} {
            lappend found $cell
          } else {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Each register that the patterns name stands at the centre of the registers that it feeds, and
# is held there while the rest is placed. Returns the registers moved.
proc place_registers_at_loads {patterns} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set loads [fanout_registers $inst 40]
    if {$loads eq {}} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] old_x old_y
    puts [format "place: %s from (%.1f, %.1f) to (%.1f, %.1f) um, the centre of %d registers" [$inst getName] \
      [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend moved $inst
  }
  return $moved
}

# ROUTING BLOCKAGES
# Each line of the file gives a layer and a rectangle in um that the routes keep out of.
proc block_routing {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr count
  }
  close $handle
  return $count
}

# PLACEMENT BLOCKAGES
# Each line of the file gives a rectangle in um that cells keep out of. Cells held in place keep
# their places, and the rectangles go round them.
proc box_minus {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
  if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
  set low [expr {max($y1, $cy1)}]
  set high [expr {min($y2, $cy2)}]
  if {$cx1 > $x1} { lappend pieces [list $x1 $low $cx1 $high] }
  if {$cx2 < $x2} { lappend pieces [list $cx2 $low $x2 $high] }
  return $pieces
}

proc block_placement {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line x1 y1 x2 y2
    set boxes [list [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]]
    foreach cut $placed {
      set left {}
      foreach box $boxes {
        lappend left {*}[box_minus $box $cut]
      }
      set boxes $left
    }
    foreach box $boxes {
      odb::dbBlockage_create $block {*}$box
      incr count
    }
  }
  close $handle
  return $count
}

# The blockages come out again before the abstract is written, since the level above reads every
# obstruction of the abstract as metal.
proc unblock_routing {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set listed [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    dict set listed [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] 1
  }
  close $handle
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $listed $key]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [dict size $listed]} {
    error "unblock_routing: removed $removed of the [dict size $listed] blockages in $file"
  }
  return $removed
}
