# INPUTS
# Every file is looked for before anything is read, so that a missing view or SPEF stops the
# session at once.
proc input_files {variable} {
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    error "clock insertion: $variable names no file"
  }
  foreach file $::env($variable) {
    if {![file isfile $file] || ![file readable $file]} {
      error "clock insertion: $variable names $file, which cannot be read"
    }
  }
  return $::env($variable)
}

set lefs [input_files CLOCK_INSERTION_LEFS]
set libs [input_files CLOCK_INSERTION_LIBS]
set top_netlist [input_files CLOCK_INSERTION_TOP_NETLIST]
set partition_netlist [input_files CLOCK_INSERTION_PARTITION_NETLIST]
set top_spef [input_files CLOCK_INSERTION_TOP_SPEF]
set partition_spef [input_files CLOCK_INSERTION_PARTITION_SPEF]
set sdc [input_files CLOCK_INSERTION_SDC]
set instances $::env(CLOCK_INSERTION_INSTANCES)
set clocks {clk ring_clk}
set out_file $::env(CLOCK_INSERTION_OUT)
set_thread_count $::env(THREADS)

# DESIGN
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $::env(CLOCK_INSERTION_TOP)

# PARASITICS
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
# The spare cells' outputs drive no load and have no wire, so only drivers with loads count.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
proc loaded_drivers {text} {
  set counts [dict create unannotated 0 {partially unannotated} 0]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      continue
    }
    set name [string trim $line]
    if {$kind eq "" || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      error "clock insertion: annotation report names $name, which is no pin"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] > 0} {
      dict incr counts $kind
    }
  }
  return $counts
}

# CONSTRAINTS
# The sign-off helper that the top's SDC sources would take its mean over the partitions'
# flip-flops too. As in flat timing, its procs are replaced after each sourced file, so that the
# top's ports count from the top's own flip-flop nearest the mean of the top's own flip-flops.
proc owner {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::instances} {
    return $first
  }
  return top
}

proc midway {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc is_macro {pin} {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  return [$master isBlock]
}

proc top_flops {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[owner [get_full_name $pin]] eq "top" && ![is_macro $pin]} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    error "clock insertion: no flip-flop of the top on $clock"
  }
  return $found
}

proc top_mean {clock} {
  set times [lmap pin [top_flops $clock] {midway $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc top_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set mean [top_mean $clock]
  set ranked {}
  foreach pin [top_flops $clock] {
    lappend ranked [list [expr {abs([midway $pin] - $mean)}] [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
  dict set ::reference_pins $clock $name
  return [list -clock $clock -reference_pin $pin]
}

proc replace_arrival_helper {args} {
  proc ::at_mean_arrival {clock} {
    return [top_reference $clock]
  }
  proc ::mean_clock_arrival {clock {corner ""}} {
    set_propagated_clock [get_clocks $clock]
    return [top_mean $clock]
  }
}

set reference_pins {}
trace add execution source leave replace_arrival_helper
read_sdc $sdc
trace remove execution source leave replace_arrival_helper
set_propagated_clock [all_clocks]

# REPORT
# Written under a temporary name and moved at the end, so that a session cut short leaves none.
set report [open $out_file.part w]
puts $report "corner $::env(CLOCK_INSERTION_CORNER)"
puts $report "mode $::env(CLOCK_INSERTION_MODE)"
foreach {name file} [list top_netlist $top_netlist partition_netlist $partition_netlist \
                        top_spef $top_spef partition_spef $partition_spef sdc $sdc] {
  puts $report "input $name [file normalize $file]"
}
dict for {kind count} [loaded_drivers $annotation] {
  puts $report "annotation [string map {" " _} $kind] $count"
}

# SINKS
# One line a clock pin of a flip-flop or SRAM on the rising edge: clock, owner, kind, pin,
# early and late arrival.
foreach clock $clocks {
  if {[dict exists $reference_pins $clock]} {
    set pin [get_pins [dict get $reference_pins $clock]]
    puts $report [format "reference %s %.6f %s %.6f" $clock [top_mean $clock] [get_full_name $pin] [midway $pin]]
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set kind flop
    if {[is_macro $pin]} {
      set kind macro
    }
    set name [get_full_name $pin]
    puts $report [format "sink %s %s %s %s %.6f %.6f" $clock [owner $name] $kind $name \
                    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  foreach instance $instances {
    set pin [get_pins $instance/$clock]
    puts $report [format "pin %s %s %.6f %.6f" $clock $instance \
                    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# PORT PATHS
# Each cell that a port's paths start or end at, with its kind, and the worst setup and hold
# slack of each group of ports.
set port_groups {
  ingress_in  in  {in_data[*] in_valid}
  ingress_out out {in_ready}
  egress_out  out {out_data[*] out_valid}
  egress_in   in  {out_ready}
  ring_in     in  {ring_in_data[*] ring_in_frame}
  ring_out    out {ring_out_data[*] ring_out_frame}
}

proc cell_kind {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_clock_gate]} {
    return gate
  }
  if {[get_property $lib_cell is_sequential]} {
    return register
  }
  return other
}

foreach {group direction names} $port_groups {
  if {$direction eq "in"} {
    set through [list -from [get_ports $names]]
    set side endpoint
  } else {
    set through [list -to [get_ports $names]]
    set side startpoint
  }
  set cells {}
  foreach path [find_timing_paths {*}$through -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $path $side]]] 1
  }
  foreach cell [lsort [dict keys $cells]] {
    puts $report "port $group [cell_kind [get_cells $cell]] $cell"
  }
  foreach side {max min} {
    foreach path [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      puts $report [format "slack %s %s %.6f %s %s" $group $side [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

puts $report "complete"
close $report
file rename -force $out_file.part $out_file
