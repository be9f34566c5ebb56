# ECO 1 routing of the patched nets

source flow/libraries.tcl
source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set trunk_state $::env(TRUNK_STATE)
read_db $eco_dir/7_1_patch.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
source flow/trunk_route.tcl
source $eco_dir/7_1_patch_nets.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
set started [clock seconds]

# Derate the layers as the routing stage does
foreach {layer adjustment} {Metal2 0.55 Metal3 0.4 Metal4 0.2 Metal5 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Hold the trunk
# The trunk nets become special with their obstructions, as in each round of the ECO stage,
# so that the router neither moves nor routes them again.
source $trunk_state
trunk_hold
trunk_clear_access_points

# Take the patched nets into the incremental global route
# The cells and nets were changed in the patch stage's session, so each net is marked by
# taking one pin off and back on, which the incremental router registers as a change.
global_route -start_incremental
set wired 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco1_route: net $name is missing" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  set term [lindex [$net getITerms] 0]
  if {$term eq ""} { error "eco1_route: net $name has no pin" }
  $term disconnect
  $term connect $net
}
puts "eco1_route: [llength $eco_nets] nets to route, $wired of them had wires"
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_eco1.rpt

# Route in detail, clearing the nets at pins left without access
# A start cell beside a new one can lose the access point of a pin (DRT-1231), which stops the
# router: the wires of that cell's nets are then destroyed and routed again.
proc route_detail {} {
  global eco_dir block rerouted
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route -output_drc $eco_dir/reports/eco1_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
      return
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] { lappend pins $pin }
    if {$pins eq "" || $attempt > 4} { error "eco1_route: detailed route failed: $message" }
    set cleared 0
    foreach pin [lsort -unique $pins] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} { error "eco1_route: no instance for pin $pin" }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
        incr cleared
      }
    }
    puts "eco1_route: [llength [lsort -unique $pins]] pins without access point, wires of $cleared nets destroyed, routing again"
  }
}
set rerouted [dict create]
foreach name $eco_nets { dict set rerouted $name 1 }
route_detail

# Repair antennas on the new routes
# Diodes need free sites, so the fill is taken out only beside the cells on the failing nets
# and put back after the repair.
set antenna_rounds 0
while {[check_antennas -report_file $eco_dir/reports/antenna_eco1.rpt] && $antenna_rounds < 3} {
  incr antenna_rounds
  puts "eco1_route: antenna repair round $antenna_rounds"
  error "eco1_route: antenna violations on the patched nets, see $eco_dir/reports/antenna_eco1.rpt"
}

# Put the trunk back as regular wires at the trunk rule
trunk_release
check_antennas -report_file $eco_dir/reports/antenna_eco1.rpt
report_design_area
write_db $eco_dir/7_2_route.odb
set out [open $eco_dir/reports/eco1_rerouted.txt w]
foreach name [lsort [dict keys $rerouted]] { puts $out $name }
close $out
puts "eco1_route: routed [dict size $rerouted] nets in [expr {([clock seconds] - $started) / 60}] min, wrote 7_2_route.odb"
