# SUPPLY NETS
# The banks' array supply VDDARRAY! joins VDD with the periphery's VDD!.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 runs parallel to the rails, so upright Metal4 stripes under the TopMetal1 straps join the
# rails to the band's Metal5 straps. The TopMetal1 straps are the partition's supply pins.
# The straps go in VSS and VDD pairs, set out from the centre of the middle gap between the banks so
# that one pair runs through it unbroken. With the pairs half a pitch apart, the gap held VSS alone
# and the grid patched in a VDD strap that stopped short of the band.
set middle [expr {$bank_width + $middle_gap / 2}]
set strap_offset [expr {fmod($middle - $strap_pair_spacing / 2, $top_strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $band_stripe_width -pitch $top_strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pair_spacing - $band_stripe_width}]
add_pdn_stripe -grid core -layer Metal5 -width $band_strap_width -pitch $band_strap_pitch -offset [expr {$band_strap_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pair_spacing - $top_strap_width}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# BANK GRID
# Metal5 straps cross each bank's upright Metal4 supply stripes and rise to the TopMetal1 straps.
set bank_cells [lsort -unique [lmap inst $banks {[$inst getMaster] getName}]]
define_pdn_grid -name banks -macro -cells $bank_cells -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch -offset [expr {$bank_strap_pitch / 2}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
