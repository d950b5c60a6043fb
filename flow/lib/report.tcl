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

# Figures go to NAME.summary as one "key value" a line, and paths to NAME.setup.rpt and NAME.hold.rpt.
proc report_stage {name} {
  set prefix $::reports_dir/$name
  set figures [cell_figures]
  set free [free_area_um2]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict set figures die_um [format "%.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  dict set figures free_area_um2 [format %.0f $free]
  dict set figures utilization_pct [format %.1f [expr {100.0 * [dict get $figures cell_area_um2] / $free}]]
  dict set figures cell_area_um2 [format %.0f [dict get $figures cell_area_um2]]
  dict set figures macro_area_um2 [format %.0f [dict get $figures macro_area_um2]]
  dict set figures setup_wns_ns [format %.3f [worst_slack -max]]
  dict set figures setup_tns_ns [format %.3f [total_negative_slack -max]]
  dict set figures hold_wns_ns [format %.3f [worst_slack -min]]

  set summary [open $prefix.summary w]
  dict for {key value} $figures {
    puts $summary "$key $value"
    puts "$name $key $value"
  }
  close $summary

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input} -digits 3 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input} -digits 3 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
}
