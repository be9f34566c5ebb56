# Global routing and repair

source flow/libraries.tcl
source flow/settings.tcl
source flow/clock_network.tcl
set back_dir $::env(BACK_DIR)
# A grade with spare groups starts from its spare stage's database instead
set input_db [expr {[info exists ::env(GLOBAL_ROUTE_DB)] ? $::env(GLOBAL_ROUTE_DB) : "$back_dir/5_1_cts.odb"}]
read_db $input_db
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
source flow/layer_rc.tcl
clock_wires_on Metal4
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Layers
# Signals stay on Metal2 to Metal5, with Metal1 for pin access only. The trunk nets of the
# clock tree (every clock net that feeds a clock cell) get Metal4 and Metal5 here, so that
# their estimates come near the trunk that the next stage draws there.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5

# Derate the layers
# Detailed routing slows where Metal2 is crowded, so Metal2 keeps the most margin. Each run's
# congestion report gives the next run's figures.
set layer_adjustments {Metal2 0.55 Metal3 0.4 Metal4 0.2 Metal5 0.2}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
pin_access
set congestion_file $back_dir/reports/congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_file -verbose} message]} {
  puts "route: global route failed: $message"
  write_db $back_dir/5_2_global_route_failed.odb
  error "route: global route left overflow, see $congestion_file"
}
puts "route: global route done without overflow"

# Repair on global-route parasitics
# Extraction reads data slew higher than global routing does, so the slew margin is 30%. With
# 20%, run C5 left two pins of a scan connection in the M plane at 1.01 ns after routing.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
set setup_passes [expr {[info exists ::env(SETUP_PASSES)] ? $::env(SETUP_PASSES) : 100}]
repair_timing -setup -setup_margin 0.0 -max_passes $setup_passes -verbose
# The hold margin covers the 0.053 ns that the table SRAM inputs of run C2 lost at the fast
# corner between global-route parasitics and extraction.
repair_timing -hold -hold_margin 0.1 -max_utilization 70 -verbose

# Legalize the repairs with the trunk cells in place
# The clock-tree stage put every trunk cell 1 um clear of the supply via columns, so the trunk
# cells stay where they are while the repairs are legalized.
set trunk_cells {}
foreach port {core_clk fab_clk} {
  foreach net [dict get [clock_network $port] trunk] {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend trunk_cells $inst
      }
    }
  }
}
global_route -start_incremental
# Antenna diodes at the macro pins and at the cells that the macros drive (flow/diodes.tcl),
# added after the repairs, so that no repair buffer stands between a pin and its diode, and
# legalized and routed with them
source flow/diodes.tcl
set macro_diodes [add_macro_diodes]
puts "route: [llength $macro_diodes] antenna diodes added at the macro pins and at the cells that the macros drive"
set_placement_padding -global -left 1 -right 1
# Spare groups are packed abutting by their own rule, so their cells take no padding, nor do the
# diodes, which stand in the first row in front of a macro's pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { dpl::set_padding_inst $inst 0 0 }
}
foreach inst $macro_diodes { dpl::set_padding_inst $inst 0 0 }
detailed_placement
# A driven cell that the legalizer moved away from its diode gets another one at a free place
# beside it, which the second legalization leaves where it is
set more_diodes [add_macro_diodes free]
puts "route: $::macro_diode_rehomed antenna diodes moved and [llength $more_diodes] added again for driven cells that the legalizer moved"
if {[llength $more_diodes]} {
  foreach inst $more_diodes { dpl::set_padding_inst $inst 0 0 }
  detailed_placement
}
foreach inst [concat $trunk_cells $macro_diodes $more_diodes] { $inst setPlacementStatus PLACED }
global_connect
global_route -end_incremental -congestion_report_file $back_dir/reports/congestion_repair.rpt
check_placement -verbose
puts "route: [llength $trunk_cells] trunk cells kept in place while the repairs were legalized"
dict for {kind figures} [macro_diode_summary] {
  lassign $figures pins misses worst worst_pin
  puts [format "route: %d %s pins, %d without a diode of their own, the farthest %.1f um from its diode (%s)" \
    $pins $kind $misses $worst $worst_pin]
}

# Report timing at global route
estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global route setup wns %.3f ns, tns %.1f ns, hold wns %.3f ns" $setup_wns $setup_tns $hold_wns]
report_design_area

# Go on to the trunk and detailed routing only when timing is nearly met
# Global-route parasitics read setup a few hundred ps worse than extraction on this kit, so
# the floor is -0.5 ns. A run may go on below it only when asked to, so that a dirty layout
# is never taken for a finished one.
set wns_floor -0.5
set dirty [expr {[info exists ::env(ROUTE_DIRTY)] && $::env(ROUTE_DIRTY) eq "1"}]
if {$setup_wns < $wns_floor || $hold_wns < -0.05} {
  if {!$dirty} {
    write_db $back_dir/5_2_global_route_failed.odb
    error "route: timing at global route is not nearly met (setup $setup_wns ns, hold $hold_wns ns); set ROUTE_DIRTY=1 to route anyway"
  }
  puts "route: timing at global route is not nearly met (setup $setup_wns ns, hold $hold_wns ns), routed anyway as ROUTE_DIRTY=1 asks"
}
write_db $back_dir/5_2_global_route.odb
