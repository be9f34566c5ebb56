# Last repairs on the routed block

source flow/libraries.tcl
source flow/settings.tcl
set back_dir $::env(BACK_DIR)
read_db $back_dir/5_3_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5

# Time the routed block from its extraction
# Extraction drops the router's patches from the database, so a database is always written
# before it, and the routed block's own extraction comes from the routing stage.
proc time_block {label spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts [format "eco: %s setup wns %.3f ns, tns %.1f ns, hold wns %.3f ns, %d slew and %d capacitance misses" \
    $label $setup $tns $hold $slew_misses $cap_misses]
  return [list $setup $hold [expr {$slew_misses + $cap_misses}]]
}
lassign [time_block "routed block" $back_dir/5_3_route.spef] setup_wns hold_wns electrical_misses
set kept_setup $setup_wns
set written 0

# Drop the wires of every net near a new, moved or resized cell
# The router keeps a net's old wires otherwise and leaves opens at moved pins, and old wires
# beside such a cell can leave its pins with no access point (DRT-1231).
proc drop_wires_near_changes {reach_um} {
  global block before pins_before
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set changed_boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} { lappend cells_in($bx,$by) $inst }
    }
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set nets_to_route [dict create]
  foreach area $changed_boxes {
    lassign $area x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        if {![info exists cells_in($bx,$by)]} continue
        foreach inst $cells_in($bx,$by) {
          set box [$inst getBBox]
          if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
          foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets_to_route [$net getName] $net }
          }
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] == [llength [$net getITerms]]} continue
    if {[$net getSigType] ni {POWER GROUND}} { dict set nets_to_route [$net getName] $net }
  }
  set dropped 0
  dict for {name net} $nets_to_route {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "eco: $dropped nets within $reach_um um of a changed cell to route again"
}

# Repair in rounds while slack is missed
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set setup_passes [expr {[info exists ::env(SETUP_PASSES)] ? $::env(SETUP_PASSES) : 50}]
for {set round 1} {$round <= $rounds && ($setup_wns < 0 || $hold_wns < 0 || $electrical_misses)} {incr round} {
  puts "eco: round $round"

  # Note each instance's place and cell and each net's pins
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
  set pins_before [dict create]
  foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }

  # Repair with the fill taken out
  # The margins cover the change in parasitics when the repaired nets are routed again.
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 0.05 -max_passes $setup_passes -verbose
  repair_timing -hold -hold_margin 0.03 -max_utilization 75 -verbose

  # Legalize only the new and resized cells
  # Unchanged cells are locked, so that their nets keep their routes.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  drop_wires_near_changes 3.0
  global_route -end_incremental -congestion_report_file $back_dir/reports/congestion_eco.rpt

  # Protect the antennas on the new routes, fill and route the changes
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  # Route again with a wider clearing where a pin is left without access
  if {[catch {detailed_route -output_drc $back_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    puts "eco: detailed route stopped ($message), clearing 10 um around the changes"
    global_route -start_incremental
    drop_wires_near_changes 10.0
    global_route -end_incremental -congestion_report_file $back_dir/reports/congestion_eco.rpt
    detailed_route -output_drc $back_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }

  # Repair antennas on the routes of the round and route their diodes
  set antenna_rounds 0
  while {[check_antennas -report_file $back_dir/reports/antenna_eco.rpt] && $antenna_rounds < 3} {
    incr antenna_rounds
    puts "eco: antenna repair round $antenna_rounds"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $back_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set antenna_nets [check_antennas -report_file $back_dir/reports/antenna_eco.rpt]
  puts "eco: $antenna_nets antenna nets after round $round"
  report_design_area
  write_db $back_dir/5_4_eco_round$round.odb

  # Time the round from a fresh extraction
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $back_dir/5_4_eco_round$round.spef
  lassign [time_block "after round $round" $back_dir/5_4_eco_round$round.spef] setup_wns hold_wns electrical_misses

  # Keep the round only if setup is no worse than the ECO's input or the last round kept
  if {$setup_wns < $kept_setup} {
    puts [format "eco: round %d lost setup (%.3f ns against %.3f ns), the round is not kept" \
      $round $setup_wns $kept_setup]
    break
  }
  set kept_setup $setup_wns
  file copy -force $back_dir/5_4_eco_round$round.odb $back_dir/5_4_eco.odb
  file copy -force $back_dir/5_4_eco_round$round.spef $back_dir/5_4_eco.spef
  set written 1
}

# Keep the routed block as it is when no round was kept
if {!$written} {
  puts "eco: no round kept, the routed block goes on unchanged"
  file copy -force $back_dir/5_3_route.odb $back_dir/5_4_eco.odb
  file copy -force $back_dir/5_3_route.spef $back_dir/5_4_eco.spef
}
