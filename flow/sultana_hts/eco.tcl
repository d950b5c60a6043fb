source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $flow_root/flow/sultana_hts/diodes.tcl

load_stage 6_final $clock_corners
extract_stage 6_eco_before
report_stage 6_eco_before
set block [ord::get_db_block]

# The failing sides are judged on the extracted parasitics of each mode and corner, which the
# incremental route below sets aside for its own estimates. Hold counts as failing below the ECO's
# own margin.
set setup_fails [expr {[tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]] < 0}]
set hold_fails [expr {[tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -min -scene $scene}]] < $eco_hold_margin}]

# CLOCK EDGES
# The tree is built to a tighter limit than clock_max_slew, but the routed wires of a long branch can
# still slow an edge past it at the slow corner. The buffers that drive such an edge are found on the
# extracted parasitics here and take the next size up below.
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

# FILL OUT
# Plain fill comes out for the new cells and goes back at the end. Decap stays where it is.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}

# STATE BEFORE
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
# The extracted wires can push a long net past its slew or load limit, and those nets are repaired.
# Timing is repaired only where it fails, because a repair run on a met corner also resizes for area
# and moves every path it touches. A new gate on a partition's net gets its diode as in the global
# route.
global_route -start_incremental
foreach inst [lsort -unique $slow_clock_drivers] {
  set larger [next_buffer_size [[$inst getMaster] getName]]
  if {$larger ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $larger]
  }
}
# The held repeaters may be sized up here, since the routed wires can slow an edge past the limit
# where the placed estimate kept it under.
foreach inst [$block getInsts] {
  if {[string match max_length* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_wires
if {$setup_fails} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_fails} {
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_wires
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set diodes [protect_partition_pins $partitions 1]

# NEW CELLS ONLY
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
# A net whose pins are new, gone, moved or resized loses its wires and is routed again.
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
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again, [llength [lsort -unique $slow_clock_drivers]] clock drivers sized up, $diodes diodes added"

# ROUTE
# The final stage fills, checks and extracts the routed round as 6_eco.
detailed_route -output_drc $reports_dir/6_eco_route.drc.rpt -verbose 1
save_stage 6_eco_route
