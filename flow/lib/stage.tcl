set flow_root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set reports_dir $build_dir/reports
file mkdir $reports_dir

source $flow_root/flow/lib/kit.tcl
source $flow_root/flow/lib/report.tcl
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/lib/clock.tcl
source $flow_root/flow/lib/hold.tcl
source $flow_root/flow/lib/drivers.tcl

set_thread_count $::env(THREADS)

# TOOL HOOKS
# A hook is a procedure named hook_STEP in the file that FLOW_HOOKS names; steps without one run plainly.
proc flow_hook {step} {
  if {[info procs hook_$step] ne ""} {
    hook_$step
  }
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# LEVEL SETTINGS
# The repairs that a level does not name run as the router has them.
set hold_repair router
set port_buffer_cells {}
set slow_driver_limit 0
set load_placed_registers {}
set place_setup_margin {}
set eco_setup_floor 0.0
set eco_setup_after_wires 0
set eco_size_after_hold 0
set clock_chain_slew 0
set clock_root_delay 0
set bank_clock_overshoot 0
set fix_clock_edge_margin 0
set fix_setup_margin 0
set clock_spread_report 0
source $flow_root/flow/$level/setup.tcl

# A variant of the level, such as a later release's layout of the same netlist, sets its own
# values over the level's in flow/LEVEL/VARIANT.tcl.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $flow_root/flow/$level/$::env(FLOW_VARIANT).tcl
}
if {![info exists hold_setup_margin]} {
  set hold_setup_margin $setup_margin
}
if {![info exists eco_hold_setup_margin]} {
  set eco_hold_setup_margin $hold_setup_margin
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  if {[file exists $::flow_root/flow/$::level/margins.sdc]} {
    read_sdc $::flow_root/flow/$::level/margins.sdc
  }
  source $::rc_script
  flow_hook constraints
}

# MODES
# From the clock tree on, every constraint file of FLOW_MODES is a mode of its own, named by the
# word before .sdc, and each mode is timed at every corner read. A level may add flow-only margins
# in flow/LEVEL/margins.sdc, which is read into every mode, and before the tree into the main one.
proc mode_name {sdc} {
  return [lindex [split [file tail $sdc] .] end-1]
}

proc read_modes {{parasitics {}}} {
  set margins $::flow_root/flow/$::level/margins.sdc
  foreach sdc $::env(FLOW_MODES) {
    read_sdc -mode [mode_name $sdc] $sdc
    if {[file exists $margins]} {
      read_sdc -mode [mode_name $sdc] $margins
    }
  }
  if {![info exists ::scenes]} {
    set ::scenes {}
    foreach sdc $::env(FLOW_MODES) {
      dict for {corner files} $::corner_libs {
        set scene [mode_name $sdc]_$corner
        if {[dict exists $parasitics $corner]} {
          define_scene $scene -mode [mode_name $sdc] -liberty $files -spef [dict get $parasitics $corner]
        } else {
          define_scene $scene -mode [mode_name $sdc] -liberty $files
        }
        lappend ::scenes $scene
      }
    }
  }
  source $::rc_script
  flow_hook constraints
}

proc load_stage {name corners} {
  read_kit_liberty $corners
  read_db $::build_dir/$name.odb
}

# EXTRACTION
# Extracts the routed layout into NAME.spef at nominal capacitance and NAME_CORNER.spef for each
# corner read. In a session that has no scenes yet, each mode is then timed at each corner on that
# corner's file. Scenes cannot take parasitics once they are made, so a session that timed the
# estimates before goes on at nominal capacitance.
proc extract_stage {name} {
  foreach {layer ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  set parasitics [dict create]
  dict for {corner files} $::corner_libs {
    set nominal [open $::build_dir/$name.spef]
    set scaled [open $::build_dir/${name}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[regexp {^\*C_UNIT} $line]} {
        puts $scaled "*C_UNIT [dict get $::corner_capacitance $corner] PF"
        break
      }
      puts $scaled $line
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef -name ${name}_$corner $::build_dir/${name}_$corner.spef
    dict set parasitics $corner ${name}_$corner
  }
  if {[info exists ::scenes]} {
    read_spef $::build_dir/$name.spef
  } else {
    set ::clock_tree_built 1
    read_modes $parasitics
    set_propagated_clock [all_clocks]
  }
}

# Every supply pin joins its net before a stage is saved, since repairs and the tree add cells.
proc save_stage {name} {
  global_connect
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
