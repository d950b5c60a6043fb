# KIT FILES
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_libs [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set rc_script $platform_dir/setRC.tcl

# EXTRACTION
# The layout is extracted as sign-off extracts it: the kit's rules, the cut resistances of the
# technology LEF in ohms (the platform's RC script lowers them for its estimates), and capacitance
# scaled for the slow and fast corners.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
set site_name CoreSite

# CELL CHOICES
# Clock gates are placed only by the RTL, and the probe and hold cells are not for logic.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set plain_flop_pattern {^sg13g2_df}
set scan_flop_pattern {^sg13g2_sdf}
set scan_buffer_cell sg13g2_buf_2
set port_buffer_cell sg13g2_buf_1
set tie_low_cell sg13g2_tielo
set diode_cell sg13g2_antennanp

# Decap cells go in before detailed routing only. Placed after it, their Metal1 breaks the kit's M1.b
# spacing to the wires beside them, so the final gaps take plain fill. Each is given with its
# capacitance in pF, from an AC simulation of its transistors at 1.2 V in the kit's typical models.
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Repeaters on long wires are no weaker than a buf_4. The smaller buffers, which the repair would
# pick first, lose up to 0.5 ns each on a 0.1 pF span of the top's routes. A level that holds its
# repeaters keeps timing repair from sizing them down again.
set weak_repeater_cells {sg13g2_buf_1 sg13g2_buf_2}

proc repair_wires {} {
  set_dont_use $::weak_repeater_cells
  repair_design -max_wire_length $::repeater_reach -slew_margin $::slew_margin
  unset_dont_use $::weak_repeater_cells
  if {$::hold_repeaters} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match max_length* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
}

proc scan_twin {master_name} {
  regsub {^sg13g2_df} $master_name sg13g2_sdf twin
  return $twin
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}

# One corner is read plainly, several each under its own name. The files of each corner are kept
# in corner_libs for the timing scenes.
proc read_kit_liberty {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set ::corner_libs [dict create]
  foreach corner $corners {
    set variable FLOW_MACRO_LIBS_[string toupper $corner]
    set files [list [dict get $::cell_libs $corner]]
    if {[info exists ::env($variable)]} {
      lappend files {*}$::env($variable)
    }
    dict set ::corner_libs $corner $files
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
  set_dont_use $::dont_use_cells
}

# Tracks on the cells' own grid: 0.48 um across vertical layers, 0.42 um across horizontal ones.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
