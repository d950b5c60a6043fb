# DECAP ROWS
# A wiring region holds only repeaters, so plain fill takes nearly all its sites and its Activ
# reads about 21%, against the kit's 25% for any 800 um window. Every other row of such a region,
# from its lowest row, takes decap cells in each free stretch, the widest first. The rows between
# stay free for the repeaters that the ECO may add. Runs before detailed routing, where decap is
# clean (see the decap cells in kit.tcl). Returns the number of cells added.
proc fill_rows_with_decap {box masters prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2

  set rows {}
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= $y1 && [$bbox yMax] <= $y2 && [$bbox xMax] > $x1 && [$bbox xMin] < $x2} {
      lappend rows [list [$bbox yMin] $row]
    }
  }
  if {$rows eq {}} {
    error "decap rows: no row inside $box"
  }
  set rows [lsort -integer -index 0 $rows]

  # Stretches already taken in the chosen rows: every placed cell, and hard blockages.
  set chosen [dict create]
  for {set index 0} {$index < [llength $rows]} {incr index 2} {
    dict set chosen [lindex $rows $index 0] [list [lindex $rows $index 1] {}]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend taken [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend taken [$blockage getBBox]
    }
  }
  set height [[lindex $rows 0 1] getBBox]
  set row_height [expr {[$height yMax] - [$height yMin]}]
  foreach bbox $taken {
    if {[$bbox xMax] <= $x1 || [$bbox xMin] >= $x2 || [$bbox yMax] <= $y1 || [$bbox yMin] >= $y2} {
      continue
    }
    dict for {y entry} $chosen {
      if {[$bbox yMin] < $y + $row_height && [$bbox yMax] > $y} {
        lset entry 1 end+1 [list [$bbox xMin] [$bbox xMax]]
        dict set chosen $y $entry
      }
    }
  }

  set widths {}
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "decap rows: no cell $name"
    }
    lappend widths [list [$master getWidth] $master]
  }
  set widths [lsort -integer -decreasing -index 0 $widths]

  set added 0
  set serial 0
  dict for {y entry} $chosen {
    lassign $entry row spans
    set bbox [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$bbox xMin]
    set low [expr {$origin + int(ceil(double(max($x1, $origin) - $origin) / $site)) * $site}]
    set high [expr {$origin + int(floor(double(min($x2, [$bbox xMax]) - $origin) / $site)) * $site}]
    set x $low
    foreach span [lsort -integer -index 0 [concat $spans [list [list $high $high]]]] {
      lassign $span start end
      set start [expr {min($start, $high)}]
      while {$x < $start} {
        set placed 0
        foreach item $widths {
          lassign $item width master
          if {$x + $width <= $start} {
            while {[$block findInst $prefix$serial] ne "NULL"} {
              incr serial
            }
            set inst [odb::dbInst_create $block $master $prefix$serial]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + $width}]
            incr added
            set placed 1
            break
          }
        }
        if {!$placed} {
          break
        }
      }
      if {$end > $x} {
        set x [expr {$origin + int(ceil(double($end - $origin) / $site)) * $site}]
      }
    }
  }
  return $added
}
