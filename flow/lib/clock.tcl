proc next_buffer_size {master_name} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set index [lsearch $sizes $master_name]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]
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
