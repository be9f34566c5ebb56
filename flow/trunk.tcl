# Clock trunk

# The trunk nets (every clock net that feeds a clock cell) are drawn by script at 0.4 um on
# Metal4 and Metal5, 0.42 um from every other shape, with a via stack on each pin. The stock
# routers gave the short trunk nets Metal1 and Metal2 guides and jogs on Metal2 and Metal3 at
# their pins (runs T1 and T2). The trunk is then held as special nets, with obstructions that
# keep other wires at the trunk's spacing, and the cells on it are locked, while the signals
# are routed globally again, the antennas repaired and, in the next stage, the signals routed
# in detail.

source flow/libraries.tcl
source flow/settings.tcl
set back_dir $::env(BACK_DIR)
read_db [expr {[info exists ::env(TRUNK_START)] ? $::env(TRUNK_START) : "$back_dir/5_2_global_route.odb"}]
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
source flow/layer_rc.tcl
clock_wires_on Metal4
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/trunk_route.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.55 Metal3 0.4 Metal4 0.2 Metal5 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Check the trunk cells' places
set near [dict size [trunk_pins_near_columns [supply_columns] [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]]]
puts "trunk: $near trunk cells with a pin within 1 um of a supply via column"

# Route the trunk
set started [clock seconds]
set misses [trunk_route]
puts "trunk: routed in [expr {[clock seconds] - $started}] s"

# Hold the trunk
trunk_hold
trunk_clear_access_points
if {$misses} {
  write_db $back_dir/5_2_trunk_failed.odb
  error "trunk: $misses trunk pins left unjoined, see 5_2_trunk_failed.odb"
}

# Route the signals globally again around the held trunk
pin_access
set congestion_file $back_dir/reports/congestion_trunk.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_file -verbose} message]} {
  write_db $back_dir/5_2_trunk_failed.odb
  error "trunk: global route around the trunk left overflow, see $congestion_file"
}
puts "trunk: global route around the held trunk done without overflow"

# Repair antennas on the signal nets
# The trunk nets are special now, so the repair leaves them to the trunk router's own rule.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20

# Undo any mirroring of the locked trunk cells
# The repair's legalization can mirror a locked cell in its row, which moves its pins off the
# trunk's via stacks. It did so to one bank gate of the low-power build.
puts "trunk: [trunk_keep_orientations] locked trunk cells mirrored back after the antenna repair"
check_placement -verbose
check_antennas -report_file $back_dir/reports/antenna_global_route.rpt

# Report timing at global route
# The held trunk nets have no global route, so they are timed without wire parasitics here;
# the routing stage's extraction times them with their wires.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "trunk: global route setup wns %.3f ns, tns %.1f ns, hold wns %.3f ns" $setup_wns $setup_tns $hold_wns]
report_design_area

# Save the held trunk
trunk_save $back_dir/5_2_trunk.tcl
write_db $back_dir/5_2_trunk.odb
