proc next_buffer_size {master_name} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set index [lsearch $sizes $master_name]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]
}

proc previous_buffer_size {master_name} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set index [lsearch $sizes $master_name]
  if {$index <= 0} {
    return ""
  }
  return [lindex $sizes [expr {$index - 1}]]
}

# CLOCK CHAINS
# The tree builder balances its branches with chains of buffers, each of which drives one other
# buffer of the tree. A chain buffer larger than its one load needs spends clock power for no edge.
# Each takes the next size down, in up to two rounds, and goes back where the edge at its load would
# pass max_slew. The root stays as it is, and so do the buffers that clock_root_delay put ahead of it.
# Returns the number of buffers made smaller.
proc shrink_clock_chains {ports max_slew} {
  set shrunk 0
  for {set round 0} {$round < 2} {incr round} {
    set swapped {}
    foreach port $ports {
      foreach net [lindex [clock_network $port] 0] {
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        if {$driver eq "NULL" || [llength $loads] != 1} {
          continue
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match clock_root* [$inst getName]]} {
          continue
        }
        set load_master [[[lindex $loads 0] getInst] getMaster]
        if {![regexp {^sg13g2_buf_} [$load_master getName]]} {
          continue
        }
        set input_net [[$inst findITerm A] getNet]
        if {$input_net eq "NULL" || [$input_net getBTerms] ne {}} {
          continue
        }
        set smaller [previous_buffer_size [[$inst getMaster] getName]]
        if {$smaller eq ""} {
          continue
        }
        lappend swapped [list $inst [[$inst getMaster] getName] [lindex $loads 0]]
        $inst swapMaster [[ord::get_db] findMaster $smaller]
      }
    }
    if {$swapped eq {}} {
      break
    }
    estimate_parasitics -placement
    set restored 0
    foreach item $swapped {
      lassign $item inst master load
      if {[pin_slew $load] > $max_slew} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
      }
    }
    if {$restored > 0} {
      estimate_parasitics -placement
    }
    incr shrunk [expr {[llength $swapped] - $restored}]
    if {$restored == [llength $swapped]} {
      break
    }
  }
  return $shrunk
}

# CLOCK EDGES
# The tree builder aims its edges at the registers, and repairs move its cells afterwards. Each
# buffer of a tree whose net gives a slower edge than max_slew at a load is swapped for the next
# size up, in up to three rounds. Returns the number of swaps.
proc sharpen_clock_edges {ports max_slew} {
  set swapped 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach port $ports {
      foreach net [lindex [clock_network $port] 0] {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [pin_slew $iterm] > $max_slew} {
            foreach driver [$net getITerms] {
              if {[$driver isOutputSignal]} {
                lappend drivers [$driver getInst]
              }
            }
            break
          }
        }
      }
    }
    set round_swaps 0
    foreach inst $drivers {
      set larger [next_buffer_size [[$inst getMaster] getName]]
      if {$larger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr round_swaps
      }
    }
    if {$round_swaps == 0} {
      break
    }
    incr swapped $round_swaps
    estimate_parasitics -placement
  }
  return $swapped
}
