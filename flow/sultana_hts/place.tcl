# PARTITION PIN BUFFERS
# Every signal pin of a partition but its clocks gets a buffer beside it: a driver for each input,
# so that the pin sees the slew of the budget's driving cell, and a receiver for each output, so
# that the pin carries about the budget's load. The buffers are placed by hand in the rows next to
# the pins and held there, because the legalizer and the placement's later passes pull each of them
# along its long wire, far from the pin. They are kept out of timing repair, which would size them
# down or take them out again. The short net between each buffer and its pin is held as well, so
# that hold repair puts its delay cells beyond the buffer and the pin keeps the budget's edge and
# load. The antenna diodes beside the pins join these nets all the same.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffer_width [[[ord::get_db] findMaster $partition_pin_buffer_cell] getWidth]
set row_height [[[lindex [$block getRows] 0] getBBox] getDY]

# Rows by their lower edge, with the spans that cells held in place already take in them.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_at {block y x} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

# The nearest free place in the rows beside a pin, stepping away from the edge and then to the rows
# above and below: {x y orient} in database units.
proc place_beside {inst iterm} {
  global block dbu pin_buffer_width row_height taken partition_pin_buffer_gap partition_pin_buffer_reach
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set gap [expr {round($partition_pin_buffer_gap * $dbu)}]
  set probe [expr {$west ? $edge - $gap : $edge + $gap}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set row [row_at $block [expr {$pin_y + $step * $row_height}] $probe]
    if {$row eq ""} {
      continue
    }
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$row_box yMin]
    for {set reach 0} {$reach < $partition_pin_buffer_reach * $dbu} {incr reach $site} {
      set x [expr {$west ? $edge - $gap - $pin_buffer_width - $reach : $edge + $gap + $reach}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
      if {$x < [$row_box xMin] || $x + $pin_buffer_width > [$row_box xMax]} {
        break
      }
      set free 1
      foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
        lassign $span low high
        if {$x < $high && $x + $pin_buffer_width > $low} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend taken $row_y [list $x [expr {$x + $pin_buffer_width}]]
        return [list $x [$row_box yMin] [$row getOrient]]
      }
    }
  }
  error "place: no room for a buffer beside [$inst getName]/[[$iterm getMTerm] getName]"
}

set drivers 0
set receivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$mterm getName] in $clock_ports} {
      continue
    }
    set place [place_beside $inst $iterm]
    set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[$mterm getName]" _]
    if {[$mterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -load_pins [list "[$inst getName]/[$mterm getName]"] \
        -buffer_cell $partition_pin_buffer_cell -buffer_name drive_$name -net_name drive_$name]
      [$iterm getNet] setDoNotTouch 1
      incr drivers
    } else {
      set buffer [insert_buffer -net [$net getName] -buffer_cell $partition_pin_buffer_cell \
        -buffer_name receive_$name -net_name receive_$name]
      [$iterm getNet] setDoNotTouch 1
      incr receivers
    }
    set_dont_touch $buffer
    set pin_buffer [$block findInst [get_full_name $buffer]]
    lassign $place x y orient
    $pin_buffer setOrient $orient
    $pin_buffer setLocation $x $y
    $pin_buffer setPlacementStatus FIRM
  }
}
puts "place: $drivers drivers and $receivers receivers beside the partitions' pins"
