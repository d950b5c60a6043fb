proc overlap_area {a b} {
  set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Area that logic may use: the rows left after the macros cut them, less the hard blockages over them.
proc free_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows $box
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    foreach row $rows {
      set area [expr {$area - [overlap_area [$blockage getBBox] $row]}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp $::scan_flop_pattern [$master getName]] || [regexp $::plain_flop_pattern [$master getName]]} {
      incr flops
    }
  }
  return [dict create cells $cells flops $flops cell_area_um2 $area macro_area_um2 $macro_area]
}

# Markers in a report of the router's checker or the global router's congestion, one a violation.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# Worst and total negative slack over the flow's scenes, or over all without them. A session also
# keeps the scenes of its corners, which carry no constraints of their own and stay out.
proc worst_slack_over {scenes side} {
  if {$scenes eq {}} {
    return [worst_slack $side]
  }
  return [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack $side -scene $scene}]]
}

proc total_slack_over {scenes side} {
  if {$scenes eq {}} {
    return [total_negative_slack $side]
  }
  return [tcl::mathop::+ {*}[lmap scene $scenes {total_negative_slack $side -scene $scene}]]
}

# CONSTRAINT AND LAYOUT FAULTS
# Each count below lists what it found in NAME.faults.rpt.
proc count_unconstrained {report} {
  if {[tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints}]} {
    return 0
  }
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> listed]} {
    error "check_setup gave no count of unconstrained endpoints: $text"
  }

  # A partition's raw reset pin has only its release check in the partition's timing model, and
  # its arrival is bounded by set_max_delay from a port without a clock. check_setup lists such a
  # pin although the release is timed, so it counts here only where its rising edge is untimed.
  set count 0
  set names {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    } else {
      set listing 0
    }
  }
  if {[llength $names] != $listed} {
    error "check_setup listed [llength $names] endpoints under a count of $listed"
  }
  foreach name $names {
    set release_slack INF
    if {[release_only_pin $name]} {
      set release_slack [get_property [get_pins $name] slack_max_rise]
    }
    if {$release_slack ne "INF" && $release_slack < 1e29} {
      puts $report "  $name release timed, slack [format %.3f $release_slack] ns"
    } else {
      puts $report "  $name unconstrained"
      incr count
    }
  }
  puts $report "$count unconstrained endpoints"
  return $count
}

proc release_only_pin {name} {
  if {![info exists ::release_only_pins]} {
    return 0
  }
  foreach pattern $::release_only_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Endpoints without a timing check, in every mode that the stage times.
proc unconstrained_endpoints {report} {
  if {![info exists ::scenes]} {
    return [count_unconstrained $report]
  }
  set current [sta::cmd_mode_name]
  set count 0
  foreach sdc $::env(FLOW_MODES) {
    set_mode [mode_name $sdc]
    puts $report "mode [mode_name $sdc]"
    incr count [count_unconstrained $report]
  }
  set_mode $current
  return $count
}

# Object names in the constraints that match nothing, counted from the warnings of a second read.
# A stage with modes reads each mode's files into a mode of its own, which no scene times. A stage
# without modes reads its files again into its only mode, which leaves the same constraints, because
# the first read into a new mode would drop them.
proc unmatched_constraints {report} {
  set margins $::flow_root/flow/$::level/margins.sdc
  set reads {}
  if {[info exists ::scenes]} {
    foreach sdc $::env(FLOW_MODES) {
      set mode unmatched_[mode_name $sdc]
      lappend reads [list read_sdc -mode $mode $sdc]
      if {[file exists $margins]} {
        lappend reads [list read_sdc -mode $mode $margins]
      }
    }
  } else {
    foreach sdc $::env(FLOW_SDC) {
      lappend reads [list read_sdc $sdc]
    }
    if {[file exists $margins]} {
      lappend reads [list read_sdc $margins]
    }
  }

  set current [sta::cmd_mode_name]
  set count 0
  foreach command $reads {
    tee -quiet -variable text $command
    foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\..*$} $text] {
      puts $report "[lindex $command end]: $line"
      incr count
    }
  }
  set_mode $current
  return $count
}

proc point_in_outline {x y points} {
  set inside 0
  foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2))
        || ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
      return 1
    }
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# A box lies in a rectilinear die when its corners do and no corner of the die lies inside it.
proc box_in_outline {box points} {
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]] {
    if {![point_in_outline $x $y $points]} {
      return 0
    }
  }
  foreach point $points {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 0
    }
  }
  return 1
}

# Macros that are unplaced, off the manufacturing grid, outside the die or over another macro.
proc illegal_macros {report} {
  set block [ord::get_db_block]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set outline [[$block getDieAreaPolygon] getPoints]
  if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set count 0
  foreach inst $macros {
    set faults {}
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults unplaced
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "origin ($x $y) off the grid of $grid units"
    }
    if {![box_in_outline $box $outline]} {
      lappend faults "outside the die"
    }
    foreach other $macros {
      if {$other ne $inst && [overlap_area $box [$other getBBox]] > 0} {
        lappend faults "over [$other getName]"
      }
    }
    if {$faults ne {}} {
      puts $report "macro [$inst getName]: [join $faults {, }]"
      incr count
    }
  }
  return $count
}

proc unconnected_supply_pins {report} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        puts $report "supply pin [$inst getName]/[[$iterm getMTerm] getName] on no supply net"
        incr count
      }
    }
  }
  return $count
}

# Signal nets with two pins or more and no wire. Before detailed routing no net has a wire, so the
# count is returned empty for a layout without any.
proc unrouted_nets {report} {
  set wired 0
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
      incr wired
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open [$net getName]
    }
  }
  if {$wired == 0} {
    return {}
  }
  foreach net $open {
    puts $report "net $net has no wire"
  }
  return [llength $open]
}

# Figures go to NAME.summary as one "key value" a line, and paths to NAME.setup.rpt and NAME.hold.rpt.
# A stage may add figures of its own, such as its router violations, as a dict.
proc report_stage {name {extra {}}} {
  set prefix $::reports_dir/$name
  set figures [dict merge [cell_figures] $extra]
  set free [free_area_um2]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict set figures die_um [format "%.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  dict set figures free_area_um2 [format %.0f $free]
  dict set figures utilization_pct [format %.1f [expr {100.0 * [dict get $figures cell_area_um2] / $free}]]
  dict set figures cell_area_um2 [format %.0f [dict get $figures cell_area_um2]]
  dict set figures macro_area_um2 [format %.0f [dict get $figures macro_area_um2]]
  set flow_scenes {}
  set scenes {}
  if {[info exists ::scenes]} {
    set flow_scenes $::scenes
    set scenes [list -scenes $::scenes]
  }
  dict set figures setup_wns_ns [format %.3f [worst_slack_over $flow_scenes -max]]
  dict set figures setup_tns_ns [format %.3f [total_slack_over $flow_scenes -max]]
  dict set figures hold_wns_ns [format %.3f [worst_slack_over $flow_scenes -min]]
  dict set figures hold_tns_ns [format %.3f [total_slack_over $flow_scenes -min]]
  if {[info exists ::scenes]} {
    foreach scene $::scenes {
      dict set figures setup_wns_${scene}_ns [format %.3f [worst_slack -max -scene $scene]]
      dict set figures setup_tns_${scene}_ns [format %.3f [total_negative_slack -max -scene $scene]]
      dict set figures hold_wns_${scene}_ns [format %.3f [worst_slack -min -scene $scene]]
      dict set figures hold_tns_${scene}_ns [format %.3f [total_negative_slack -min -scene $scene]]
    }
  }

  report_checks {*}$scenes -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input} -digits 3 > $prefix.setup.rpt
  report_checks {*}$scenes -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input} -digits 3 > $prefix.hold.rpt
  report_check_types {*}$scenes -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

  # FAULTS
  # These come after the timing reports, so that the second read of the constraints cannot touch them.
  set faults [open $prefix.faults.rpt w]
  dict set figures unconstrained_endpoints [unconstrained_endpoints $faults]
  dict set figures unmatched_constraints [unmatched_constraints $faults]
  dict set figures illegal_macros [illegal_macros $faults]
  dict set figures unconnected_supply_pins [unconnected_supply_pins $faults]
  set unrouted [unrouted_nets $faults]
  if {$unrouted ne {}} {
    dict set figures unrouted_nets $unrouted
  }
  close $faults

  set summary [open $prefix.summary w]
  dict for {key value} $figures {
    puts $summary "$key $value"
    puts "$name $key $value"
  }
  close $summary
}

# CLOCK NETWORK
# The nets reached from a clock port through buffers, inverters and clock gates, and the register
# and macro clock pins at their ends.
proc clock_network {port} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set nets {}
  set sinks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp $::scan_flop_pattern [$master getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $nets $sinks]
}

proc pin_property {iterm property} {
  return [get_property [get_pins [$iterm getName]] $property]
}

proc pin_slew {iterm} {
  return [expr {max([pin_property $iterm slew_max_rise], [pin_property $iterm slew_max_fall])}]
}

# One line per clock in NAME.clock.rpt: tree cells, the largest fanout of a tree net, the slowest
# edge at any pin of the tree, and the spread of the register arrivals, all at the slow corner. Every net over max_fanout and every pin over max_slew is listed. A net over max_fanout
# fails the stage, since the kit's limit holds at every corner. Sign-off holds the clock slew at the
# typical corner, so a pin over max_slew at the slow corner is only listed.
proc report_clock_network {name ports max_fanout max_slew} {
  set report [open $::reports_dir/$name.clock.rpt w]
  set fanout_faults 0
  set slew_faults 0
  foreach port $ports {
    lassign [clock_network $port] nets sinks
    set worst_fanout 0
    set worst_slew 0.0
    foreach net $nets {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] > $worst_fanout} {
        set worst_fanout [llength $loads]
        set fanout_net [$net getName]
      }
      if {[llength $loads] > $max_fanout} {
        puts $report "$port net [$net getName] drives [llength $loads] pins, over $max_fanout"
        incr fanout_faults
      }
      foreach iterm $loads {
        set slew [pin_slew $iterm]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set slew_pin [$iterm getName]
        }
        if {$slew > $max_slew} {
          puts $report "$port pin [$iterm getName] slew [format %.3f $slew] ns, over $max_slew"
          incr slew_faults
        }
      }
    }
    set late {}
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        puts $report [format "%s macro %s arrival %.3f" $port [$iterm getName] [pin_property $iterm arrival_max_rise]]
        continue
      }
      lappend late [pin_property $iterm arrival_max_rise]
    }
    set late [lsort -real $late]
    set line [format "%s sinks %d nets %d fanout %d (%s) slew %.3f (%s)" $port [llength $sinks] \
      [llength $nets] $worst_fanout $fanout_net $worst_slew $slew_pin]
    append line [format " registers %.3f to %.3f spread %.3f" \
      [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
    puts $report $line
    puts "$name clock $line"
  }
  puts $report "nets over $max_fanout loads $fanout_faults, pins over $max_slew ns $slew_faults"
  puts "$name clock nets over $max_fanout loads $fanout_faults, pins over $max_slew ns $slew_faults"
  close $report
  if {$fanout_faults > 0} {
    error "$name: $fanout_faults clock nets over $max_fanout loads, see $name.clock.rpt"
  }
}

# CLOCK SPREAD
# The spread of one clock's register arrivals at the slow corner, by the branches that make it, in
# NAME.spread.rpt: the registers' mean, earliest and latest, the path of tree cells from the pin to
# the earliest and to the latest register with the arrival at each cell's output, the cell where
# the two paths part and the spread under each of its branches, and the arrivals of the groups of
# registers named in groups (a list of name and pattern pairs) against the mean.
proc report_clock_spread {name port groups} {
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm $port] getNet] {}]]
  set sinks {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net path
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp $::scan_flop_pattern [$master getName]]} {
        lappend sinks [list [pin_property $iterm arrival_max_rise] [$inst getName] $path]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [concat $path [list $inst]]]
        }
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "$name: no registers on $port"
  }
  set sinks [lsort -real -index 0 $sinks]
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 0]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set early [lindex $sinks 0]
  set late [lindex $sinks end]
  set report [open $::reports_dir/$name.spread.rpt w]
  puts $report [format "%s registers %d mean %.3f earliest %.3f latest %.3f spread %.3f ns at the slow corner" \
    $port [llength $sinks] $mean [lindex $early 0] [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}]]
  foreach {label sink} [list earliest $early latest $late] {
    puts $report "$label register [lindex $sink 1] [format %.3f [lindex $sink 0]], from the pin:"
    foreach inst [lindex $sink 2] {
      set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
      puts $report [format "  %-40s %-16s out %.3f" [$inst getName] [[$inst getMaster] getName] \
        [pin_property $output arrival_max_rise]]
    }
  }
  # The last cell that both paths pass, and the registers under each of its outputs' loads.
  set common -1
  foreach a [lindex $early 2] b [lindex $late 2] {
    if {$a eq "" || $b eq "" || $a ne $b} {
      break
    }
    incr common
  }
  if {$common >= 0} {
    set parting [lindex $early 2 $common]
    puts $report "the paths part after [$parting getName]; registers under each of its branches:"
    set branches [dict create]
    foreach sink $sinks {
      set path [lindex $sink 2]
      if {[lindex $path $common] ne $parting} {
        continue
      }
      set branch [expr {[llength $path] > $common + 1 ? [[lindex $path [expr {$common + 1}]] getName] : "(direct)"}]
      dict lappend branches $branch [lindex $sink 0]
    }
    dict for {branch times} $branches {
      set times [lsort -real $times]
      puts $report [format "  %-40s registers %5d from %.3f to %.3f mean %.3f" $branch [llength $times] \
        [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
  puts $report "groups against the mean:"
  foreach {group pattern} $groups {
    set times {}
    foreach sink $sinks {
      if {[string match $pattern [lindex $sink 1]]} {
        lappend times [lindex $sink 0]
      }
    }
    if {[llength $times] == 0} {
      error "$name: no register of group $group ($pattern)"
    }
    set times [lsort -real $times]
    puts $report [format "  %-12s registers %5d from %+.3f to %+.3f mean %+.3f" $group [llength $times] \
      [expr {[lindex $times 0] - $mean}] [expr {[lindex $times end] - $mean}] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]]
  }
  close $report
}
