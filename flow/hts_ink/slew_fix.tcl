source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# A last round of wire and hold repair on the routed ECO layout, for the nets that the round's hold
# repair made, timed on the extracted wires. Only the nets on new, moved or resized cells are
# routed again.
load_stage 6_eco $clock_corners
extract_stage 6_fix_before
set block [ord::get_db_block]

# FILL OUT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}

# BEFORE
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

# WIRE REPAIR
# The ECO round's hold cells come after its wire repair, so their nets are repaired here, on the
# extracted wires. Drivers are sized first, as in the round.
global_route -start_incremental
if {$fix_clock_edge_margin > 0} {
  set edge_drivers {}
  foreach port $clock_ports {
    foreach net [lindex [clock_network $port] 0] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [pin_slew $iterm] > $clock_max_slew - $fix_clock_edge_margin} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              lappend edge_drivers [$driver getInst]
            }
          }
          break
        }
      }
    }
  }
  set sized 0
  foreach inst [lsort -unique $edge_drivers] {
    set larger [next_buffer_size [[$inst getMaster] getName]]
    if {$larger ne "" && ![$inst isDoNotTouch]} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr sized
    }
  }
  puts "fix: $sized clock buffers sized up for their edges"
}
if {$slow_driver_limit > 0} {
  puts "fix: [size_slow_drivers $slow_driver_limit] drivers sized up"
}
repair_wires

# The larger drivers speed some early paths, which get their hold cells back to the round's margin.
repair_hold $eco_hold_margin $eco_hold_setup_margin 6_fix

# SETUP ON THE EXTRACTED WIRES
# The round's setup repair judged the nets that it buffered on their estimates, which read long
# inputs 0.2 ns better than their routed wires. Cells on paths under the margin are sized here,
# on the extraction, with no new buffers.
if {$fix_setup_margin > 0} {
  repair_timing -setup -setup_margin $fix_setup_margin -skip_buffering
}

# CLOCK GATE OUTPUTS
# A clock gate has one size, so where its output edge comes within 10 ps of the clock limit, the
# tree buffers that it drives take the next size down. The clock tree stage had sized one of them
# up for its own output edge, which left four gate outputs at 0.154 ns at the slow corner. With
# fix_clock_edge_margin set, a buffer keeps its size where the smaller one's own edge would come
# within that margin of the limit.
proc output_edge {name} {
  set worst 0.0
  set output [[[ord::get_db_block] findInst $name] findITerm X]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
  }
  return $worst
}
set smaller_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
foreach port $clock_ports {
  foreach net [lindex [clock_network $port] 0] {
    set driver ""
    set slow 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [pin_slew $iterm] > $clock_max_slew - 0.010} {
        set slow 1
      }
    }
    if {!$slow || $driver eq "" || ![regexp {^sg13g2_s?lgcp} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$iterm isInputSignal] && [dict exists $smaller_buffers $master] && ![$load isDoNotTouch]} {
        puts "fix: [$load getName] ($master) on the clock gate [$driver getName] takes [dict get $smaller_buffers $master]"
        replace_cell [get_cells [$load getName]] [dict get $smaller_buffers $master]
        if {$fix_clock_edge_margin > 0 && [output_edge [$load getName]] > $clock_max_slew - $fix_clock_edge_margin} {
          puts "fix: [$load getName] keeps $master, since its own edge would reach [format %.3f [output_edge [$load getName]]] ns"
          replace_cell [get_cells [$load getName]] $master
        }
      }
    }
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
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
# VIAS BESIDE STEPS
# A partition held inside an earlier abstract's obstructions keeps its vias out of the squares round
# the obstructions' steps in this round, and the nets that have a via there are routed again.
if {[info exists ::env(FLOW_STEP_CUTS)]} {
  puts "fix: [block_routing $::env(FLOW_STEP_CUTS)] via blockages at the obstructions' steps"
  set handle [open $::env(FLOW_STEP_NETS)]
  set step_nets [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $step_nets {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  puts "fix: [llength $step_nets] nets with a via at a step routed again"
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix: [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $reports_dir/6_fix_route.drc.rpt -verbose 1
if {[info exists ::env(FLOW_STEP_CUTS)]} {
  puts "fix: [unblock_routing $::env(FLOW_STEP_CUTS)] via blockages taken out"
}
save_stage 6_fix_route
