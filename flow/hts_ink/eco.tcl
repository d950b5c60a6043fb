source $::env(FLOW_ROOT)/flow/lib/stage.tcl

load_stage 6_final $clock_corners
extract_stage 6_eco_before
report_stage 6_eco_before
set block [ord::get_db_block]

# FILL OUT
# Plain fill leaves and comes back at the end. Decap stays, because placed after routing it breaks
# the kit's Metal1 spacing.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}

# What every cell and net look like before the repairs, to find the nets that they touch.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIRS
# Setup is repaired only where it fails, because a repair run on a met corner also resizes for area
# and moves every path it touches. Hold counts as failing below the ECO's own margin.
set setup_fails [expr {[tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]] < $eco_setup_floor}]
set hold_fails [expr {[tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -min -scene $scene}]] < $eco_hold_margin}]

# CLOCK EDGES
# The routed wires of a long tree net can slow its edge past clock_max_slew at the slow corner,
# where the placed estimate kept it under. The buffer that drives such a net is found on the
# extracted parasitics and takes the next size up.
set slow_clock_drivers {}
foreach port $clock_ports {
  foreach net [lindex [clock_network $port] 0] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [pin_slew $iterm] > $clock_max_slew} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend slow_clock_drivers [$driver getInst]
          }
        }
        break
      }
    }
  }
}

global_route -start_incremental
foreach inst [lsort -unique $slow_clock_drivers] {
  set larger [next_buffer_size [[$inst getMaster] getName]]
  if {$larger ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $larger]
  }
}
if {$slow_driver_limit > 0} {
  puts "eco: [size_slow_drivers $slow_driver_limit] drivers sized up"
}
repair_wires
if {$eco_setup_after_wires} {
  set setup_fails [expr {[tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]] < $eco_setup_floor}]
}
if {$setup_fails} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_fails} {
  repair_hold $eco_hold_margin $eco_hold_setup_margin 6_eco
  if {$eco_size_after_hold && $slow_driver_limit > 0} {
    puts "eco: [size_slow_drivers $slow_driver_limit] drivers sized up after the hold repair"
  }
}

# Only new and resized cells move while they are made legal.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net loses its wires where a pin on it is new, gone, moved or resized, and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again, [llength [lsort -unique $slow_clock_drivers]] clock drivers sized up"
global_route -end_incremental

# ROUTE
# The final stage fills, checks and extracts the routed round as 6_eco.
detailed_route -output_drc $reports_dir/6_eco_route.drc.rpt -verbose 1
save_stage 6_eco_route
