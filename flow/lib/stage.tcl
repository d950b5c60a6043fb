set flow_root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set reports_dir $build_dir/reports
file mkdir $reports_dir

source $flow_root/flow/lib/kit.tcl
source $flow_root/flow/lib/report.tcl
source $flow_root/flow/lib/scan.tcl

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
source $flow_root/flow/$level/setup.tcl

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::rc_script
  flow_hook constraints
}

proc load_stage {name corners} {
  read_kit_liberty $corners
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
