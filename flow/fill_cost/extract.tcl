# Extracts one DEF as the sign-off extracts a layout, in the same program: the kit's rules and the cut resistances of
# kit.tcl, at nominal capacitance, and writes the maximum and minimum RC copies that the flow
# and the sign-off scale from it (kit.tcl's slow and fast factors).
foreach variable {FILL_COST_DEF FILL_COST_LEFS FILL_COST_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "fill cost: $variable is not set"
  }
}
source $::env(FLOW_ROOT)/flow/lib/kit.tcl
set_thread_count $::env(THREADS)
foreach lef $::env(FILL_COST_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_COST_DEF)
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal $::env(FILL_COST_SPEF).nominal
write_spef $nominal

foreach {rc corner} {max slow min fast} {
  set factor [dict get $corner_capacitance $corner]
  set from [open $nominal]
  set to [open $::env(FILL_COST_SPEF).$rc w]
  set scaled 0
  while {[gets $from line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      puts $to "*C_UNIT $factor PF"
      set scaled 1
      break
    }
    puts $to $line
  }
  fcopy $from $to
  close $from
  close $to
  if {!$scaled} {
    error "fill cost: $nominal has no *C_UNIT 1 PF line to scale"
  }
}
