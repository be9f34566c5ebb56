# Trunk case for the clock-trunk report

source flow/libraries.tcl
source flow/clock_network.tcl
set back_dir $::env(BACK_DIR)
read_db $back_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_nets [dict get [clock_network core_clk] trunk]

# Replace the first trunk net's wires by one single-width Metal3 segment
# The report must fail on its layer and its width.
set net [lindex $trunk_nets 1]
set wire [$net getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
set box [[lindex [$net getITerms] 0] getBBox]
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 20000}] [$box yMin]
$encoder end
puts "trunk_case: [$net getName] now has one Metal3 segment of 0.2 um"

# Hang a buffer with no wire on another trunk net
# Its wires keep their layers, width and spacing, so only the open fails.
set open_net [lindex $trunk_nets end]
set driver_box [[lindex [$open_net getITerms] 0] getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] trunk_case_open]
$buffer setLocation [expr {[$driver_box xMin] + 30000}] [$driver_box yMin]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $open_net
puts "trunk_case: [$open_net getName] now has an unwired pin at [$buffer getName]/A"
write_db $back_dir/tests/trunk_case.odb
