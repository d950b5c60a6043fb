# INPUTS
# Every file is looked for before anything is read, so that a missing view stops the run at once.
proc input_files {variable} {
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    error "flat timing: $variable names no file"
  }
  foreach file $::env($variable) {
    if {![file isfile $file] || ![file readable $file]} {
      error "flat timing: $variable names $file, which cannot be read"
    }
  }
  return $::env($variable)
}

set lefs [input_files FLAT_LEFS]
set libs [input_files FLAT_LIBS]
set top_netlist [input_files FLAT_TOP_NETLIST]
set partition_netlist [input_files FLAT_PARTITION_NETLIST]
set top_spef [input_files FLAT_TOP_SPEF]
set partition_spef [input_files FLAT_PARTITION_SPEF]
set sdc [input_files FLAT_SDC]
set instances $::env(FLAT_INSTANCES)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set_thread_count $::env(THREADS)

set record [open $out_dir/inputs.txt w]
foreach {name files} [list lef $lefs liberty $libs top_netlist $top_netlist partition_netlist $partition_netlist \
                        top_spef $top_spef partition_spef $partition_spef sdc $sdc] {
  foreach file $files {
    puts $record "$name [file normalize $file]"
  }
}
close $record

# DESIGN
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $::env(FLAT_TOP)

# PARASITICS
# Every placement of the partition takes the same view under its own instance. The reader joins
# it to the top's nets at the partition pins.
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
report_parasitic_annotation > $out_dir/annotation.rpt

# CLOCK ARRIVAL
# Midway between early and late arrival of the rising edge at each flip-flop on the clock, by
# clock pin. Macros are no sinks of the tree and are left out.
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} {
      continue
    }
    dict set found $pin [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return $found
}

proc mean {times} {
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc top_arrivals {clock} {
  set found {}
  dict for {pin time} [register_arrivals $clock] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $::instances} {
      dict set found $pin $time
    }
  }
  if {[dict size $found] == 0} {
    error "flat timing: no flip-flop of the top on $clock"
  }
  return $found
}

# The top's flip-flop nearest the mean arrival over the top's own flip-flops.
proc top_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals [top_arrivals $clock]
  set mean [mean [dict values $arrivals]]
  set ranked {}
  dict for {pin time} $arrivals {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
  dict set ::reference_pins $clock [list $mean [dict size $arrivals] $name]
  return [list -clock $clock -reference_pin $pin]
}

# The sign-off helper that the top's SDC sources takes the mean over every flip-flop of the
# design that it is read into. Here that includes the partitions' flip-flops, which are clocked
# earlier than the top's, and every top port budget would move with them. Its two procs are
# therefore replaced after each file that read_sdc sources, so that the top's ports count from
# the top's own flip-flops as in the top's own sign-off.
proc replace_arrival_helper {args} {
  proc ::at_mean_arrival {clock} {
    return [top_reference $clock]
  }
  proc ::mean_clock_arrival {clock {corner ""}} {
    set_propagated_clock [get_clocks $clock]
    return [mean [dict values [top_arrivals $clock]]]
  }
}

# CONSTRAINTS
set reference_pins {}
trace add execution source leave replace_arrival_helper
read_sdc $sdc
trace remove execution source leave replace_arrival_helper
set_propagated_clock [all_clocks]

set record [open $out_dir/reference.txt w]
dict for {clock figures} $reference_pins {
  lassign $figures top_mean registers pin
  puts $record [format "%s mean %.3f registers %d reference %s" $clock $top_mean $registers $pin]
}
close $record

# WHOLE DESIGN
set overall [open $out_dir/overall.txt w]
puts $overall "setup_wns [worst_slack -max]"
puts $overall "setup_tns [total_negative_slack -max]"
puts $overall "hold_wns [worst_slack -min]"
puts $overall "hold_tns [total_negative_slack -min]"
close $overall
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input} -digits 3 > $out_dir/hold.rpt

# TOP-LEVEL PATHS
# Paths from the top's own inputs and cells to its own outputs and cells, which touch no
# partition. Every endpoint once.
set paths_per_group 1000000
set own_cells {}
foreach cell [get_cells *] {
  if {[lindex [split [get_full_name $cell] /] 0] ni $instances} {
    lappend own_cells $cell
  }
}
set starts [concat [all_inputs -no_clocks] $own_cells]
set ends [concat [all_outputs] $own_cells]
file delete $out_dir/top.paths.rpt
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -from $starts -to $ends -format end -group_path_count $paths_per_group \
    -endpoint_path_count 1 -digits 3 > $out_dir/top.own.$check.rpt
  report_checks -path_delay $side -from $starts -to $ends -fields {slew cap input} -digits 3 >> $out_dir/top.paths.rpt
}

# PATHS AT EACH PLACEMENT
# Every endpoint once, with its worst path through the partition's inputs, through its outputs,
# or from its own cells to its own cells. The worst paths through each group of pins are written
# in full for chip integration.
set port_groups {
  core_in  clk      input  {in_valid in_data[*] in_tag[*] in_x[*] in_y[*] run}
  core_out clk      output {out_valid out_drop[*]}
  scan_in  clk      input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
  scan_out clk      output {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
  ring_in  ring_clk input  {ring_in_data[*] ring_in_frame scan_in[4]}
  ring_out ring_clk output {ring_out_data[*] ring_out_frame scan_out[4]}
}

set boundary_paths 10
foreach instance $instances {
  set inputs [get_pins -filter "direction == input" $instance/*]
  set outputs [get_pins -filter "direction == output" $instance/*]
  set cells [get_cells $instance/*]
  set worst $out_dir/$instance.paths.rpt
  file delete $worst
  foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -through $inputs -format end -group_path_count $paths_per_group \
      -endpoint_path_count 1 -digits 3 > $out_dir/$instance.in.$check.rpt
    report_checks -path_delay $side -through $outputs -format end -group_path_count $paths_per_group \
      -endpoint_path_count 1 -digits 3 > $out_dir/$instance.out.$check.rpt
    report_checks -path_delay $side -from $cells -to $cells -format end -group_path_count $paths_per_group \
      -endpoint_path_count 1 -digits 3 > $out_dir/$instance.inside.$check.rpt

    report_checks -path_delay $side -through $inputs -fields {slew cap input} -digits 3 >> $worst
    report_checks -path_delay $side -through $outputs -fields {slew cap input} -digits 3 >> $worst
    report_checks -path_delay $side -from $cells -to $cells -fields {slew cap input} -digits 3 >> $worst
  }

  foreach {group clock direction names} $port_groups {
    set pins [get_pins [lmap name $names {string cat $instance/ $name}]]
    foreach {check side} {setup max hold min} {
      report_checks -path_delay $side -through $pins -group_path_count $boundary_paths -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap input} -digits 3 > $out_dir/$instance.$group.$check.rpt
    }
  }
}

# RESET RELEASE
# Both resets are active low, so the release is the rising edge at the top's port. Every pin that
# the raw reset reaches through a partition's reset pin is listed, so that the tables can tell a
# pin that has no timed release path from one that is timed.
foreach instance $instances {
  foreach port $::env(FLAT_RESET_PORTS) {
    set reached [open $out_dir/$instance.$port.reached.txt w]
    foreach pin [get_fanout -from [get_pins $instance/$port] -endpoints_only -trace_arcs timing] {
      puts $reached [get_full_name $pin]
    }
    close $reached
    report_checks -path_delay max -rise_from [get_ports $port] -through [get_pins $instance/$port] -format end \
      -group_path_count $paths_per_group -endpoint_path_count 1 -digits 3 > $out_dir/$instance.$port.release.rpt
    report_checks -path_delay max -rise_from [get_ports $port] -through [get_pins $instance/$port] \
      -fields {slew cap input} -digits 3 > $out_dir/$instance.$port.release.paths.rpt
  }
}

# PORT DELAYS AS MEASURED
# Each figure is what the partition's own set_input_delay or set_output_delay would have to say to
# cover this placement, counted from the mean clock arrival at the partition's registers, so the
# partition's clock insertion is in it. Every figure is read at the leaf pin beside the partition
# pin that makes it the larger for a maximum and the smaller for a minimum.
proc time_or_none {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return $value
}

# Latest arrival, or earliest with side min, over rise and fall and over the pins.
proc arrival {pins side} {
  set found {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [time_or_none [get_property $pin arrival_${side}_$edge]]
      if {$time ne "none"} {
        lappend found $time
      }
    }
  }
  if {[llength $found] == 0} {
    return none
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Earliest required time for setup, or latest for hold with side min, over rise and fall and over
# the pins: arrival plus slack for setup, arrival less slack for hold.
proc required {pins side} {
  set found {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [time_or_none [get_property $pin arrival_${side}_$edge]]
      set slack [time_or_none [get_property $pin slack_${side}_$edge]]
      if {$time eq "none" || $slack eq "none"} {
        continue
      }
      lappend found [expr {$side eq "max" ? $time + $slack : $time - $slack}]
    }
  }
  if {[llength $found] == 0} {
    return none
  }
  if {$side eq "max"} {
    return [tcl::mathfunc::min {*}$found]
  }
  return [tcl::mathfunc::max {*}$found]
}

proc leaf_pins {net direction} {
  return [get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"]
}

proc partition_mean_arrival {arrivals instance clock} {
  set times {}
  dict for {pin time} $arrivals {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "flat timing: no flip-flop of $instance on $clock"
  }
  return [mean $times]
}

proc offset {time reference} {
  if {$time eq "none" || $reference eq "none"} {
    return none
  }
  return [format %.3f [expr {$time - $reference}]]
}

# The partition's own check adds the clock uncertainty to its budget again, so required times are
# read without it, once every slack above is written.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

foreach clock {clk ring_clk} {
  set arrivals($clock) [register_arrivals $clock]
}

set ports [open $out_dir/ports.txt w]
foreach instance $instances {
  foreach clock {clk ring_clk} {
    set mean($clock) [partition_mean_arrival $arrivals($clock) $instance $clock]
    puts $ports [format "%s %s mean %.3f" $instance $clock $mean($clock)]
  }
  foreach {group clock direction names} $port_groups {
    set inside {}
    set outside {}
    foreach name $names {
      foreach pin [get_pins $instance/$name] {
        set outer [get_nets -of_objects $pin]
        set inner [get_nets [get_full_name $pin]]
        if {$direction eq "input"} {
          lappend inside {*}[leaf_pins $inner input]
          lappend outside {*}[leaf_pins $outer output]
        } else {
          lappend inside {*}[leaf_pins $inner output]
          lappend outside {*}[leaf_pins $outer input]
        }
      }
    }
    if {$direction eq "input"} {
      set longest [offset [arrival $inside max] $mean($clock)]
      set shortest [offset [arrival $outside min] $mean($clock)]
    } else {
      set period [get_property [get_clocks $clock] period]
      set longest [offset [expr {$period + $mean($clock)}] [required $inside max]]
      set shortest [offset $mean($clock) [required $outside min]]
    }
    puts $ports "$instance $group max $longest min $shortest"
  }
}
close $ports
