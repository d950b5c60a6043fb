foreach variable {FLAT_LEFS FLAT_LIBS FLAT_NETLIST FLAT_SPEF FLAT_SDC} {
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    error "level timing: $variable names no file"
  }
  foreach file $::env($variable) {
    if {![file isfile $file] || ![file readable $file]} {
      error "level timing: $variable names $file, which cannot be read"
    }
  }
}
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set_thread_count $::env(THREADS)

set record [open $out_dir/inputs.txt w]
foreach {name variable} {lef FLAT_LEFS liberty FLAT_LIBS netlist FLAT_NETLIST spef FLAT_SPEF sdc FLAT_SDC} {
  foreach file $::env($variable) {
    puts $record "$name [file normalize $file]"
  }
}
close $record

# DESIGN
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
link_design $::env(FLAT_TOP)
read_spef $::env(FLAT_SPEF)
report_parasitic_annotation > $out_dir/annotation.rpt

# CONSTRAINTS
# The tree is built, so the port budgets count from the mean arrival at this level's own registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# REPORTS
set overall [open $out_dir/overall.txt w]
puts $overall "setup_wns [worst_slack -max]"
puts $overall "setup_tns [total_negative_slack -max]"
puts $overall "hold_wns [worst_slack -min]"
puts $overall "hold_tns [total_negative_slack -min]"
close $overall
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3 \
    > $out_dir/$check.ends.rpt
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout input} -digits 3 > $out_dir/$check.rpt
}
