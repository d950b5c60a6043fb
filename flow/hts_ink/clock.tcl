# TREE
# Leaves take eight sinks at most, because the cells' fanout limit of 8 binds the tree as well. The
# tree's nets keep the normal width and spacing, since the band has no tracks to spare for wider ones.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size $clock_leaf_sinks \
  -sink_clustering_max_diameter $clock_leaf_diameter \
  -max_skew $clock_max_skew \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE NETS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [regexp $::scan_flop_pattern [$master getName]]}]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc cell_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# LATER REGISTER CLOCKS
# A grade may clock the registers later from the clk pin than the tree does (clock_root_delay, in
# ns at the slow corner). Buffers go in between the pin and the tree's root, one at a time, until
# the registers' mean arrival has moved by that much, to within half a buffer's delay. Each stands
# beside the root, and the bank clock pins may tap the clock above them.
proc register_mean_arrival {port} {
  set total 0.0
  set count 0
  foreach iterm [lindex [clock_network $port] 1] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [pin_property $iterm arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

if {$clock_root_delay > 0} {
  set root_report [open $reports_dir/clock_root.txt w]
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set root [[lindex [net_loads $port_net] 0] getInst]
  set root_box [$root getBBox]
  set before [register_mean_arrival clk]
  set moved 0.0
  set added 0
  while {$added < $clock_root_max_buffers} {
    set loads [net_loads $port_net]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [lmap load $loads {$load getName}]] \
      -location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu) + 3.78 * ($added + 1)}]] \
      -buffer_name clock_root -net_name clock_root
    estimate_parasitics -placement
    incr added
    set step [expr {[register_mean_arrival clk] - $before - $moved}]
    set moved [expr {$moved + $step}]
    puts $root_report [format "buffer %d: registers %.3f ns later" $added $moved]
    if {$moved >= $clock_root_delay - $step / 2.0} {
      break
    }
  }
  puts $root_report [format "clk registers' mean arrival %.3f ns from the tree, %.3f ns after %d buffers at the root" \
    $before [register_mean_arrival clk] $added]
  close $root_report
  if {$moved < $clock_root_delay / 2.0} {
    error "clock: the root's buffers moved the registers by only [format %.3f $moved] ns"
  }
}

# LONG BRANCHES
# The tree builder judges its wires on placement estimates, but the routed wires of a long branch
# across the band came out at up to twice their length and gave 0.26 ns edges at the far end. A net
# between tree cells that reaches further than clock_branch_reach is split in two groups of loads
# along the band, at their widest gap. Each group gets a buffer halfway to its farthest load, so
# every load of the net gains the same stage and the branch stays balanced.
set split_report [open $reports_dir/clock_branches.txt w]
set long_nets {}
foreach port $clock_ports {
  foreach net [lindex [clock_network $port] 0] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set loads [net_loads $net]
    set leaf [expr {[llength $loads] == 0}]
    foreach load $loads {
      if {[is_sink $load]} {
        set leaf 1
      }
    }
    if {$leaf} {
      continue
    }
    set origin [cell_center $driver]
    set reach [tcl::mathfunc::max {*}[lmap load $loads {distance $origin [cell_center $load]}]]
    if {[llength $loads] == 1 && $reach > $clock_line_reach} {
      lappend long_nets [list $net $reach]
    } elseif {[llength $loads] > 1 && $reach > $clock_branch_reach} {
      lappend long_nets [list $net $reach]
    }
  }
}

foreach item $long_nets {
  lassign $item net reach
  set origin [cell_center [net_driver $net]]
  set loads [lsort -real -index 1 [lmap load [net_loads $net] {list $load [lindex [cell_center $load] 0]}]]
  set cut [llength $loads]
  set widest 0.0
  for {set index 1} {$index < [llength $loads]} {incr index} {
    set gap [expr {[lindex $loads $index 1] - [lindex $loads [expr {$index - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set groups [list [lrange $loads 0 [expr {$cut - 1}]]]
  if {$cut < [llength $loads]} {
    lappend groups [lrange $loads $cut end]
  }

  foreach group $groups {
    set pins [lmap entry $group {lindex $entry 0}]
    set farthest [lindex [lsort -real -decreasing -index 1 \
      [lmap pin $pins {list $pin [distance $origin [cell_center $pin]]}]] 0 0]
    set far [cell_center $farthest]
    set total_y 0.0
    foreach pin $pins {
      set total_y [expr {$total_y + [lindex [cell_center $pin] 1]}]
    }
    set x [expr {([lindex $origin 0] + [lindex $far 0]) / 2.0}]
    set y [expr {([lindex $origin 1] + $total_y / [llength $pins]) / 2.0}]
    insert_buffer -buffer_cell $clock_branch_buffer -load_pins [get_pins [lmap pin $pins {$pin getName}]] \
      -location [list $x $y] -buffer_name clock_branch -net_name clock_branch
  }
  puts $split_report [format "%s reach %.0f um, %d loads in %d groups" [$net getName] $reach \
    [llength $loads] [llength $groups]]
}
estimate_parasitics -placement
close $split_report

# EARLY BANK CLOCK
# A bank's clock pin may lead the mean of its read-data registers by up to bank_clock_lead, because
# the read needs the time more than the address side does. The tree builder takes no latency on a
# pin, so the lead is set here. Each clock pin keeps a buffer of its own beside it, whose input
# moves up the tree a level at a time while the lead stays within the limit, or within the limit and
# bank_clock_overshoot. Where the tree made the pin earlier still, buffers go in front of it, which
# brings the lead to within a buffer's delay under the limit.
source $flow_root/flow/hts_ink/banks.tcl

proc capture_mean_arrival {bank} {
  set registers [capture_registers $bank]
  if {[llength $registers] == 0} {
    error "clock: no read-data registers found at [$bank getName]"
  }
  set total 0.0
  foreach item $registers {
    set total [expr {$total + [pin_property [[lindex $item 1] findITerm CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc bank_clock_lead {bank} {
  return [expr {[capture_mean_arrival $bank] - [pin_property [$bank findITerm A_CLK] arrival_max_rise]}]
}

set lead_report [open $reports_dir/bank_clock.txt w]
foreach bank [find_banks] {
  set pin [$bank findITerm A_CLK]
  set lead_before [bank_clock_lead $bank]

  set driver [net_driver [$pin getNet]]
  if {[llength [net_loads [$pin getNet]]] > 1 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    set box [$pin getBBox]
    insert_buffer -buffer_cell $bank_clock_buffer -load_pins [get_pins [$pin getName]] \
      -buffer_name bank_clock -net_name bank_clock \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    estimate_parasitics -placement
  }
  set own [[net_driver [$pin getNet]] getInst]

  set levels 0
  while {1} {
    set input [$own findITerm A]
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    set own_delay [expr {[pin_property $pin arrival_max_rise] - [pin_property $input arrival_max_rise]}]
    set arrival [expr {[pin_property [[$driver getInst] findITerm A] arrival_max_rise] + $own_delay}]
    if {[capture_mean_arrival $bank] - $arrival > $bank_clock_lead + $bank_clock_overshoot} {
      break
    }
    if {[llength [net_loads $net]] == 1} {
      set loads [llength [net_loads $upstream]]
    } else {
      set loads [expr {[llength [net_loads $upstream]] + 1}]
    }
    if {$loads > $clock_max_fanout} {
      break
    }
    $input disconnect
    $input connect $upstream
    if {[llength [net_loads $net]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    incr levels
  }

  set added 0
  while {[bank_clock_lead $bank] > $bank_clock_lead && $added < 4} {
    insert_buffer -buffer_cell $bank_clock_buffer -load_pins [get_pins [$pin getName]] \
      -buffer_name bank_clock -net_name bank_clock
    estimate_parasitics -placement
    incr added
  }

  puts $lead_report [format "%s lead %.3f ns from the tree, %.3f ns after %d levels up and %d buffers added" \
    [$bank getName] $lead_before [bank_clock_lead $bank] $levels $added]
}
close $lead_report
