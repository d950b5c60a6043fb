source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# The functions that the change joins, each with the nets of release 1.1 that carry it, come from
# scripts/net_functions.py on the start netlist.
source $::env(ECO_NET_FUNCTIONS)

load_stage 6_eco $clock_corners
extract_stage 7_spare_before
report_stage 7_spare_before
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [expr {[get_property [get_clocks clk] period]}]
set report [open $reports_dir/7_spare.eco.txt w]

# GEOMETRY
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc net_pins {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [centre [$bterm getBBox]]
  }
  return $points
}

proc net_distance {net point} {
  set best 1e18
  foreach pin [net_pins $net] {
    set best [expr {min($best, [distance $pin $point])}]
  }
  return $best
}

# A net that reaches a port or a partition pin keeps its budgeted load, so it is never joined.
proc joinable {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# LIMITS
# The constraints' set_max_transition, and the cells' fanout limit in Liberty.
set data_max_slew 0.75
set cell_max_fanout 8

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc nearest_net {function point} {
  set best NULL
  set best_distance 1e18
  foreach name $::net_functions($function) {
    set net [$::block findNet $name]
    if {$net eq "NULL" || ![joinable $net] || [load_count $net] >= $::cell_max_fanout} {
      continue
    }
    set length [net_distance $net $point]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    error "spare eco: no joinable net carries $function"
  }
  return $best
}

# The worst setup slack of any pin on the net, at the slow corner.
proc net_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The worst transition at any load pin of the net, at the slow corner.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# THE NETS THAT THE CHANGE JOINS
# The bit's read term enters at the response register of read data bit 1, ahead of its old data.
set response NULL
foreach inst [$block getInsts] {
  if {[string match {u_ring_node.resp_rdata_q\[1\]$*} [string map {\\ {}} [$inst getName]]]} {
    set response $inst
  }
}
if {$response eq "NULL"} {
  error "spare eco: no response register for read data bit 1"
}
set read_old [[$response findITerm D] getNet]
set response_point [centre [$response getBBox]]

foreach function {address_status register_write write_data_1 register_read egress_not_held} {
  if {[llength $net_functions($function)] != 1} {
    puts $report "$function: [llength $net_functions($function)] nets carry it, the nearest joinable is taken"
  }
}

# SPARE CLUSTERS
# A spare is free while no output pin of it drives a net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_[0-9]+)_[0-9]+$} [$inst getName] - cluster] && [spare_free $inst]} {
    dict lappend clusters $cluster $inst
  }
}

proc cluster_cell {cells master} {
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  return NULL
}

proc cluster_point {cells} {
  set x 0
  set y 0
  foreach inst $cells {
    lassign [centre [$inst getBBox]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# SCAN LINKS
# Every link of a chain on clk between two flip-flops whose scan input the first one's Q drives
# directly. The new flip-flop goes into the link that it lengthens least.
set links {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"
        && [regexp $scan_flop_pattern [[$driver getMaster] getName]]
        && [clock_port $driver] eq "clk" && [clock_port $inst] eq "clk"} {
      lappend links [list $iterm $scan_in]
    }
  }
}

proc best_link {point} {
  set best {}
  set best_cost 1e18
  foreach link $::links {
    lassign $link from to
    set a [centre [$from getBBox]]
    set b [centre [$to getBBox]]
    set cost [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
    if {$cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

# CHOICE OF THE SPARES
# The flag's cluster needs a free flip-flop and the four gates of its next state, a buffer for
# the address decode, and the multiplexer that places the bit in the read data. No gate input
# is tied, because sign-off's timing takes the transition of an arc from a tied input into a pin's
# least transition, and the project's flat timing does not. Each micrometre of new wire slows the
# net that it joins, and its transition, in proportion to the net's driver. So each net's distance
# is weighed by the inverse of its setup slack (at least half a nanosecond) and of its transition
# margin (at least 50 ps), both at the slow corner. Several of these nets have single drivers.
set flag_masters {sg13g2_sdfrbp_1 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_inv_2 sg13g2_nor2_2 sg13g2_o21ai_1 sg13g2_mux2_2}
set joined_functions {read_old address_status register_write write_data_1 register_read egress_not_held}
set weights [dict create]

proc joined_net {function point} {
  if {$function eq "read_old"} {
    return $::read_old
  }
  return [nearest_net $function $point]
}

proc net_weight {net} {
  set name [$net getName]
  if {![dict exists $::weights $name]} {
    set slack [net_slack $net]
    set slew [net_slew $net]
    dict set ::weights $name [expr {1.0 / max(0.5, $slack) + 1.0 / max(0.05, $::data_max_slew - $slew)}]
    puts $::report [format "  %-34s %6.3f ns %6.3f ns %2d  %5.2f" $name $slack $slew [load_count $net] \
      [dict get $::weights $name]]
  }
  return [dict get $::weights $name]
}
puts $report "Joined nets at the slow corner (worst setup slack, worst transition, loads, weight per um):"

set candidates {}
dict for {cluster cells} $clusters {
  set complete 1
  foreach master $flag_masters {
    if {[cluster_cell $cells $master] eq "NULL"} {
      set complete 0
    }
  }
  if {!$complete} {
    continue
  }
  set point [cluster_point $cells]
  set cost 0.0
  set parts {}
  foreach function $joined_functions {
    set net [joined_net $function $point]
    set length [net_distance $net $point]
    set cost [expr {$cost + $length * [net_weight $net]}]
    lappend parts "$function [um $length]"
  }
  lassign [best_link $point] link link_cost
  set cost [expr {$cost + $link_cost / $period}]
  lappend parts "scan link +[um $link_cost]"
  lappend candidates [list $cost $cluster $parts]
}
set candidates [lsort -real -index 0 $candidates]
puts $report "\nFlag clusters by weighted distance:"
foreach candidate $candidates {
  lassign $candidate cost cluster parts
  puts $report [format "  %-18s %8.0f  %s" $cluster [expr {$cost / $dbu}] [join $parts ", "]]
}
set flag_cluster [lindex $candidates 0 1]
set flag_cells [dict get $clusters $flag_cluster]
set flag_point [cluster_point $flag_cells]

# The status bit's multiplexer takes the flag and the buffered address decode from the flag's
# cluster and the old read data, and drives the read multiplexer there. It goes to the free
# multiplexer nearest to these, in any other cluster.
set select_candidates {}
dict for {cluster cells} $clusters {
  set mux [cluster_cell $cells sg13g2_mux2_2]
  if {$cluster eq $flag_cluster || $mux eq "NULL"} {
    continue
  }
  set point [centre [$mux getBBox]]
  set cost [expr {3 * [distance $point $flag_point] + [net_distance $read_old $point]}]
  lappend select_candidates [list $cost $cluster $mux]
}
set select_candidates [lsort -real -index 0 $select_candidates]
lassign [lindex $select_candidates 0] select_cost select_cluster select_mux
puts $report "\nStatus bit multiplexer: $select_cluster ([um $select_cost] um of new wire, three nets to the flag's cluster and one to the old read data)"

# NETS BEFORE
proc pin_list {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [pin_list $net]
  }
}

# CONNECTIONS
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "spare eco: net $name exists"
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare eco: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set flop [cluster_cell $flag_cells sg13g2_sdfrbp_1]
set address_buffer [cluster_cell $flag_cells sg13g2_buf_4]
set write_gate [cluster_cell $flag_cells sg13g2_nand2_2]
set data_gate [cluster_cell $flag_cells sg13g2_inv_2]
set clear_gate [cluster_cell $flag_cells sg13g2_nor2_2]
set next_gate [cluster_cell $flag_cells sg13g2_o21ai_1]
set read_mux [cluster_cell $flag_cells sg13g2_mux2_2]
set used [list $flop $address_buffer $write_gate $data_gate $clear_gate $next_gate $read_mux $select_mux]
# Spares and their tie nets are held from timing repair. Those that take the change are released.
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

set held [new_net eco_egress_held_q]
set held_n [new_net eco_egress_held_q_n]
set address_status [new_net eco_address_status]
set write_status_n [new_net eco_write_status_n]
set write_data_n [new_net eco_write_data_1_n]
set clear [new_net eco_egress_clear]
set next [new_net eco_egress_held_next]
set status_bit [new_net eco_status_bit_1]
set read_new [new_net eco_read_data_1]

# ADDRESS DECODE
# The decode's own driver is a single-strength gate whose transition is near the limit, so it
# takes one buffer, which drives both of the change's loads.
join_pin $address_buffer A [nearest_net address_status [centre [$address_buffer getBBox]]]
join_pin $address_buffer X $address_status

# FLAG: next = !((!held | clear) & !set), with clear = write & address_status & data[1]
join_pin $write_gate A $address_status
join_pin $write_gate B [nearest_net register_write [centre [$write_gate getBBox]]]
join_pin $write_gate Y $write_status_n
join_pin $data_gate A [nearest_net write_data_1 [centre [$data_gate getBBox]]]
join_pin $data_gate Y $write_data_n
join_pin $clear_gate A $write_status_n
join_pin $clear_gate B $write_data_n
join_pin $clear_gate Y $clear
join_pin $next_gate A1 $held_n
join_pin $next_gate A2 $clear
join_pin $next_gate B1 [nearest_net egress_not_held [centre [$next_gate getBBox]]]
join_pin $next_gate Y $next

# FLIP-FLOP
# The flag is cleared by the core reset and joins the scan chain link nearest to it.
set flop_point [centre [$flop getBBox]]
join_pin $flop D $next
join_pin $flop RESET_B [nearest_net core_reset $flop_point]
join_pin $flop SCE [nearest_net scan_enable $flop_point]
lassign [best_link $flop_point] link link_cost
lassign $link link_from link_to
set link_net [$link_to getNet]
join_pin $flop SCD $link_net
join_pin $flop Q $held
join_pin $flop Q_N $held_n
$link_to disconnect
$link_to connect $held
puts $report "\nScan: [[$link_from getInst] getName] -> [$flop getName] -> [[$link_to getInst] getName], [um $link_cost] um longer"

# READ DATA BIT 1: the flag where a register read addresses STATUS, else the old data
join_pin $select_mux S $address_status
join_pin $select_mux A0 $read_old
join_pin $select_mux A1 $held
join_pin $select_mux X $status_bit
join_pin $read_mux S [nearest_net register_read [centre [$read_mux getBBox]]]
join_pin $read_mux A0 $read_old
join_pin $read_mux A1 $status_bit
join_pin $read_mux X $read_new
join_pin $response D $read_new

puts $report "\nSpares used:"
foreach inst $used {
  puts $report [format "  %-22s %-16s at %s %s" [$inst getName] [[$inst getMaster] getName] \
    [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
}

# SPARES LEFT
puts $report "\nFree spares left by region:"
set left [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+)_[0-9]+_[0-9]+$} [$inst getName] - region] && [spare_free $inst]} {
    dict incr left "$region [[$inst getMaster] getName]"
  }
}
foreach key [lsort [dict keys $left]] {
  puts $report [format "  %-8s %-18s %3d" {*}$key [dict get $left $key]]
}

# ROUTE
# Only nets whose pins changed lose their wires. Cells keep their places, so the base layers stay
# as they are.
global_route -start_incremental
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pin_list $net]} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts $report "\nNets routed again: [llength $touched]"
foreach net $touched {
  puts $report "  [$net getName] ([llength [$net getITerms]] pins)"
}
close $report

detailed_route -output_drc $reports_dir/7_spare_route.drc.rpt -verbose 1
save_stage 7_spare_route
