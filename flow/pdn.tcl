# Power grid

source flow/settings.tcl
read_db $::env(FLOW_DIR)/2_floorplan.odb

# Connect supplies
# VDDARRAY! is the SRAM array supply, which this block feeds from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
# The budget is 2% of 1.2 V, 24 mV a rail. The estimate is 46 mA/mm2 of logic (about 150 mW
# over 2.7 mm2) and 8.8 mA for a busy two-port SRAM (37.7 uW/MHz a port at 140 MHz, both ports).
# The chip feeds the TopMetal1 straps from its TopMetal2 straps every 75.6 um.
# - Metal1 rails, 0.44 um at 0.135 ohm/sq, between TopMetal1 straps 75.6 um apart:
#   46e-9 A/um2 x 3.78 um x 0.31 ohm/um x 75.6^2 / 8 = 0.04 mV.
# - TopMetal1 straps, 2.2 um at 0.021 ohm/sq, fed every 75.6 um: under 0.1 mV.
# - Metal5 straps over an SRAM: each TopMetal1 crossing serves 75.6 / 702.83 of its current,
#   0.95 mA, over at most 37.8 um of Metal5 at 0.103 ohm/sq. The drop is 1.85 mV / (n x w) for
#   n straps of w um of one net, so 1 um wide straps with two of each net on VDD! and three on
#   VDDARRAY! keep it under 1 mV.
# The drop therefore does not bind. Metal5 does: over the SRAM rows it is the only signal layer,
# and a 136.97 um row has 326 tracks at 0.42 um. Five pairs of 1 um straps 27 um apart take
# about 35 of them (11%), and leave the rest to the west-to-east signals that cross the macros.
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 1.0
set macro_strap_spacing 3.0
set macro_strap_pitch 27.0
set macro_strap_offset 3.0

# Standard-cell grid
# TopMetal1 straps are the block's supply pins, and nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_supply_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
add_pdn_connect -grid core -layers [list Metal1 $top_supply_layer]

# SRAM grids
# Horizontal Metal5 straps cross the macros' upright Metal4 pins (VDD!, VDDARRAY!, VSS!).
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
define_pdn_grid -macro -name sram -instances $srams -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $top_supply_layer]

# Build and check the grid
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_DIR)/3_pdn.odb
