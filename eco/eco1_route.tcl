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
# The incremental router of a new session knows only nets created while it runs, so each
# patched net is destroyed and created again under its name, with its pins, and its old wires
# and guides go with it. The router then sees no other net's demand, which the detailed router
# meets around the existing wires.
# The spares are dont_touch, which bars any change to their pins and nets, so the mark is lifted
# while their nets are made again and set back after.
set untouchable_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable_cells $inst
  }
}
set untouchable_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend untouchable_nets [$net getName]
  }
}
global_route -start_incremental
set wired 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco1_route: net $name is missing" }
  if {[$net getWire] ne "NULL"} { incr wired }
  set sig_type [$net getSigType]
  set terms [$net getITerms]
  set ports [$net getBTerms]
  foreach term $terms { $term disconnect }
  foreach port $ports { $port disconnect }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $sig_type
  foreach term $terms { $term connect $net }
  foreach port $ports { $port connect $net }
}
puts "eco1_route: [llength $eco_nets] nets to route, $wired of them had wires"
foreach inst $untouchable_cells { $inst setDoNotTouch 1 }
foreach name $untouchable_nets { [$block findNet $name] setDoNotTouch 1 }
puts "eco1_route: [llength $untouchable_cells] cells and [llength $untouchable_nets] nets dont_touch again"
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
# Diodes need free sites, so the fill is taken out only within 10 um of the cells whose pins
# fail, and put back in the gaps after the repair.
proc clear_fill_near {cells reach_um} {
  global block fill_masters dbu
  set reach [expr {round($reach_um * $dbu)}]
  set boxes {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu [$block getDbUnitsPerMicron]
set antenna_rounds 0
while {[check_antennas -report_file $eco_dir/reports/antenna_eco1.rpt] && $antenna_rounds < 3} {
  incr antenna_rounds
  set in [open $eco_dir/reports/antenna_eco1.rpt r]
  set cells {}
  foreach {match pin} [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $in]] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "eco1_route: no instance for antenna pin $pin" }
    lappend cells $inst
  }
  close $in
  if {$cells eq ""} { error "eco1_route: the antenna report names no pin" }
  set cleared [clear_fill_near [lsort -unique $cells] 10.0]
  puts "eco1_route: antenna repair round $antenna_rounds, [llength [lsort -unique $cells]] cells, $cleared fill cells taken out"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement -prefix ECO1_FILL_ $fill_masters
  global_connect
  route_detail
}
check_placement -verbose

# Check that every patched net has wires
set unrouted {}
foreach name $eco_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
if {$unrouted ne ""} { error "eco1_route: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]" }

# Put the trunk back as regular wires at the trunk rule
trunk_release
check_antennas -report_file $eco_dir/reports/antenna_eco1.rpt
report_design_area
write_db $eco_dir/7_2_route.odb
set out [open $eco_dir/reports/eco1_rerouted.txt w]
foreach name [lsort [dict keys $rerouted]] { puts $out $name }
close $out
puts "eco1_route: routed [dict size $rerouted] nets in [expr {([clock seconds] - $started) / 60}] min, wrote 7_2_route.odb"
