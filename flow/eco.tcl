# Last repairs on the routed block

source flow/libraries.tcl
source flow/settings.tcl
source flow/extract.tcl
source flow/diodes.tcl
set back_dir $::env(BACK_DIR)
set eco_script [info script]
file mkdir $back_dir/logs $back_dir/reports

# Measure a written database
# Extraction rewrites every wire in memory, so each database is measured in a session of its
# own (this script with ECO_MEASURE set), and the repair session never extracts.
if {[info exists ::env(ECO_MEASURE)]} {
  lassign $::env(ECO_MEASURE) database spef_base figures_file
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/rbd_func.sdc
  set_propagated_clock [all_clocks]

  # Count antenna nets and DRC markers ahead of extraction
  set antenna_nets [check_antennas -report_file ${spef_base}_antenna.rpt]
  drt::check_drc -output_file ${spef_base}_drc.rpt
  set drc_report [open ${spef_base}_drc.rpt r]
  set drc_markers [regexp -all -line {^violation type:} [read $drc_report]]
  close $drc_report

  extract_corners $spef_base {slow fast}

  # Time both corners
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set sram_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend sram_inputs [$inst getName]/[[$term getMTerm] getName] }
    }
  }
  set sram_hold {}
  foreach corner {slow fast} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -corner $corner -to [get_pins $sram_inputs] -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    if {$worst == 1e9} { error "eco: no hold path to an SRAM input at $corner" }
    dict set sram_hold $corner $worst
  }

  # Count slew, capacitance and fanout misses
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]

  # Count fanout misses with the antenna diodes aside, as sign-off counts them
  # The kit's Liberty limits fanout to 8. The timer counts the diodes as loads, which made a
  # clean routed block read 7 misses.
  set fanout_limit 8
  set fanout_misses 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} { incr loads }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { incr loads }
    }
    if {$loads > $fanout_limit} { incr fanout_misses }
  }

  set out [open $figures_file w]
  puts $out [dict create setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns \
    sram_hold_slow [dict get $sram_hold slow] sram_hold_fast [dict get $sram_hold fast] \
    slew_misses $slew_misses cap_misses $cap_misses fanout_misses $fanout_misses \
    antenna_nets $antenna_nets drc_markers $drc_markers]
  close $out
  puts "eco: measured $database"
  exit
}

proc measure {label database} {
  global back_dir eco_script
  set spef_base $back_dir/5_4_eco_$label
  set figures_file $back_dir/reports/eco_$label.figures
  set log $back_dir/logs/5_4_eco_measure_$label.log
  puts "eco: measuring $database, log $log"
  set ::env(ECO_MEASURE) [list $database $spef_base $figures_file]
  if {[catch {exec openroad -no_init -no_splash -exit -log $log $eco_script >/dev/null 2>/dev/null} message]} {
    error "eco: measuring $database failed ($message), see $log"
  }
  unset ::env(ECO_MEASURE)
  set in [open $figures_file r]
  set figures [read $in]
  close $in
  puts [format "eco: %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, SRAM input hold %.3f ns slow, %.3f ns fast" \
    $label [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] \
    [dict get $figures sram_hold_slow] [dict get $figures sram_hold_fast]]
  puts [format "eco: %s %d slew, %d capacitance and %d fanout misses, %d antenna nets, %d DRC markers" \
    $label [dict get $figures slew_misses] [dict get $figures cap_misses] [dict get $figures fanout_misses] \
    [dict get $figures antenna_nets] [dict get $figures drc_markers]]
  return $figures
}

# Route in detail, clearing the nets at pins left without access
# Old wires beside a new or moved cell can leave a pin of an untouched cell with no access
# point (DRT-1231), which stops the router. The wires of that cell's nets are then destroyed,
# and those of its row neighbours too if the same pin fails again. The router, started on a
# routed database, routed every net with the clock_trunk rule again in run E1, so each round
# holds the trunk as the trunk stage drew it.
proc route_detail {} {
  global back_dir block rerouted
  set failed_before {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route -output_drc $back_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
      return
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] { lappend pins $pin }
    if {$pins eq "" || $attempt > 4} { error "eco: detailed route failed: $message" }
    set nets {}
    foreach pin [lsort -unique $pins] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
      set insts [list $inst]
      if {$pin in $failed_before} { lappend insts {*}[row_neighbours $inst 2.0] }
      foreach cell $insts {
        foreach term [$cell getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
      }
    }
    set cleared 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        dict set rerouted $name 1
      }
    }
    puts "eco: [llength [lsort -unique $pins]] pins without access point, wires of $cleared nets destroyed, routing again"
    lappend failed_before {*}$pins
  }
}

proc row_neighbours {inst reach_um} {
  global block
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set neighbours {}
  foreach row_inst [$block getInsts] {
    if {$row_inst eq $inst} continue
    set other [$row_inst getBBox]
    if {[$other yMin] != [$box yMin] && [$other yMax] != [$box yMax]} continue
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
    lappend neighbours $row_inst
  }
  return $neighbours
}

# Measure the routed block
set started [clock seconds]
set kept [measure routed $back_dir/5_3_route.odb]
set kept_label routed
set kept_database $back_dir/5_3_route.odb

read_db $back_dir/5_3_route.odb
set block [ord::get_db_block]
source flow/trunk_route.tcl
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5

# Derate the layers as the routing stage does
foreach {layer adjustment} {Metal2 0.55 Metal3 0.4 Metal4 0.2 Metal5 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair in rounds while anything is missed
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set setup_passes [expr {[info exists ::env(SETUP_PASSES)] ? $::env(SETUP_PASSES) : 50}]
# ECO_SKIP_BUFFER_REMOVAL=1 keeps the setup repair from removing buffers. On the low-power build
# with the decoder of four runs a cycle its first removal stopped the incremental global route
# with GRT-0703 (no routed segment reaches a pin), and the round made no repair.
set setup_skips [expr {[info exists ::env(ECO_SKIP_BUFFER_REMOVAL)] && $::env(ECO_SKIP_BUFFER_REMOVAL) eq "1" ? "-skip_buffer_removal" : ""}]
proc missed {figures} {
  expr {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0 ||
    [dict get $figures sram_hold_slow] <= 0 || [dict get $figures sram_hold_fast] <= 0 ||
    [dict get $figures slew_misses] + [dict get $figures cap_misses] + [dict get $figures fanout_misses] > 0}
}
# ECO_FORCE=1 runs one round on a block with nothing missed, which tries the held trunk: the
# repairs then change nothing, so the round must come back with every figure as it was.
set force [expr {[info exists ::env(ECO_FORCE)] && $::env(ECO_FORCE) eq "1"}]
for {set round 1} {$round <= $rounds && ([missed $kept] || ($force && $round == 1))} {incr round} {
  set round_started [clock seconds]
  puts "eco: round $round"

  # Time the repairs on the extraction
  # Nets that the repairs change get placement estimates. estimate_parasitics would replace
  # the extraction of every net, so only the source of new estimates is set. Nets routed again
  # on the B8 database had 1.12 times their estimated wire capacitance at the slow corner in
  # the median and 1.81 times at the 90th percentile (detours in the crowded FIFOs), so the
  # estimates use 1.8 times the platform's signal RC.
  read_spef -corner slow $back_dir/5_4_eco_${kept_label}_slow.spef
  read_spef -corner fast $back_dir/5_4_eco_${kept_label}_fast.spef
  set_wire_rc -signal -resistance [expr {1.8 * 2.07259e-3}] -capacitance [expr {1.8 * 1.73072e-4}]
  est::set_parasitics_src placement

  # Note each instance's place and cell and each net's pins
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach term [$net getITerms] { lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] }
    dict set pins_before [$net getName] [lsort $pins]
  }

  # Hold the trunk
  # The trunk nets become special again with their obstructions, and the cells on them are
  # locked, so that neither the repairs nor the router touch them.
  source $back_dir/5_2_trunk.tcl
  trunk_hold
  trunk_clear_access_points

  # Repair design rules, setup and hold with the fill taken out
  # The margins cover what the scaled estimates leave: 80% of each slew and capacitance limit
  # (0.8 ns on data, 0.48 ns at SRAM inputs), 0.1 ns of setup, and 0.05 ns of hold, which
  # binds at the fast corner, where the scaled estimates read data paths slow.
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.1 -max_passes $setup_passes -verbose {*}$setup_skips
  repair_timing -hold -hold_margin 0.05 -max_utilization 75 -verbose
  # A diode for each macro pin or driven cell that the repairs moved to a new net (flow/diodes.tcl),
  # at a free place beside its pin, routed with the repairs
  set new_diodes [add_macro_diodes free]
  puts "eco: $::macro_diode_rehomed antenna diodes moved and [llength $new_diodes] added for macro pins and driven cells on new nets"

  # Legalize only the new and resized cells
  # Unchanged cells are locked, so that their nets keep their routes. New and resized cells
  # keep a free site on each side, which leaves their neighbours' pins room for access.
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend padded $inst
    }
  }
  puts "eco: [llength $padded] new or resized cells to legalize"
  foreach inst $padded { dpl::set_padding_inst $inst 1 1 }
  detailed_placement
  foreach inst $padded { dpl::set_padding_inst $inst 0 0 }
  foreach inst [concat $locked $new_diodes] { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Destroy the wires of nets whose pins changed or moved
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  set rerouted [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach term [$net getITerms] { lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] }
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
      dict set rerouted [$net getName] 1
    }
  }
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] 1 }
    }
  }
  foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $changed] cells new, moved or resized, [dict size $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $back_dir/reports/congestion_eco.rpt

  # Fill and route the changes
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  route_detail

  # Repair antennas on the new routes and route their diodes
  # As in the routing stage, the first round runs whatever check_antennas reads and later rounds
  # only on violations; a round that adds no diode routes nothing.
  set antenna_rounds 0
  while {$antenna_rounds < 3} {
    set violations [check_antennas -report_file $back_dir/reports/antenna_eco.rpt]
    if {$antenna_rounds > 0 && !$violations} break
    incr antenna_rounds
    remove_fillers
    set before [llength [lsearch -all [lmap inst [$block getInsts] { macro_diode_is_diode $inst }] 1]]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    set added [expr {[llength [lsearch -all [lmap inst [$block getInsts] { macro_diode_is_diode $inst }] 1]] - $before}]
    puts "eco: antenna repair round $antenna_rounds, $violations nets over a ratio, $added diodes added"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    if {!$added} break
    route_detail
  }
  trunk_release
  report_design_area
  write_db $back_dir/5_4_eco_round$round.odb
  puts "eco: round $round routed [dict size $rerouted] nets again in [expr {([clock seconds] - $round_started) / 60}] min"

  # Keep the round only if no class gets worse
  # Slack that still meets its target counts as no worse.
  set figures [measure round$round $back_dir/5_4_eco_round$round.odb]
  set worse {}
  foreach {class key unit} {
    "setup wns" setup_wns ns "hold wns" hold_wns ns
    "SRAM input hold, slow" sram_hold_slow ns "SRAM input hold, fast" sram_hold_fast ns
  } {
    set old [dict get $kept $key]
    set new [dict get $figures $key]
    set verdict [expr {$new < min($old, 0.0) ? "worse" : "no worse"}]
    if {$verdict eq "worse"} { lappend worse $class }
    puts [format "eco: %-22s %8.3f -> %8.3f %s, %s" $class $old $new $unit $verdict]
  }
  foreach {class key} {
    "slew misses" slew_misses "capacitance misses" cap_misses "fanout misses" fanout_misses
    "antenna nets" antenna_nets "DRC markers" drc_markers
  } {
    set old [dict get $kept $key]
    set new [dict get $figures $key]
    set verdict [expr {$new > $old ? "worse" : "no worse"}]
    if {$verdict eq "worse"} { lappend worse $class }
    puts [format "eco: %-22s %8d -> %8d, %s" $class $old $new $verdict]
  }
  puts [format "eco: %-22s %8.3f -> %8.3f ns" "setup tns" [dict get $kept setup_tns] [dict get $figures setup_tns]]
  if {$worse ne ""} {
    puts "eco: round $round is not kept, worse in [join $worse {, }]"
    break
  }
  puts "eco: round $round is kept"
  set kept $figures
  set kept_label round$round
  set kept_database $back_dir/5_4_eco_round$round.odb
}

# Write the kept database
# The copy keeps its source's time, so it is touched for make.
file copy -force $kept_database $back_dir/5_4_eco.odb
file mtime $back_dir/5_4_eco.odb [clock seconds]
puts "eco: wrote 5_4_eco.odb from $kept_label after [expr {([clock seconds] - $started) / 60}] min"
