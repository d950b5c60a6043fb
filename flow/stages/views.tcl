source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# Each corner's view is written in a session of its own, so that no other corner's delays leak into it.
set corner $::env(FLOW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
load_stage $::env(FLOW_VIEWS_FROM) [list $corner]
set block [ord::get_db_block]

# CONSTRAINTS
# Behind a clock tree the port delays count from the registers' mean clock arrival.
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $views_dir/views.sdc
source $rc_script
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed stage leaves its extraction for each corner beside its database.
set parasitics $build_dir/$::env(FLOW_VIEWS_FROM)_$corner.spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib

# ABSTRACT AND PIN ORDER
# The pin order has one line per signal pin, as the top places and reaches them: name, edge, layer
# and centre in microns, from the north end of each edge.
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/$level.lef

  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distances [dict create \
          west [expr {$x - [$die xMin] / double($dbu)}] east [expr {[$die xMax] / double($dbu) - $x}] \
          south [expr {$y - [$die yMin] / double($dbu)}] north [expr {[$die yMax] / double($dbu) - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        lappend pins [list [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set order [open $views_dir/$level.pins w]
  foreach pin [lsort -real -decreasing -index 4 [lsort -real -index 3 $pins]] {
    puts $order [format "%s %s %s %.3f %.3f" {*}$pin]
  }
  close $order
}
