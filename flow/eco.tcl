# Last repairs on the routed block

source flow/libraries.tcl
source flow/settings.tcl
set back_dir $::env(BACK_DIR)
read_db $back_dir/5_3_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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
  puts [format "eco: %s setup wns %.3f ns, tns %.1f ns, hold wns %.3f ns" $label $setup $tns $hold]
  return [list $setup $hold]
}
lassign [time_block "routed block" $back_dir/5_3_route.spef] setup_wns hold_wns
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
for {set round 1} {$round <= $rounds && ($setup_wns < 0 || $hold_wns < 0)} {incr round} {
  puts "eco: round $round"

  # Note each instance's place and cell and each net's pins
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
  set pins_before [dict create]
  foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }

  # Repair with the fill taken out
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.0 -max_passes $setup_passes -verbose
  repair_timing -hold -hold_margin 0.03 -max_utilization 75 -verbose
  set_placement_padding -global -left 1 -right 1
  detailed_placement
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
  check_antennas -report_file $back_dir/reports/antenna_eco.rpt
  report_design_area
  write_db $back_dir/5_4_eco.odb
  set written 1

  # Time the round from a fresh extraction
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $back_dir/5_4_eco.spef
  lassign [time_block "after round $round" $back_dir/5_4_eco.spef] setup_wns hold_wns
}

# Keep the routed block as it is when no round ran
if {!$written} {
  puts "eco: no repair needed"
  write_db $back_dir/5_4_eco.odb
}
