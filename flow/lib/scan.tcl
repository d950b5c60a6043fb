proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Remove a tie cell that is left with nothing to drive.
proc remove_idle_ties {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq $::tie_low_cell} {
      $iterm disconnect
      odb::dbInst_destroy $inst
    }
  }
}

# SWAP
# Every plain flip-flop becomes its scan twin under the same name, with the scan enable joined at once.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $::scan_enable_port]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp $::scan_flop_pattern $master_name]} {
      connect_pin $inst SCE $enable
      incr kept
      continue
    }
    if {![regexp $::plain_flop_pattern $master_name]} {
      continue
    }
    set twin [$db findMaster [scan_twin $master_name]]
    if {$twin eq "NULL"} {
      error "scan: $master_name has no scan twin"
    }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend links [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $links {
      [$scan findITerm $pin] connect $net
    }
    connect_pin $scan SCE $enable
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped, $kept already scan cells"
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  error "scan: no clock port found for [$inst getName]"
}

proc first_stage {inst} {
  return [regexp $::scan_first_stage_pattern [$inst getName]]
}

# Order cells along horizontal stripes, west to east and back, from the south edge up.
proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# STITCH
# Chains are {index clock} pairs. The flip-flops of each clock are cut into equal runs along the
# serpentine, so that every chain stays in one part of the die and never changes clock.
proc scan_stitch {chains stripe_um} {
  set block [ord::get_db_block]
  set stripe [expr {int($stripe_um * [$block getDbUnitsPerMicron])}]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
      dict lappend domains [clock_port $inst] $inst
    }
  }
  dict for {clock insts} $domains {
    set indexes {}
    foreach chain $chains {
      if {[lindex $chain 1] eq $clock} {
        lappend indexes [lindex $chain 0]
      }
    }
    if {$indexes eq {}} {
      error "scan: no chain for the [llength $insts] flip-flops on $clock"
    }
    set ordered [serpentine $insts $stripe]
    set count [llength $indexes]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      stitch_chain [lindex $indexes $part] $clock [lrange $ordered $first $last]
    }
  }
}

proc stitch_chain {index clock insts} {
  set block [ord::get_db_block]

  # A synchronizer's first stage never ends a chain: the last other cell moves to the end.
  set keeper [expr {[llength $insts] - 1}]
  while {$keeper >= 0 && [first_stage [lindex $insts $keeper]]} {
    incr keeper -1
  }
  if {$keeper >= 0} {
    set last [lindex $insts $keeper]
    set insts [lreplace $insts $keeper $keeper]
    lappend insts $last
  }

  set previous [port_net "$::scan_in_port\[$index\]"]
  foreach inst $insts {
    connect_pin $inst SCD $previous
    set previous [output_net $inst Q]
  }

  # A level whose chains run on through a macro's own chains names that macro and its scan-in bus
  # in scan_chain_exit, and its scan-out ports keep the drivers that the netlist gave them.
  if {[info exists ::scan_chain_exit]} {
    lassign $::scan_chain_exit exit_name exit_bus
    connect_pin [$block findInst $exit_name] "$exit_bus\[$index\]" $previous
  } else {
    set out_net [port_net "$::scan_out_port\[$index\]"]
    remove_idle_ties $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_cell] "scan_out_buffer_$index"]
    connect_pin $buffer A $previous
    connect_pin $buffer X $out_net
  }

  set report [open $::reports_dir/scan_chains.txt a]
  puts $report "chain $index clock $clock length [llength $insts] first [[lindex $insts 0] getName] last [[lindex $insts end] getName]"
  close $report
}
