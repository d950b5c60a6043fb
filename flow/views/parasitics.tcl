# Extraction of a routed stage at one corner. The flow scales the nominal file for each corner it
# times, and the typical corner's scale is 1.0, so the nominal file stands for typ. A stage without
# any extraction gives an empty name.
proc stage_parasitics {build_dir stage corner} {
  set scaled $build_dir/${stage}_$corner.spef
  set nominal $build_dir/$stage.spef
  if {[file exists $scaled]} {
    return $scaled
  }
  if {![file exists $nominal]} {
    return ""
  }
  if {[dict get $::corner_capacitance $corner] == 1.0} {
    return $nominal
  }
  error "$stage has an extraction but none scaled for $corner"
}
