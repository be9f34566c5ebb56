# Trunk case for the clock-trunk report

source flow/libraries.tcl
source flow/clock_network.tcl
set back_dir $::env(BACK_DIR)
read_db $back_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Replace the first trunk net's wires by one single-width Metal3 segment
# The report must fail on its layer and its width.
set net [lindex [dict get [clock_network core_clk] trunk] 1]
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
write_db $back_dir/tests/trunk_case.odb
