source $::env(FLOW_ROOT)/flow/lib/stage.tcl

set corner $::env(INPUT_SLEW_CORNER)
set stage $::env(INPUT_SLEW_STAGE)
set spef $::env(INPUT_SLEW_SPEF)
set out_file $::env(INPUT_SLEW_OUT)

# INPUTS
# Every file is looked for first, so that a missing corner stops the session before it writes
# anything.
set inputs [list $build_dir/$stage.odb $spef {*}$::env(FLOW_MODES)]
set variable FLOW_MACRO_LIBS_[string toupper $corner]
if {[info exists ::env($variable)]} {
  lappend inputs {*}$::env($variable)
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    error "input slew: $file cannot be read"
  }
}

# LAYOUT AND MODES
load_stage $stage [list $corner]
read_spef -name routed $spef
set ::clock_tree_built 1
set modes {}
foreach sdc $::env(FLOW_MODES) {
  set mode [mode_name $sdc]
  read_sdc -mode $mode $sdc
  if {[file exists $flow_root/flow/$level/margins.sdc]} {
    read_sdc -mode $mode $flow_root/flow/$level/margins.sdc
  }
  define_scene $mode -mode $mode -liberty [dict get $::corner_libs $corner] -spef routed
  lappend modes $mode
}
source $rc_script
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# PLACEMENTS
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set placements {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend placements [$inst getName]
  }
}
set placements [lsort $placements]
if {[llength $placements] == 0} {
  error "input slew: no instance of $partition_master in $stage"
}

# DRIVERS
# The distance runs from the centre of the driving pin to the centre of the partition pin, along x
# and then y, as a wire runs.
proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "input slew: [$iterm getName] has no pin shape"
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[[$iterm getInst] getMaster] getName] [$iterm getName] {*}[centre $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      set box [$bterm getBBox]
      return [list port [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# SLEWS AND LOADS
# The timer's pin properties give one scene's slews whichever scene is current, so each mode's are
# read from its own report.
proc pin_slews {pin scene} {
  tee -quiet -variable text [list report_slews -scenes $scene -digits 4 $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "input slew: no slews for [get_full_name $pin] in $scene: $text"
  }
  return [list [expr {max($rise_min, $rise_max)}] [expr {max($fall_min, $fall_max)}]]
}

# The load of a partition output is the sum of its net's wire and of every load pin at the larger of
# its rise and fall capacitance, as report_net gives them for the scene. The net's total pin
# capacitance is not used, because it includes the partition's own pin, up to 0.3 pF in its view.
proc largest {text} {
  return [tcl::mathfunc::max {*}[split $text -]]
}

proc output_load {net scene} {
  tee -quiet -variable text [list report_net -scene $scene -connections -verbose -digits 6 [get_full_name $net]]
  if {![regexp {Wire capacitance: ([0-9.-]+)} $text -> wire]
      || ![regexp {Number of loads: ([0-9]+)} $text -> count]} {
    error "input slew: no load for [get_full_name $net] in $scene: $text"
  }
  set wire [largest $wire]
  set pins 0.0
  set found 0
  set section {}
  foreach line [split $text \n] {
    if {[regexp {^(Driver|Load) pins} $line -> section]} {
      continue
    }
    if {$section eq "Load" && [regexp {^ \S+ .* ([0-9.]+(?:-[0-9.]+)?) \([-0-9.]+, [-0-9.]+\)$} $line -> cap]} {
      set pins [expr {$pins + [largest $cap]}]
      incr found
    }
  }
  if {$found != $count} {
    error "input slew: [get_full_name $net] has $count loads, $found read in $scene: $text"
  }
  return [list [expr {$pins + $wire}] $pins $wire $count]
}

proc constant_value {pin} {
  tee -quiet -variable text [list report_constant $pin]
  if {![regexp {^\S+ ([01XZ])\s*$} $text -> value]} {
    error "input slew: no logic value for [get_full_name $pin]: $text"
  }
  return $value
}

# PIN LIST
# An input line gives the worst rising and falling slew in ns, the driver's cell and pin, their
# distance in um and whether a mode holds the pin. An output line gives the load, the load pins and
# the wire in pF, and the fanout.
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach word [regexp -all -inline {\S+} $text] {
  dict set unannotated $word 1
}
proc has_loads {pin} {
  set net [get_nets -of_objects $pin]
  return [expr {[llength [get_pins -of_objects $net -filter "direction == input"]] > 0
                || [llength [get_ports -of_objects $net -filter "direction == output"]] > 0}]
}

set lines [dict create]
set held {}
foreach mode $modes {
  set_mode $mode
  set_scene $mode
  set text {}
  foreach placement $placements {
    set inputs 0
    set outputs 0
    foreach iterm [[$block findInst $placement] getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$pin_name in $clock_ports} {
          continue
        }
        incr inputs
        if {$net eq "NULL" || [set driver [net_driver $net]] eq {}} {
          lappend text "floating $placement $pin_name"
          continue
        }
        lassign $driver cell driver_pin driver_x driver_y
        lassign [centre $iterm] pin_x pin_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / $microns}]
        set pin [get_pins [$iterm getName]]
        if {[constant_value $pin] in {0 1}} {
          lappend held [list $mode [llength $text] $pin $placement $pin_name $cell $driver_pin $distance]
        }
        lassign [pin_slews $pin $mode] rise fall
        lappend text [format "input %s %s %.4f %.4f %s %s %.2f switching" $placement $pin_name $rise $fall $cell $driver_pin $distance]
        if {[dict exists $unannotated $driver_pin]} {
          lappend text "unannotated $placement $pin_name $driver_pin"
        }
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
        if {$net eq "NULL"} {
          lappend text [format "output %s %s %.6f %.6f %.6f %d" $placement $pin_name 0 0 0 0]
          continue
        }
        set pin [get_pins [$iterm getName]]
        lassign [output_load [get_nets -of_objects $pin] $mode] load pins wire count
        lappend text [format "output %s %s %.6f %.6f %.6f %d" $placement $pin_name $load $pins $wire $count]
        if {[dict exists $unannotated [$iterm getName]] && [has_loads $pin]} {
          lappend text "unannotated $placement $pin_name [$iterm getName]"
        }
      }
    }
    lappend text "placement $placement inputs $inputs outputs $outputs"
  }
  dict set lines $mode $text
}

# PINS HELD BY CASE ANALYSIS
# The timer gives a pin that a mode holds constant (scan_en and test_mode in both modes) the slew
# of its wire alone. Such pins are read again with case analysis removed from every port, so that
# they show the edge of a mode change. A pin that is still constant then is tied, and has no edge.
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [all_inputs]
}
foreach item $held {
  lassign $item mode index pin placement pin_name cell driver_pin distance
  set_mode $mode
  set_scene $mode
  set state case
  if {[constant_value $pin] in {0 1}} {
    set state tied
  }
  lassign [pin_slews $pin $mode] rise fall
  dict set lines $mode [lreplace [dict get $lines $mode] $index $index \
    [format "input %s %s %.4f %.4f %s %s %.2f %s" $placement $pin_name $rise $fall $cell $driver_pin $distance $state]]
}

# A session cut short leaves no list, because it is moved into place only at the end.
set report [open $out_file.part w]
puts $report "level $level"
puts $report "corner $corner"
puts $report "stage $stage"
puts $report "parasitics [file normalize $spef]"
foreach mode $modes {
  puts $report "mode $mode"
  puts $report [join [dict get $lines $mode] \n]
  puts $report "end $mode"
}
puts $report "complete"
close $report
file rename -force $out_file.part $out_file
