# Level case for the power level script

set database $::env(CHECK_DATABASE)
read_db $database
source flow/clock_network.tcl
set block [ord::get_db_block]

# Put a buffer between a leaf buffer and one of its register clock pins
# The level script must fail on it, since the tree stage never adds a cell of that name.
set leaf_net [lindex [dict get [clock_network core_clk] leaf] 0]
set sink ""
foreach term [$leaf_net getITerms] {
  if {![$term isOutputSignal]} { set sink $term; break }
}
if {$sink eq ""} { error "power_levels_case: [$leaf_net getName] has no sink" }
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] power_levels_case_buffer]
set box [[$sink getInst] getBBox]
$buffer setLocation [$box xMin] [$box yMin]
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block power_levels_case_net]
$net setSigType CLOCK
$sink disconnect
$sink connect $net
[$buffer findITerm A] connect $leaf_net
[$buffer findITerm X] connect $net
puts "power_levels_case: [$buffer getName] now drives [[$sink getInst] getName]/[[$sink getMTerm] getName] from [$leaf_net getName]"
write_db $::env(CASE_DATABASE)
