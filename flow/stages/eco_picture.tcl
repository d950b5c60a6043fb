source $::env(FLOW_ROOT)/flow/lib/kit.tcl

read_kit_lefs
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# THE CHANGE
# The spares that drive a net are the ones that the ECO used. Every net on their pins, and the
# response register's data net, is drawn in a highlight of its own.
set cells {}
set nets {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    continue
  }
  lappend cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
if {$cells eq {}} {
  error "eco picture: no used spare in [file tail $::env(FLOW_PICTURE_DEF)]"
}

# AREA
# The used spares and every pin of the new nets, with a margin.
set x1 1e18
set y1 1e18
set x2 -1e18
set y2 -1e18
set boxes [lmap inst $cells {$inst getBBox}]
foreach net $nets {
  if {[string match eco_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
}
foreach box $boxes {
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set margin [expr {30 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  expr {double($value) / $dbu}
}]

# DISPLAY
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::clear_highlights -1
foreach inst $cells {
  gui::highlight_inst [$inst getName] 0
}
foreach net $nets {
  gui::highlight_net [$net getName] 1
}

set width_um [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width_um / $::env(FLOW_PICTURE_WIDTH)}] $::env(FLOW_PICTURE_OUT)
puts "eco picture: [llength $cells] spares and [llength $nets] nets in [join [lmap value $area {format %.1f $value}] { }] um"
