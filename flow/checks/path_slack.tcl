source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# The worst setup slack at the slow corner, and hold slack at the fast corner, of the path groups
# that release 1.3's fixes aim at, on one saved stage of a partition build. Placed stages are timed
# on their estimates as the flow times them, routed ones on the flow's extraction.
set stage $::env(PATH_STAGE)
set folder $build_dir
set routed [expr {$stage in {5_2_route 6_final 6_eco 6_fix}}]
set placed [expr {$stage eq "3_place"}]

# TIMING SESSION
if {$placed} {
  load_stage $stage $stage_corners
  read_constraints
  estimate_parasitics -placement
  set setup_scene {}
  set hold_scene {}
} else {
  read_kit_liberty $clock_corners
  read_db $folder/$stage.odb
  set ::clock_tree_built 1
  if {$routed} {
    read_spef -name ${stage}_slow $folder/${stage}_slow.spef
    read_spef -name ${stage}_fast $folder/${stage}_fast.spef
    read_modes [dict create slow ${stage}_slow fast ${stage}_fast]
  } else {
    read_modes
  }
  set_propagated_clock [all_clocks]
  if {!$routed} {
    estimate_parasitics [expr {$stage eq "5_1_grt" ? "-global_routing" : "-placement"}]
  }
  set setup_scene [list -scene func_slow]
  set hold_scene [list -scene func_fast]
}

# PATH GROUPS
set groups [dict create \
  all {} \
  inputs [list -from [get_ports {in_valid in_data* in_tag* in_x* in_y* run scan_in*}]] \
  tags [list -from [get_cells {tag_q*}]] \
  reset [list -from [get_ports rst_n]] \
  ring_read [list -to [get_pins {u_ring_node.resp_rdata_q*/D}]] \
  outputs [list -to [get_ports {out_valid out_drop* scan_out*}]]]

proc worst {side scene selection} {
  set slacks [lmap path [find_timing_paths -path_delay $side {*}$scene {*}$selection] {get_property $path slack}]
  if {$slacks eq {}} {
    return "-"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

dict for {name selection} $groups {
  set hold [expr {$placed ? "-" : [worst min $hold_scene $selection]}]
  puts [format "path_slack %s %-9s setup %7s hold %7s" $stage $name [worst max $setup_scene $selection] $hold]
}
