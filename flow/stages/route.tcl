source $::env(FLOW_ROOT)/flow/lib/stage.tcl

load_stage 5_1_grt $clock_corners
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
flow_hook route

# DECAP
# Decap goes in now, where the supply sags most, and plain fill takes the gaps after routing.
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
# A level may name wiring regions that take decap in every other row, for their Activ density.
if {[info exists decap_row_regions]} {
  source $flow_root/flow/lib/spares.tcl
  source $flow_root/flow/lib/decap.tcl
  set region_boxes [spare_region_boxes]
  foreach region $decap_row_regions {
    set added [fill_rows_with_decap [dict get $region_boxes $region] [dict keys $decap_cells] decap_${region}_]
    puts "route: $added decap cells in every other row of the $region"
  }
}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/5_2_route.drc.rpt -verbose 1
check_antennas -report_file $reports_dir/5_2_route.antenna.rpt

# The router's patches are lost once parasitics are extracted, so the database is written first.
save_stage 5_2_route
extract_stage 5_2_route
report_stage 5_2_route
