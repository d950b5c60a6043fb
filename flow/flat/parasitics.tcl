set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DB)
set spef_dir $::env(FLAT_SPEF_DIR)
file mkdir $spef_dir
set_thread_count $::env(THREADS)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $database
write_verilog $::env(FLAT_NETLIST_OUT)

# CUT RESISTANCE
# The flow's wire values give every cut the estimator's resistance, and the database keeps it.
# Extraction takes each cut's resistance from the technology LEF again.
set lef_file [open $::env(FLAT_TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef_file line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  } elseif {[regexp {^END\s} $line]} {
    set cut 0
  }
}
close $lef_file

# PARASITICS
# A routed database is extracted. Before routing the wires are estimated from placement, and the
# SPEF says which of the two it holds.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set nominal $spef_dir/$level.nominal.spef
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
  write_spef $nominal
  set origin "extracted from $database"
} else {
  source $::env(FLAT_RC_SCRIPT)
  estimate_parasitics -placement -spef_file $nominal
  set origin "estimated from the placement in $database"
}

# RC CORNERS
# The kit's extraction rules are nominal. Maximum and minimum RC scale every capacitance by 1.12
# and 0.88, the spread of the kit's other rule sets, and keep the resistance.
foreach {rc factor} {max 1.12 min 0.88} {
  set from [open $nominal]
  set to [open $spef_dir/$level.$rc.spef w]
  set scaled 0
  while {[gets $from line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      puts $to "*C_UNIT $factor PF"
      puts $to "// $rc RC, $origin"
      set scaled 1
      break
    }
    puts $to $line
  }
  fcopy $from $to
  close $from
  close $to
  if {!$scaled} {
    error "$nominal has no *C_UNIT 1 PF line to scale"
  }
}
