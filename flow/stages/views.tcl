source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/views/parasitics.tcl

# Each corner's view is written in a session of its own, so that no other corner's delays leak into it.
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEWS_FROM)
set views_dir $build_dir/views
file mkdir $views_dir
load_stage $stage [list $corner]
set block [ord::get_db_block]

# CONSTRAINTS
# Behind a clock tree the port delays count from the registers' mean clock arrival.
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $views_dir/views.sdc
source $rc_script
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Only a stage that was never routed is timed on placement estimates.
set parasitics [stage_parasitics $build_dir $stage $corner]
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  puts "views: $stage has no extraction, so the $corner view rests on placement estimates"
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib

# ABSTRACT, OUTLINE AND PIN ORDER
if {$corner eq "slow"} {
  if {[info exists ::env(FLOW_ROUTING_BLOCKAGES)]} {
    puts "views: [unblock_routing $::env(FLOW_ROUTING_BLOCKAGES)] routing blockages taken out"
  }
  write_abstract_lef $views_dir/$level.abstract.lef

  set dbu [$block getDbUnitsPerMicron]
  set corners [lmap point [[$block getDieAreaPolygon] getPoints] {
    list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
  }]
  if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
  }
  set outline [open $views_dir/$level.outline w]
  foreach point $corners {
    puts $outline [format "%.3f %.3f" {*}$point]
  }
  close $outline

  # Each edge of the outline is named by the side that it faces. An edge that lies inside the
  # bounding box, such as the sides of the top's notch, gets the prefix notch_.
  set xs [lmap point $corners {lindex $point 0}]
  set ys [lmap point $corners {lindex $point 1}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set twice_area 0.0
  foreach point $corners next [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
    set twice_area [expr {$twice_area + [lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]}]
  }
  set edges {}
  foreach point $corners next [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
    lassign $point x0 y0
    lassign $next x1 y1
    if {$x0 == $x1} {
      set side [expr {(($y1 > $y0) == ($twice_area > 0)) ? "east" : "west"}]
      set on_box [expr {$x0 == [lindex $box 0] || $x0 == [lindex $box 2]}]
    } else {
      set side [expr {(($x1 > $x0) == ($twice_area > 0)) ? "south" : "north"}]
      set on_box [expr {$y0 == [lindex $box 1] || $y0 == [lindex $box 3]}]
    }
    if {!$on_box} {
      set side notch_$side
    }
    lappend edges [list $side [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  }

  # One line per signal pin shape: name, edge, layer, offset of its centre along the edge from the
  # west or south end, and the centre, all in microns.
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
        set nearest {}
        foreach edge $edges {
          lassign $edge side left bottom right top
          set dx [expr {max($left - $x, 0, $x - $right)}]
          set dy [expr {max($bottom - $y, 0, $y - $top)}]
          set distance [expr {hypot($dx, $dy)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set offset [expr {$left == $right ? $y - $bottom : $x - $left}]
            set nearest [list $distance $side $offset]
          }
        }
        lappend pins [list [$bterm getName] [lindex $nearest 1] [[$shape getTechLayer] getName] [lindex $nearest 2] $x $y]
      }
    }
  }
  set order [open $views_dir/$level.pins w]
  puts $order "# pin edge layer offset x y"
  foreach pin [lsort -index 1 [lsort -real -index 3 $pins]] {
    puts $order [format "%s %s %s %.3f %.3f %.3f" {*}$pin]
  }
  close $order
}
