# HOLD REPAIR
# With both corners loaded, the router's own hold repair counts misses that no scene of the same
# session shows. On release 1.1's routed partition it counted 355 endpoints under 80 ps with a
# worst of -0.390 ns, at an SRAM data pin that the fast scene times at +0.149 ns, while every scene
# read +0.072 ns or more. The repair by scene takes each endpoint's slack from the scenes
# themselves, pads only those under the margin with one delay cell at a time in front of the
# endpoint, and keeps a cell only where setup at every scene stays above the setup margin.
proc repair_hold {margin setup_margin stage} {
  if {$::hold_repair eq "router"} {
    repair_timing -hold -hold_margin $margin
    return
  }
  repair_hold_by_scene $margin $setup_margin $stage
}

proc endpoint_slack {pin side} {
  set pin [dict get $::hold_pins $pin]
  set worst 1e9
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay $side -to $pin -scene $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc hold_misses {margin} {
  set misses [dict create]
  set ::hold_pins [dict create]
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [get_property $path endpoint]]
      dict set ::hold_pins $pin [get_property $path endpoint]
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

# A miss of the margin alone is padded only while setup keeps the setup margin. A real miss may
# take setup down to zero.
proc setup_floor {hold_slack setup_margin} {
  if {$hold_slack < 0} {
    return 0.0
  }
  return $setup_margin
}

proc insert_hold_cell {pin cell stage} {
  return [get_full_name [insert_buffer -load_pins [list [dict get $::hold_pins $pin]] -buffer_cell $cell \
    -buffer_name hold_${stage}_ -net_name hold_${stage}_net_]]
}

proc repair_hold_by_scene {margin setup_margin stage} {
  set inserted 0
  set refused [dict create]
  set report [open $::reports_dir/$stage.hold_repair.rpt w]
  for {set round 1} {$round <= 6} {incr round} {
    set misses [hold_misses $margin]
    puts $report "round $round: [dict size $misses] endpoints under $margin ns"
    if {[dict size $misses] == 0} {
      break
    }
    set round_inserted 0
    dict for {pin slack} [lsort -stride 2 -index 1 -real $misses] {
      if {[dict exists $refused $pin]} {
        continue
      }
      set floor [setup_floor $slack $setup_margin]
      if {[get_property [dict get $::hold_pins $pin] is_port]} {
        dict set refused $pin "output port"
        continue
      }
      set kept ""
      set largest [lindex $::hold_delay_cells end]
      foreach cell $::hold_delay_cells {
        set name [insert_hold_cell $pin $cell $stage]
        if {[endpoint_slack $pin max] < $floor} {
          remove_buffers [get_cells $name]
          if {$kept ne ""} {
            insert_hold_cell $pin $kept $stage
          }
          break
        }
        set kept $cell
        if {[endpoint_slack $pin min] >= $margin || $cell eq $largest} {
          break
        }
        remove_buffers [get_cells $name]
      }
      if {$kept eq ""} {
        dict set refused $pin "setup would fall under $floor ns"
        continue
      }
      incr round_inserted
      puts $report [format "  %-70s %7.3f  %s" $pin $slack $kept]
    }
    incr inserted $round_inserted
    if {$round_inserted == 0} {
      break
    }
  }
  dict for {pin reason} $refused {
    puts $report "left: $pin ($reason)"
  }
  close $report
  puts "$stage: $inserted hold cells by scene, [dict size $refused] endpoints left"
  return $inserted
}
