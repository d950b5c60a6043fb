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

# BANK CLOCK REPORT
# Each bank's lead at the slow corner as the clock stage sets it (the capture registers' mean
# arrival less A_CLK's, both late), and the three worst setup and hold checks at its input pins in
# each functional scene, in NAME.banks.rpt.
proc report_bank_clock {name} {
  set report $::reports_dir/$name.banks.rpt
  set handle [open $report w]
  foreach bank [find_banks] {
    set registers [capture_registers $bank]
    set total 0.0
    foreach item $registers {
      set total [expr {$total + [pin_property [[lindex $item 1] findITerm CLK] arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set clock [pin_property [$bank findITerm A_CLK] arrival_max_rise]
    puts $handle [format "%s A_CLK %.3f capture registers %d mean %.3f lead %.3f ns at the slow corner" \
      [$bank getName] $clock [llength $registers] $mean [expr {$mean - $clock}]]
  }
  close $handle
  foreach bank [find_banks] {
    set inputs [get_pins -of_objects [get_cells [$bank getName]] -filter "direction == input"]
    set inputs [lsearch -all -inline -not [lmap pin $inputs {get_full_name $pin}] */A_CLK]
    foreach scene {func_slow func_fast} {
      foreach side {max min} {
        with_output_to_variable text [list report_checks -scene $scene -path_delay $side -to [get_pins $inputs] \
          -format end -group_path_count 3 -endpoint_path_count 1 -digits 3]
        set handle [open $report a]
        puts $handle "[$bank getName] inputs, $scene, [expr {$side eq "max" ? "setup" : "hold"}]:"
        puts $handle $text
        close $handle
      }
    }
  }
}
