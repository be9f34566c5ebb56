# Bad input for the trunk release: a trunk cell moved while the trunk was held
#
# Reads the trunk stage's held database and state, moves one locked trunk cell by a site, and
# releases the trunk, which must fail.

source flow/libraries.tcl
read_db $::env(CHECK_DATABASE)
source flow/trunk_route.tcl
trunk_load $::env(TRUNK_STATE)
set inst [lindex [lsort [dict keys $trunk_held_status]] 0]
set inst [[ord::get_db_block] findInst $inst]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}] $y
$inst setPlacementStatus LOCKED
puts "trunk_hold_case: moved [$inst getName] by one site"
trunk_release
puts "trunk_hold_case: the release did not fail"
