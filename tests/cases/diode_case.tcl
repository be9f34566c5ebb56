# Bad input for scripts/check_diodes.tcl: the final database with the diode of one macro pin removed
#
# Reads CHECK_DATABASE, removes the diode nearest to u_plane_y/u_buffer0/u_sram/B_ADDR[4] on its
# net, and writes CASE_DATABASE, on which the check must fail and name that pin.

source flow/libraries.tcl
source flow/settings.tcl
source flow/diodes.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set sram [$block findInst u_plane_y/u_buffer0/u_sram]
if {$sram eq "NULL"} { error "diode_case: no u_plane_y/u_buffer0/u_sram" }
set term [$sram findITerm {B_ADDR[4]}]
lassign [macro_diode_term_xy $term] x y
set nearest ""
set best -1
foreach other [[$term getNet] getITerms] {
  set inst [$other getInst]
  if {![macro_diode_is_diode $inst]} continue
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {$best < 0 || $distance < $best} { set best $distance; set nearest $inst }
}
if {$nearest eq ""} { error "diode_case: the net of B_ADDR\[4\] has no diode to remove" }
puts "diode_case: removing [$nearest getName]"
foreach other [$nearest getITerms] { if {[$other getNet] ne "NULL"} { $other disconnect } }
odb::dbInst_destroy $nearest
write_db $::env(CASE_DATABASE)
