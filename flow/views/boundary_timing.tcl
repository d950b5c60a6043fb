set side $::env(VIEWS_SIDE)
set corner $::env(FLOW_CORNER)
set level $::env(FLOW_LEVEL)
set out_file $::env(VIEWS_TIMING_OUT)
set sdc $::env(VIEWS_SDC)
set netlist $::env(VIEWS_NETLIST)
foreach file [list $sdc $netlist] {
  if {![file readable $file]} {
    error "boundary timing: cannot read $file"
  }
}

# DESIGN
# The layout side times the routed database, the model side the level's timing model alone, in a
# wrapper with the same ports. Both write one line a figure: pin, clock, figure and value in ns.
if {$side eq "layout"} {
  source $::env(FLOW_ROOT)/flow/lib/stage.tcl
  load_stage $::env(FLOW_VIEWS_FROM) [list $corner]
  set ::clock_tree_built 1
} elseif {$side eq "model"} {
  set model $::env(VIEWS_LIBERTY)
  if {![file readable $model]} {
    error "boundary timing: cannot read $model"
  }
  set_thread_count $::env(THREADS)
  read_liberty $model

  # The wrapper takes the port list of the level's own netlist, so that a pin missing from the view
  # stops the link.
  set declarations {}
  set source [open $netlist]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "$direction $range$name;"
      lappend names $name
    } elseif {[llength $declarations] > 0 && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $source
  if {[llength $declarations] == 0} {
    error "boundary timing: no port declarations in $netlist"
  }
  set wrapper_file [file rootname $out_file].wrapper.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module views_check ([join $names {, }]);"
  foreach declaration $declarations {
    puts $wrapper "  $declaration"
  }
  puts $wrapper "  $level u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design views_check
} else {
  error "boundary timing: VIEWS_SIDE must be layout or model, not $side"
}

# CONSTRAINTS
# Clocks, case analysis, derates and loads come from the level's view constraints. Their port
# budgets and path exceptions are left out, since the view states every boundary figure against
# the clock at its own pin. Each clock is then a group of its own, every data input arrives at 0
# from each clock and every output is required at 0 by each.
set skipped {set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path}
foreach command $skipped {
  rename $command views_$command
  proc $command {args} {}
}
read_sdc $sdc
foreach command $skipped {
  rename $command {}
  rename views_$command $command
}

set clock_ports {}
set groups {}
foreach clock [all_clocks] {
  lappend groups -group $clock
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set_clock_groups -asynchronous {*}$groups
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_propagated_clock [all_clocks]
set input_slew 0.10                 ;# ns, inside the first steps of the view's tables
set_input_transition $input_slew [all_inputs]

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# PARASITICS
if {$side eq "layout"} {
  source $::env(FLOW_ROOT)/flow/views/parasitics.tcl
  set parasitics [stage_parasitics $build_dir $::env(FLOW_VIEWS_FROM) $corner]
  if {$parasitics eq ""} {
    error "boundary timing: $::env(FLOW_VIEWS_FROM) has no extraction to time"
  }
  source $rc_script
  read_spef $parasitics
}

# FIGURES
# A setup or hold figure is what the view's check arc must hold: the period less the slack with a
# zero input delay, or the hold slack negated. An output delay is the arrival at the pin.
set table [open $out_file w]
puts $table "# $side $level $corner"
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    foreach delay {max min} {
      if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -to $clock -path_delay $delay]
      } else {
        set ends [find_timing_paths -from $clock -to $port -path_delay $delay]
      }
      if {[llength $ends] == 0} {
        continue
      }
      # One end comes back for each path group, recovery checks among them, and the worst counts.
      set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      if {[get_property $port direction] eq "input"} {
        set figure [expr {$delay eq "max" ? "setup" : "hold"}]
        set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
      } else {
        set figure delay_$delay
        set value [expr {$delay eq "max" ? $period - $slack : $slack}]
      }
      puts $table [format "%s %s %s %.4f" $name [get_full_name $clock] $figure $value]
    }
  }
}
close $table
