foreach variable {HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    error "reference arrivals: $variable names no file"
  }
  foreach file $::env($variable) {
    if {![file isfile $file] || ![file readable $file]} {
      error "reference arrivals: $variable names $file, which cannot be read"
    }
  }
}
set_thread_count $::env(THREADS)

# DESIGN
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# PORT DELAYS AS READ
# Each port delay is recorded in the order of the file's lines, with the clock and reference pin
# that it was given. Only the options that the project's constraints use can be carried over.
set delays {}
proc record_delay {command args} {
  set clock ""
  set reference ""
  set side ""
  set rest [lrange $args 0 end-2]
  while {[llength $rest] > 0} {
    set rest [lassign $rest option]
    switch -- $option {
      -clock { set rest [lassign $rest clock] }
      -reference_pin { set rest [lassign $rest pin]; set reference [get_full_name $pin] }
      -max - -min { set side [string range $option 1 end] }
      default { error "reference arrivals: $command with $option cannot be carried over" }
    }
  }
  if {$side eq "" || $clock eq ""} {
    error "reference arrivals: $command without a clock and -max or -min cannot be carried over"
  }
  lappend ::delays [list $command $side $clock [lindex $args end-1] $reference [lindex $args end]]
  recorded_$command {*}$args
}
foreach command {set_input_delay set_output_delay} {
  rename $command recorded_$command
  interp alias {} $command {} record_delay $command
}

# The tree is built, so the helper gives each clock its reference register.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach command {set_input_delay set_output_delay} {
  interp alias {} $command {}
  rename recorded_$command $command
}
set_propagated_clock [all_clocks]

# ARRIVAL AT EACH REFERENCE
# The rising clock at the reference pin, early and late, for the file's header.
proc reference_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "reference arrivals: no rising arrival of $clock at $pin in:\n$text"
  }
  return [list $early $late]
}

# ARRIVAL AS TIMED ON EACH PORT GROUP
# Timers differ in which arrival at the reference pin a port delay counts from, and in whether
# they remove the pessimism of the clock path that the reference register shares with the
# register at the far end. Both are therefore read off the group's worst path: the time at the
# reference pin less its clock edge, and the pessimism removed. A plain delay carries both.
proc timed_arrival {command side ports reference} {
  set direction [expr {$command eq "set_input_delay" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $direction $ports -path_delay $side \
    -format full_clock_expanded -digits 6]
  set worst ""
  set start [string first "Startpoint:" $text]
  while {$start >= 0} {
    set next [string first "Startpoint:" $text [expr {$start + 1}]]
    set path [string range $text $start [expr {$next < 0 ? [string length $text] : $next - 1}]]
    set start $next
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> slack]} {
      error "reference arrivals: no slack in a path of $command -$side:\n$path"
    }
    if {$worst ne "" && $slack >= $worst} {
      continue
    }
    # An input's reference is on the launch side, an output's on the capture side.
    set at [string [expr {$command eq "set_input_delay" ? "first" : "last"}] " $reference " $path]
    if {$at < 0} {
      error "reference arrivals: the worst path of $command -$side does not pass $reference:\n$path"
    }
    set before [string range $path 0 $at]
    if {![regexp {(-?[0-9.]+)\s+[v^]\s*$} $before -> time]
        || ![regexp {.*\s(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $before -> edge]} {
      error "reference arrivals: no time or clock edge at $reference in:\n$path"
    }
    set pessimism 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $path -> pessimism
    set worst $slack
    set timed [list [expr {$time - $edge}] $pessimism]
  }
  if {$worst eq ""} {
    error "reference arrivals: $command -$side on [llength $ports] ports times no path"
  }
  return $timed
}

# FIGURES
# One line for each port delay, in the order of the file: the command, side, clock, the delay as
# written, the reference pin with its early and late arrival, the arrival that the timer counted
# from, the pessimism that it removed, and the delay counted from the clock edge at the port.
set out [open $::env(HANDOFF_FIGURES) w]
puts $out "# level $::env(HANDOFF_TOP)"
puts $out "# sdc $::env(HANDOFF_SDC)"
puts $out "# netlist $::env(HANDOFF_NETLIST)"
puts $out "# spef $::env(HANDOFF_SPEF)"
foreach lib $::env(HANDOFF_LIBS) {
  puts $out "# liberty $lib"
}
set arrivals {}
foreach delay $delays {
  lassign $delay command side clock value reference ports
  if {$reference eq ""} {
    puts $out [join [list $command $side $clock $value - - - - 0 $value] "\t"]
    continue
  }
  if {![dict exists $arrivals $reference]} {
    dict set arrivals $reference [reference_arrival $clock $reference]
  }
  lassign [dict get $arrivals $reference] early late
  lassign [timed_arrival $command $side $ports $reference] arrival pessimism
  if {$command eq "set_input_delay"} {
    set figure [expr {$value + $arrival - $pessimism}]
  } else {
    set figure [expr {$value - $arrival - $pessimism}]
  }
  puts $out [join [list $command $side $clock $value $reference $early $late [format %.6f $arrival] $pessimism \
    [format %.6f $figure]] "\t"]
}
close $out
