set side $::env(HANDOFF_SIDE)
if {$side ni {project handoff}} {
  error "port slack: HANDOFF_SIDE must be project or handoff, not $side"
}
foreach variable {HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    error "port slack: $variable names no file"
  }
  foreach file $::env($variable) {
    if {![file isfile $file] || ![file readable $file]} {
      error "port slack: $variable names $file, which cannot be read"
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

# CONSTRAINTS
# The project's constraints find their reference registers once the tree is built. The
# stand-alone ones must propagate the clocks themselves, so nothing is added on that side.
if {$side eq "project"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(HANDOFF_SDC)
}

# PORT GROUPS
# A group is the port list of a set_input_delay or set_output_delay line, as written.
set groups {}
set source [open $::env(HANDOFF_SDC)]
set number 0
while {[gets $source line] >= 0} {
  incr number
  if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} {
    continue
  }
  if {![regexp {\[get_ports\s+(\{[^\}]*\}|\S+)\]\s*$} $line -> pattern]} {
    error "port slack: line $number has no port list that can be read: $line"
  }
  set pattern [string trim $pattern "{}"]
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  if {[list $direction $pattern] ni $groups} {
    lappend groups [list $direction $pattern]
  }
}
close $source

# WORST SLACK OF EACH GROUP
# One path end comes back for each path group, and the worst counts.
proc worst_slack_of {direction ports delay} {
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $ports -path_delay $delay]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.6f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

set out [open $::env(HANDOFF_SLACK_OUT) w]
puts $out "# side $side"
puts $out "# level $::env(HANDOFF_TOP)"
puts $out "# mode $::env(HANDOFF_MODE)"
puts $out "# corner $::env(HANDOFF_CORNER)"
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS)] {
  puts $out "# read [file normalize $file]"
}
foreach variable {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  puts $out "# read [file normalize $::env($variable)]"
}
foreach group $groups {
  lassign $group direction pattern
  set ports [get_ports $pattern]
  puts $out [join [list $direction [worst_slack_of $direction $ports max] [worst_slack_of $direction $ports min] \
    [llength $ports] $pattern] "\t"]
}
close $out
