set diode_index 0

proc diode_near {net x y keep} {
  set reach [expr {$::diode_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
      set location [[$iterm getInst] getLocation]
      if {$keep || (abs([lindex $location 0] - $x) <= $reach && abs([lindex $location 1] - $y) <= $reach)} {
        return 1
      }
    }
  }
  return 0
}

proc add_diode {net x y keep} {
  set block [ord::get_db_block]
  if {[diode_near $net $x $y $keep]} {
    return 0
  }
  while {[$block findInst partition_diode_$::diode_index] ne "NULL"} {
    incr ::diode_index
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::diode_cell] partition_diode_$::diode_index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  return 1
}

# PARTITION ANTENNAS
# The abstracts carry no antenna areas, so a long top wire may charge a gate inside a partition, or a
# top gate behind a partition's driver, with no diffusion that the checks can see. A diode goes beside
# every partition input and beside every top gate that a partition output drives. A pin or gate with a
# diode within diode_reach keeps it. The caller makes the new diodes legal.
# After the ECO, keep_placed is set: a net that already carries a diode keeps it, wherever the placer
# put it. Every partition pin's net joins only the pin and one buffer, the held buffer beside it or
# a clock buffer, which the ECO may size but never moves, so such a diode still protects that gate. Without keep_placed, the ECO added a
# second diode to ten nets whose first had been legalized more than diode_reach away, up to 93 um
# off, and six of u_ink_c's output nets then ran to it and carried 26 to 43 fF.
proc protect_partition_pins {partitions {keep_placed 0}} {
  set width [[[ord::get_db] findMaster $::diode_cell] getWidth]
  set added 0
  foreach inst $partitions {
    set step [expr {$width * ([$inst getOrient] eq "MY" ? 1 : -2)}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {[$iterm isInputSignal]} {
        incr added [add_diode $net [expr {$x + $step}] $y $keep_placed]
        continue
      }
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock] && [[$gate getMaster] getName] ne $::diode_cell} {
          incr added [add_diode $net {*}[$gate getLocation] $keep_placed]
        }
      }
    }
  }
  global_connect
  return $added
}
