source $::env(FLOW_ROOT)/flow/lib/stage.tcl

set corner $::env(CLOCK_SLEW_CORNER)
set stage $::env(CLOCK_SLEW_STAGE)
set spef $::env(CLOCK_SLEW_SPEF)
set out_file $::env(CLOCK_SLEW_OUT)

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
    error "clock slew: $file cannot be read"
  }
}

# LAYOUT AND MODES
# Each mode is a scene of this corner alone, on the routed parasitics.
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

# TREE PINS
# A sink is a macro's pin or a register's, and every other cell on a clock net is part of the tree,
# the clock gates included. A sequential cell reached on another pin than its clock is listed as
# data, so that a clock used as data shows.
proc cell_kind {master} {
  if {![dict exists $::master_kinds $master]} {
    set kind tree
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      set kind macro
    } else {
      set cell [get_lib_cells */$master]
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
        set kind register
      }
    }
    dict set ::master_kinds $master $kind
  }
  return [dict get $::master_kinds $master]
}
set master_kinds [dict create]

proc tree_pins {port} {
  set root [[ord::get_db_block] findBTerm $port]
  if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    error "clock slew: no clock port $port"
  }
  set pins [list [list port $port port]]
  set pending [list [$root getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        if {[cell_kind $master] eq "tree"} {
          lappend pins [list output [$iterm getName] $master]
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [cell_kind $master] {
        macro {
          lappend pins [list sink [$iterm getName] $master]
        }
        register {
          if {[get_property [get_pins [$iterm getName]] is_register_clock]} {
            lappend pins [list sink [$iterm getName] $master]
          } else {
            lappend pins [list data [$iterm getName] $master]
          }
        }
        default {
          lappend pins [list input [$iterm getName] $master]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  return $pins
}

# SLEWS
# The timer's pin properties give one scene's slews whichever scene is current, so each mode's are
# read from its own report.
proc pin_slews {pin scene} {
  tee -quiet -variable text [list report_slews -scenes $scene -digits 4 $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "clock slew: no slews for [get_full_name $pin] in $scene: $text"
  }
  return [list [expr {max($rise_min, $rise_max)}] [expr {max($fall_min, $fall_max)}]]
}

# One line a pin: clock, kind, pin, cell, then the worst rising and falling slew in ns. A tree cell
# whose net has loads but no extracted wire is listed as unannotated. The file is written under a
# temporary name and moved at the end, so that a session cut short leaves none.
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach word [regexp -all -inline {\S+} $text] {
  dict set unannotated $word 1
}
set report [open $out_file.part w]
puts $report "level $level"
puts $report "corner $corner"
puts $report "stage $stage"
puts $report "parasitics [file normalize $spef]"
foreach mode $modes {
  set_scene $mode
  puts $report "mode $mode"
  foreach port $clock_ports {
    set count 0
    foreach item [tree_pins $port] {
      lassign $item kind name master
      if {$kind eq "port"} {
        set pin [get_ports $name]
      } else {
        set pin [get_pins $name]
      }
      lassign [pin_slews $pin $mode] rise fall
      puts $report [format "pin %s %s %s %s %.4f %.4f" $port $kind $name $master $rise $fall]
      if {$kind eq "output" && [dict exists $unannotated $name] && [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
        puts $report "unannotated $port $name"
      }
      incr count
    }
    puts $report "clock $port pins $count"
  }
  puts $report "end $mode"
}
puts $report "complete"
close $report
file rename -force $out_file.part $out_file
