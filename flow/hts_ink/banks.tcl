# Bank i is the i-th SRAM in order of instance name.
proc find_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [list [$inst getName] $inst]
    }
  }
  if {[llength $banks] != 4} {
    error "banks: expected four banks, found [llength $banks]"
  }
  return [lmap item [lsort -dictionary -index 0 $banks] {lindex $item 1}]
}

# The flip-flops on a bank's A_DOUT nets, each with the x of its pin, from west to east.
proc capture_registers {bank} {
  set found {}
  foreach iterm [$bank getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
      }
    }
  }
  return [lsort -integer -index 0 $found]
}
