# Detailed routing

source flow/libraries.tcl
source flow/settings.tcl
set back_dir $::env(BACK_DIR)
read_db $back_dir/5_2_trunk.odb
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
source flow/layer_rc.tcl
clock_wires_on Metal4
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/trunk_route.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5

# Find the held trunk
# The trunk stage left the trunk nets special, with their obstructions, and its routes in its
# state file, from which the trunk is drawn again as regular wires after routing.
trunk_load $back_dir/5_2_trunk.tcl
set_propagated_clock [all_clocks]

# Fill the rows with plain fill cells
# Decap cells break Metal1 spacing on this kit, so only plain fill is used. It goes in before
# detailed routing, which then routes around it.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $back_dir/reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Repair antennas after detailed routing
# The first round runs whether or not check_antennas reads a violation, and later rounds only on
# violations; a round that adds no diode routes nothing. repair_antennas adds diodes only on nets
# over a ratio, whatever its margin, so a net just under the router's ratio keeps none, though the
# strict deck on the GDS reads a little higher (plan, section Antenna diodes at the macros).
source flow/diodes.tcl
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] { if {[macro_diode_is_diode $inst]} { incr count } }
  return $count
}
set antenna_rounds 0
while {$antenna_rounds < 3} {
  set violations [check_antennas -report_file $back_dir/reports/antenna_route.rpt]
  if {$antenna_rounds > 0 && !$violations} break
  incr antenna_rounds
  remove_fillers
  set before [diode_count]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  set added [expr {[diode_count] - $before}]
  puts "route: antenna repair round $antenna_rounds, $violations nets over a ratio, $added diodes added"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  if {!$added} break
  detailed_route -output_drc $back_dir/reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}

# Put the trunk back as regular wires at the trunk rule
trunk_release
check_antennas -report_file $back_dir/reports/antenna_route.rpt
report_design_area
write_db $back_dir/5_3_route.odb

# Extract the routed block as sign-off does
# Extraction drops the router's patches, so it comes after the database is written.
extract_corners $back_dir/5_3_route {slow fast}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "route: routed block at %s, setup wns %.4f ns, tns %.3f ns, hold wns %.4f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
