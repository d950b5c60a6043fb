source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# Each corner's view is written in a session of its own, so that no other corner's delays leak into it.
set corner $::env(FLOW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

load_stage $::env(FLOW_VIEWS_FROM) [list $corner]
read_sdc $views_dir/views.sdc
source $rc_script
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/$level.lef
}
