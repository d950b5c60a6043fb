set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# BANKS BY QUERY
source $flow_root/flow/hts_ink/banks.tcl
set banks [find_banks]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# DIE
set die_width [snap_up [expr {$core_margin_west + $core_margin_x + 2 * $bank_width + $middle_gap}] 0.48]
set die_height [snap_up [expr {2 * $core_margin_y + 2 * $bank_height + $band_height}] 3.78]
set core_left $core_margin_west
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_kit_tracks
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# BANK PLACEMENT
# Banks 0 and 1 stand on the west side and 2 and 3 on the east, each pair with one bank in the
# north row and one in the south. The south row is mirrored so that its pins face the band too.
foreach inst $banks index {0 1 2 3} {
  set west [expr {$index < 2}]
  set north [expr {$index % 2 == 0}]
  set x [expr {$west ? $core_left : $core_right - $bank_width}]
  set y [expr {$north ? $core_top - $bank_height : $core_bottom}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$north ? "R0" : "MX"}] -exact
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set band_bottom [expr {$core_bottom + $bank_height + $macro_halo}]
set band_top [expr {$core_top - $bank_height - $macro_halo}]

# MIDDLE GAP
# The gap between the banks keeps no rows, so that it stays a channel for the straps and wires. Logic
# placed there reached the band through the gap's mouth only, and crowded it on Metal2.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_bottom * $dbu || [$box yMin] >= $band_top * $dbu} {
    odb::dbRow_destroy $row
  }
}

# READ DATA CAPTURE
# Each flip-flop on a bank's A_DOUT nets is fixed right beside its pin, in the nearest two rows with
# alternate bits in alternate rows. The access leaves about 0.6 ns of the period for the wire, the
# capture register and the skew, and one row is too short for 64 scan cells.

# Rows beside the bank's pin edge, nearest first.
proc rows_beside {bank count} {
  set box [$bank getBBox]
  set pins_south [expr {[$bank getOrient] eq "R0"}]
  set keyed {}
  foreach row [[$bank getBlock] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_south && [$row_box yMax] <= [$box yMin]} {
      lappend keyed [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$pins_south && [$row_box yMin] >= [$box yMax]} {
      lappend keyed [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  return [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $item 1}]
}

set capture_report [open $reports_dir/capture_registers.txt w]
foreach bank $banks {
  set rows [rows_beside $bank $capture_rows]
  set next_free [lrepeat [llength $rows] -1]
  set index 0
  foreach item [capture_registers $bank] {
    lassign $item pin_x inst
    set slot [expr {$index % [llength $rows]}]
    set row [lindex $rows $slot]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set width [[$inst getMaster] getWidth]
    set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]
    set x [expr {max($x, [lindex $next_free $slot])}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset next_free $slot [expr {$x + $width}]
    puts $capture_report "[$bank getName] [$inst getName] pin_x [expr {double($pin_x) / $dbu}] cell_x [expr {double($x) / $dbu}] row $slot"
    incr index
  }
}
close $capture_report

# PINS
# Every signal pin sits on the band's west edge, bus by bus, alternating between the pin layers.
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
  dict lappend groups $base [list [expr {$bit eq "" ? 0 : $bit}] $name]
}
set ordered {}
foreach base [concat $pin_order [dict keys $groups]] {
  if {[dict exists $groups $base]} {
    foreach item [lsort -integer -index 0 [dict get $groups $base]] {
      lappend ordered [lindex $item 1]
    }
    dict unset groups $base
  }
}
set span [expr {([llength $ordered] - 1) * $pin_pitch}]
if {$span > $band_top - $band_bottom} {
  error "floorplan: [llength $ordered] pins need $span um, the band has [expr {$band_top - $band_bottom}]"
}
set y [expr {($band_top + $band_bottom + $span) / 2}]
set index 0
foreach name $ordered {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set track_y [expr {round($y / 0.42) * 0.42}]
  place_pin -pin_name $name -layer $layer -location [list 0 $track_y] -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
  incr index
}

