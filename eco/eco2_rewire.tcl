# ECO 2 rewiring of spare cells

source flow/libraries.tcl
source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set start_db $::env(START_DB)
set trunk_state $::env(TRUNK_STATE)
file mkdir $eco_dir/reports
puts "eco2: reading $start_db"
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
source flow/trunk_route.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
set started [clock seconds]
set report [open $eco_dir/reports/eco2_rewire.rpt w]
puts $report "ECO 2 rewiring of $start_db"
puts $report ""

proc note {text} {
  global report
  puts "eco2: $text"
  puts $report $text
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  lassign $a x1 y1
  lassign $b x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc load_count {net} {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr loads }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco2: [$inst getName]/$pin has no net" }
  return [$term getNet]
}

# Walk a net back through buffers and delay cells
# Gives the first net whose driver is neither, or a port.
proc source_net {net} {
  for {set step 0} {$step < 20} {incr step} {
    set term [driver_term $net]
    if {$term eq "NULL"} { return $net }
    set inst [$term getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]} { return $net }
    set net [pin_net $inst A]
  }
  error "eco2: buffer chain from [$net getName] is longer than 20 cells"
}

# Count every start cell, fill included
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
note "[dict size $start_places] start cells"

# Find the start flag register and its sticky gate
set flag_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_out/err_flags\\\[3\\\]} [$inst getName]]} { lappend flag_cells $inst }
}
if {[llength $flag_cells] != 1} { error "eco2: [llength $flag_cells] cells are named u_out/err_flags\[3\]" }
set flag [lindex $flag_cells 0]
set flag_q [pin_net $flag Q]
set sticky [[driver_term [pin_net $flag D]] getInst]
if {[master_of $sticky] ne "sg13g2_a21o_1"} { error "eco2: the sticky gate [$sticky getName] is [master_of $sticky], not sg13g2_a21o_1" }
if {[pin_net $sticky B1] ne $flag_q} { error "eco2: the sticky gate's B1 is not the flag's Q" }
set start_pin ""
foreach pin {A1 A2} {
  set origin [source_net [pin_net $sticky $pin]]
  if {[lsearch -exact [lmap port [$origin getBTerms] {$port getName}] scr_tile_start] >= 0} { set start_pin $pin }
}
if {$start_pin eq ""} { error "eco2: no input of the sticky gate comes from scr_tile_start" }
set start_net [pin_net $sticky $start_pin]
note "flag register [$flag getName] at [center $flag], sticky gate [$sticky getName] at [center $sticky]"
note "scr_tile_start reaches $start_pin on net [$start_net getName], [load_count $start_net] loads"

# Choose the whole spare group nearest the sticky gate
# A group is whole while every input of its cells is on its own tie nets and every output is open.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column row]} {
    dict lappend groups ${column}_$row $inst
  }
}
proc group_whole {group cells} {
  if {[llength $cells] != 18} { return 0 }
  foreach inst $cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[regexp {^sg13g2_tie} [master_of $inst]]} continue
      if {[$term isOutputSignal]} { return 0 }
      if {![string match spare_${group}_low_* [$net getName]] && ![string match spare_${group}_high_* [$net getName]]} { return 0 }
    }
  }
  return 1
}
set best_group ""
set best_distance 1e9
foreach group [dict keys $groups] {
  set cells [dict get $groups $group]
  set xs [lmap inst $cells {lindex [center $inst] 0}]
  set ys [lmap inst $cells {lindex [center $inst] 1}]
  set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  set d [distance $middle [center $sticky]]
  if {$d < $best_distance && [group_whole $group $cells]} {
    set best_distance $d
    set best_group $group
  }
}
if {$best_group eq ""} { error "eco2: no whole spare group" }
note [format "spare group spare_%s, %.2f um from the sticky gate" $best_group $best_distance]
set inverter [$block findInst spare_${best_group}_inv_0]
set gate [$block findInst spare_${best_group}_and2_0]
set register [$block findInst spare_${best_group}_sdfrbpq_0]
foreach inst [list $inverter $gate $register] {
  if {$inst eq "NULL"} { error "eco2: group spare_$best_group lacks a spare" }
}
set register_place [center $register]

# Choose the clock leaf
# The leaf must be on the ungated core clock (no clock gate above it) and have fewer than
# eight sinks, so that the kit's fanout limit of 8 holds with the new sink.
source flow/clock_network.tcl
set network [clock_network core_clk]
proc gated_above {net} {
  for {set step 0} {$step < 40} {incr step} {
    set term [driver_term $net]
    if {$term eq "NULL"} { return 0 }
    set inst [$term getInst]
    if {[string match sg13g2_*lgcp_* [master_of $inst]]} { return 1 }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input [$candidate getNet] }
    }
    if {$input eq ""} { return 0 }
    set net $input
  }
  error "eco2: clock path above [$net getName] is longer than 40 cells"
}
set best_leaf ""
set best_distance 1e9
foreach net [dict get $network leaf] {
  set sinks 0
  set nearest 1e9
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    incr sinks
    set nearest [expr {min($nearest, [distance [center [$term getInst]] $register_place])}]
  }
  if {$sinks == 0 || $sinks >= 8 || $nearest >= $best_distance} continue
  if {[gated_above $net]} continue
  set best_distance $nearest
  set best_leaf $net
}
if {$best_leaf eq ""} { error "eco2: no ungated core clock leaf with fewer than eight sinks" }
note [format "clock leaf %s, %d sinks, nearest sink %.2f um" [$best_leaf getName] [load_count $best_leaf] $best_distance]

# Choose the reset net
# Nets of core_reset_n through its buffers only, so that a fabric reset, which reaches the
# core side through core_side_reset_n, never clears the new register.
set reset_nets {}
set frontier [list [$block findNet core_reset_n]]
if {[lindex $frontier 0] eq "NULL"} { error "eco2: no net core_reset_n" }
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend reset_nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^sg13g2_buf_} [master_of $inst]]} { lappend next [pin_net $inst X] }
    }
  }
  set frontier $next
}
set best_reset ""
set best_distance 1e9
foreach net $reset_nets {
  if {[load_count $net] >= 8} continue
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] ne "RESET_B"} continue
    set d [distance [center [$term getInst]] $register_place]
    if {$d < $best_distance} {
      set best_distance $d
      set best_reset $net
    }
  }
}
if {$best_reset eq ""} { error "eco2: no core_reset_n net with room for a load" }
note [format "reset net %s of core_reset_n, %d loads, nearest reset pin %.2f um" [$best_reset getName] [load_count $best_reset] $best_distance]

# Choose the place in a core chain
# Each pair of adjacent core_clk registers is a candidate, and the pair with the shortest new
# wires takes the spare flop between its two registers.
proc core_register {inst} {
  global core_sinks
  return [expr {[master_of $inst] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" &&
    [[$inst findITerm CLK] getNet] ne "NULL" && [dict exists $core_sinks [$inst getName]]}]
}
set core_sinks [dict create]
foreach sink [dict get $network sinks] {
  set term_name [lindex $sink 0]
  dict set core_sinks [string range $term_name 0 [expr {[string last / $term_name] - 1}]] 1
}
set best_pair ""
set best_distance 1e9
foreach inst [$block getInsts] {
  if {![core_register $inst]} continue
  set d_next [distance [center $inst] $register_place]
  if {$d_next > $best_distance} continue
  set feed [source_net [pin_net $inst SCD]]
  set term [driver_term $feed]
  if {$term eq "NULL" || [[$term getMTerm] getName] ne "Q"} continue
  set before [$term getInst]
  if {![core_register $before]} continue
  set d [expr {$d_next + [distance [center $before] $register_place]}]
  if {$d < $best_distance} {
    set best_distance $d
    set best_pair [list $before $inst]
  }
}
if {$best_pair eq ""} { error "eco2: no pair of adjacent core_clk chain registers" }
lassign $best_pair chain_before chain_after
set chain_in [pin_net $chain_after SCD]
set chain_enable [pin_net $chain_after SCE]
if {[load_count $chain_enable] >= 8} { error "eco2: scan enable [$chain_enable getName] has no room for a load" }
note [format "chain place between %s and %s, %.2f um of new scan wire to the pair" [$chain_before getName] [$chain_after getName] $best_distance]

# Lift dont_touch from the used spares and the tie nets that they leave
set tie_nets [dict create]
foreach inst [list $inverter $gate $register] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set tie_nets [$net getName] $net }
  }
  $inst setDoNotTouch 0
}
foreach net [dict values $tie_nets] { $net setDoNotTouch 0 }
note "dont_touch lifted from [$inverter getName], [$gate getName], [$register getName] and tie nets [lsort [dict keys $tie_nets]]"

# Hold the trunk
source $trunk_state
trunk_hold
trunk_clear_access_points

# Derate the layers as the routing stage does
foreach {layer adjustment} {Metal2 0.55 Metal3 0.4 Metal4 0.2 Metal5 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Rewire inside the incremental global route
# The router of this session sees each pin that moves, so it routes exactly the nets whose
# pins change.
global_route -start_incremental
set changed [dict create]
proc move_pin {inst pin net} {
  global changed
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set changed [$net getName] 1
  note [format "  %-40s %s -> %s" [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}
proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} { error "eco2: net $name exists already" }
  return [odb::dbNet_create $block $name]
}
set start_low [new_net eco2_start_low]
set start_low_last [new_net eco2_start_low_last]
set start_rose [new_net eco2_start_rose]

# start_low_last holds !scr_tile_start of the cycle before
note "rewired pins:"
move_pin $inverter A $start_net
move_pin $inverter Y $start_low
move_pin $register D $start_low
move_pin $register CLK $best_leaf
move_pin $register RESET_B $best_reset
move_pin $register Q $start_low_last

# The set term takes the start only where it rose
move_pin $gate A $start_net
move_pin $gate B $start_low_last
move_pin $gate X $start_rose
move_pin $sticky $start_pin $start_rose

# Stitch the spare flop into the chain
move_pin $register SCD $chain_in
move_pin $register SCE $chain_enable
move_pin $chain_after SCD $start_low_last

# Destroy the wires of every changed net
set wired 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
note "[dict size $changed] nets with changed pins, $wired of them had wires"
write_db $eco_dir/7_1_rewire.odb
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_eco2.rpt

# Route in detail, clearing the nets at pins left without access
proc route_detail {} {
  global eco_dir block rerouted
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route -output_drc $eco_dir/reports/eco2_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
      return
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] { lappend pins $pin }
    if {$pins eq "" || $attempt > 4} { error "eco2: detailed route failed: $message" }
    set cleared 0
    foreach pin [lsort -unique $pins] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} { error "eco2: no instance for pin $pin" }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
        incr cleared
      }
    }
    puts "eco2: [llength [lsort -unique $pins]] pins without access point, wires of $cleared nets destroyed, routing again"
  }
}
set rerouted $changed
route_detail

# Check that every changed net has wires
set unrouted {}
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
if {$unrouted ne ""} { error "eco2: [llength $unrouted] changed nets have no wires, first [lindex $unrouted 0]" }

# Put the trunk back as regular wires at the trunk rule
trunk_release

# Check antennas
# A diode would be a new cell, so a violation stops the stage.
set antenna_failures [check_antennas -report_file $eco_dir/reports/antenna_eco2.rpt]
if {$antenna_failures} { error "eco2: $antenna_failures antenna violations, see $eco_dir/reports/antenna_eco2.rpt" }

# Set dont_touch again on the tie nets that still tie the group's unused spares
foreach net [dict values $tie_nets] {
  if {[load_count $net] > 0} { $net setDoNotTouch 1 }
}

# Check that no cell was added, removed, moved, resized or turned
set differences 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    note "added cell $name"
    incr differences
    continue
  }
  lassign [dict get $start_places $name] master location orient status
  if {[master_of $inst] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    note "changed cell $name"
    incr differences
  }
}
if {[llength [$block getInsts]] != [dict size $start_places]} { incr differences }
if {$differences} { error "eco2: $differences cells differ from the start" }
note "every start cell kept its master, place and orientation"

# List the spares used
set used [open $eco_dir/reports/eco2_spares.txt w]
puts $used "[$inverter getName] inverts scr_tile_start into the data input of u_out.start_low_last"
puts $used "[$gate getName] forms scr_tile_start & start_low_last for the start flag's set term"
puts $used "[$register getName] holds u_out.start_low_last, the start being low in the cycle before"
close $used
puts $report ""
puts $report "spares used:"
set in [open $eco_dir/reports/eco2_spares.txt r]
puts $report [string trimright [read $in]]
close $in

# List the registers whose slack the ECO records
set registers [open $eco_dir/reports/eco2_registers.txt w]
puts $registers "flag [$flag getName]"
puts $registers "new [$register getName]"
puts $registers "chain_before [$chain_before getName]"
puts $registers "chain_after [$chain_after getName]"
close $registers

# Centre the picture's window of 100 um between the sticky gate and the group, inside the die
set window [open $eco_dir/reports/eco2_window.txt w]
lassign [center $sticky] sticky_x sticky_y
lassign $register_place group_x group_y
puts $window [format "%.2f %.2f" [expr {max(50.0, ($sticky_x + $group_x) / 2)}] [expr {max(50.0, ($sticky_y + $group_y) / 2)}]]
close $window

# Find the chain that grows
# The walk goes back along the chain from the new register to its scan_in port.
set walk $register
set steps 0
while {1} {
  set feed [source_net [pin_net $walk SCD]]
  set ports [lmap port [$feed getBTerms] {$port getName}]
  if {[llength $ports]} break
  set term [driver_term $feed]
  if {$term eq "NULL" || [[$term getMTerm] getName] ne "Q"} { error "eco2: the chain breaks at [$walk getName]" }
  set walk [$term getInst]
  if {[incr steps] > 5000} { error "eco2: the chain from [$register getName] has no end" }
}
if {![regexp {^scan_in\[(\d)\]$} [lindex $ports 0] -> chain_index]} { error "eco2: the chain starts at [lindex $ports 0]" }
note "chain $chain_index grows by one, the new register is its register [expr {$steps + 1}]"

# Write the chain report with the new length
# The shift simulation reads each chain's length from it.
set in [open $::env(SCAN_REPORT_START) r]
set lines [split [string trimright [read $in]] "\n"]
close $in
set out [open $eco_dir/reports/scan_chains.rpt w]
puts $out "Scan chains of rbd after ECO 2, which adds [$register getName] to chain $chain_index"
set grown 0
foreach line [lrange $lines 1 end] {
  if {[regexp {^(\d)(\s+)(\S+)(\s+)(\d+)(.*)$} $line -> index gap1 clock gap2 length rest] && $index == $chain_index} {
    if {$clock ne "core_clk"} { error "eco2: chain $chain_index is on $clock" }
    set line [format "%s%s%s%s%*d%s" $index $gap1 $clock $gap2 [string length $length] [expr {$length + 1}] $rest]
    note "chain $chain_index length $length -> [expr {$length + 1}]"
    incr grown
  } elseif {[regexp {^registers: (\d+) \(fab_clk (\d+), core_clk (\d+)\)$} $line -> total fab core]} {
    set line "registers: [expr {$total + 1}] (fab_clk $fab, core_clk [expr {$core + 1}])"
  }
  puts $out $line
}
close $out
if {$grown != 1} { error "eco2: chain $chain_index is not in $::env(SCAN_REPORT_START)" }

# Save the database and the lists
write_db $eco_dir/7_2_route.odb
set out [open $eco_dir/reports/eco2_rerouted.txt w]
foreach name [lsort [dict keys $rerouted]] { puts $out $name }
close $out
note "routed [dict size $rerouted] nets in [expr {([clock seconds] - $started) / 60}] min, wrote 7_2_route.odb"
close $report
