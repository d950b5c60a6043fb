set tie_high_cell sg13g2_tiehi

# REGIONS
# Boxes in microns. The partition's logic band is the span of its rows. The top's regions lie
# between its partitions, found by their slots, with the ingress block at the west end of the band.
proc spare_region_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::partition_slots]} {
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    return [dict create band [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}]]
  }

  set slots [dict create]
  dict for {name slot} $::partition_slots {
    set box [[$block findInst $name] getBBox]
    dict set slots [lrange $slot 0 1] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
  }
  lassign [dict get $slots {west 0}] west_x south_y spine_x band_y
  lassign [dict get $slots {west 1}] - band_top - core_top
  lassign [dict get $slots {south 0}] arm_x - channel_x arm_top
  lassign [dict get $slots {south 1}] channel_end - core_right -
  set ingress_end [expr {$west_x + $::ingress_length}]
  return [dict create \
    spine [list $spine_x $south_y $arm_x $core_top] \
    ingress [list $west_x $band_y $ingress_end $band_top] \
    band [list $ingress_end $band_y $spine_x $band_top] \
    strip [list $arm_x $arm_top $core_right [expr {$arm_top + $::strip_height}]] \
    channel [list $channel_x $south_y $channel_end $arm_top]]
}

# FREE SITES
# Every row with the stretches that cells already hold for good: fixed and firm cells, and hard
# blockages. Cells that are only placed move in the next placement and do not count.
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [dict create x1 [$box xMin] x2 [$box xMax] y1 [$box yMin] y2 [$box yMax] \
      site [[$row getSite] getWidth] orient [$row getOrient] taken {}]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend taken [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend taken [$blockage getBBox]
    }
  }
  foreach box $taken {
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row [lindex $rows $index]
      if {[$box yMin] < [dict get $row y2] && [$box yMax] > [dict get $row y1]
          && [$box xMin] < [dict get $row x2] && [$box xMax] > [dict get $row x1]} {
        dict lappend row taken [list [$box xMin] [$box xMax]]
        lset rows $index $row
      }
    }
  }
  return $rows
}

proc spare_site_free {row x width soft} {
  foreach span [dict get $row taken] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  foreach box $soft {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && [dict get $row y1] < $y2 && [dict get $row y2] > $y1} {
      return 0
    }
  }
  return 1
}

# A region whose rows all lie under soft blockages is wiring, which its own clusters may use. A
# cluster in a logic region keeps out of the soft blockages in and around it.
proc spare_wiring_region {rows box soft} {
  lassign $box x1 y1 x2 y2
  foreach row $rows {
    set middle [expr {([dict get $row y1] + [dict get $row y2]) / 2.0}]
    if {$middle <= $y1 || $middle >= $y2 || [dict get $row x2] <= $x1 || [dict get $row x1] >= $x2} {
      continue
    }
    set low [expr {max([dict get $row x1], $x1)}]
    set high [expr {min([dict get $row x2], $x2)}]
    set covered 0
    foreach area $soft {
      lassign $area sx1 sy1 sx2 sy2
      if {$sx1 <= $low && $sx2 >= $high && $sy1 <= [dict get $row y1] && $sy2 >= [dict get $row y2]} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# The free site nearest to the target, by Manhattan distance from the cell's centre, in the rows of
# the region's box. Returns the row's index and x, or an empty list.
proc spare_site {rows box target width soft} {
  lassign $box x1 y1 x2 y2
  lassign $target tx ty
  set order {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set middle [expr {([dict get $row y1] + [dict get $row y2]) / 2.0}]
    if {$middle > $y1 && $middle < $y2 && [dict get $row x2] > $x1 && [dict get $row x1] < $x2} {
      lappend order [list [expr {abs($middle - $ty)}] $index]
    }
  }
  set best {}
  set best_distance 1e18
  foreach item [lsort -real -index 0 $order] {
    lassign $item dy index
    if {$dy >= $best_distance} {
      break
    }
    set row [lindex $rows $index]
    set site [dict get $row site]
    set origin [dict get $row x1]
    set low [expr {int(ceil(double(max($origin, $x1) - $origin) / $site))}]
    set high [expr {int(floor(double(min([dict get $row x2], $x2) - $width - $origin) / $site))}]
    set nearest [expr {int(round(($tx - $width / 2.0 - $origin) / $site))}]
    for {set step 0} {$step * $site + $dy < $best_distance} {incr step} {
      if {$nearest - $step < $low && $nearest + $step > $high} {
        break
      }
      foreach k [lsort -unique [list [expr {$nearest - $step}] [expr {$nearest + $step}]]] {
        if {$k < $low || $k > $high} {
          continue
        }
        set x [expr {$origin + $k * $site}]
        set distance [expr {abs($x + $width / 2.0 - $tx) + $dy}]
        if {$distance < $best_distance && [spare_site_free $row $x $width $soft]} {
          set best [list $index $x]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# CLUSTERS
# Each cluster is the mix's cells and their tie cells, packed on free sites around a point given
# as fractions of its region's box, and held firm there. Inputs go to tie-low cells, the pins of
# spare_high_pins to tie-high cells, each tie cell driving spare_tie_fanout pins at most, and
# outputs stay open. A flip-flop's clock pin joins spare_flop_clock where that names a port.
proc place_spares {clusters mixes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [spare_region_boxes]
  set rows [spare_rows]
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set clock_net NULL
  if {$::spare_flop_clock ne ""} {
    set clock_net [[$block findBTerm $::spare_flop_clock] getNet]
  }

  set report [open $::reports_dir/spares.txt w]
  set kept {}
  set free_flops {}
  set counts [dict create]
  foreach cluster $clusters {
    lassign $cluster region mix fx fy
    dict incr counts $region
    set name spare_${region}_[dict get $counts $region]
    lassign [lmap value [dict get $boxes $region] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set box [list $x1 $y1 $x2 $y2]
    set target [list [expr {$x1 + $fx * ($x2 - $x1)}] [expr {$y1 + $fy * ($y2 - $y1)}]]

    set avoid [expr {[spare_wiring_region $rows $box $soft] ? {} : $soft}]

    # CELLS AND TIES
    set cells {}
    foreach {master_name count} [dict get $mixes $mix] {
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend cells [odb::dbInst_create $block [$db findMaster $master_name] ${name}_[llength $cells]]
      }
    }
    set low {}
    set high {}
    set flops 0
    foreach inst $cells {
      set flop [regexp $::scan_flop_pattern [[$inst getMaster] getName]]
      incr flops $flop
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin eq "CLK" && $clock_net ne "NULL"} {
          $iterm connect $clock_net
        } elseif {$pin in $::spare_high_pins} {
          lappend high $iterm
        } else {
          lappend low $iterm
        }
      }
      if {!$flop || $clock_net eq "NULL"} {
        lappend kept [$inst getName]
      } else {
        lappend free_flops [$inst getName]
      }
    }
    set ties {}
    foreach {kind pins master_name} [list low $low $::tie_low_cell high $high $::tie_high_cell] {
      set needed [expr {([llength $pins] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
      for {set tie 0} {$tie < $needed} {incr tie} {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_tie_${kind}_$tie]
        set net [odb::dbNet_create $block ${name}_${kind}_$tie]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        foreach iterm [lrange $pins [expr {$tie * [llength $pins] / $needed}] [expr {($tie + 1) * [llength $pins] / $needed - 1}]] {
          $iterm connect $net
        }
        lappend ties $inst
        lappend kept [$inst getName] [$net getName]
      }
    }

    # PLACEMENT
    foreach inst [concat $cells $ties] {
      set width [[$inst getMaster] getWidth]
      set site [spare_site $rows $box $target $width $avoid]
      if {$site eq {}} {
        error "spares: no free site for [$inst getName] in the $region"
      }
      lassign $site index x
      set row [lindex $rows $index]
      $inst setOrient [dict get $row orient]
      $inst setLocation $x [dict get $row y1]
      $inst setPlacementStatus FIRM
      dict lappend row taken [list $x [expr {$x + $width}]]
      lset rows $index $row
    }
    puts $report [format "%s %s %s at %.2f %.2f: %d cells, %d flip-flops, %d tie cells" $name $region $mix \
      [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}] [llength $cells] $flops [llength $ties]]
  }
  close $report

  # Timing repair would size or remove gates with open outputs, so they are kept as they are. A
  # flip-flop on the clock stays free, because the tree builder stops on a kept clock pin.
  set_dont_touch $kept
  puts "spares: [llength $clusters] clusters in [dict size $counts] regions, [llength $free_flops] flip-flops on the clock"
}
