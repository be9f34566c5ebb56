# Clock skew ECO on the routed block

source flow/clock_network.tcl
set back_dir $::env(BACK_DIR)
set step $::env(SKEW_STEP)
file mkdir $back_dir/reports

# Balance window at the slow corner
# The window keeps 0.1 ns of the skew limit (0.6 ns) and 0.1 ns of the insertion limit
# (3.0 ns) for the timing ECO and the clock leaf ECO that follow.
set half_window 0.25
set latest_aim 2.9
set stage_cell sg13g2_buf_2
set max_stages 6

# Tell whether a cell is an antenna diode
proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

# Give a net's driving instance, or an empty string
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# Give the loads of a net, antenna diodes aside
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![is_diode [$term getInst]]} { lappend loads $term }
  }
  return $loads
}

# Find an instance pin by its full name
proc find_term {pin_name} {
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "skew_eco: no instance for $pin_name" }
  set term [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$term eq "NULL"} { error "skew_eco: no pin $pin_name" }
  return $term
}

# Give the bank clock gate above a register's clock pin, through its leaf buffer, or nothing
proc bank_gate_above {pin_name} {
  set net [[find_term $pin_name] getNet]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} { return [$driver getName] }
    if {![string match sg13g2_buf_* $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Give the delay buffers in a chain right ahead of a pin, nearest first
# Only buffers that drive nothing else belong to the chain.
proc chain_above {pin_name} {
  set chain {}
  set net [[find_term $pin_name] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match *clock_delay* [$driver getName]] || [llength [net_loads $net]] != 1} break
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Give the leaf nets below a clock cell
proc leaves_below {inst} {
  set leaves {}
  set frontier {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend frontier [$term getNet] }
  }
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set below {}
    foreach term [net_loads $net] {
      set load [$term getInst]
      if {[passes_clock $load]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend below [$out getNet] }
        }
      }
    }
    if {[llength $below]} {
      lappend frontier {*}$below
    } else {
      lappend leaves [$net getName]
    }
  }
  return $leaves
}

# Measure the core clock at the slow corner
# Extraction rewrites every wire in memory, so a database is measured in a session of its own.
# Each sink is grouped by the pin that can shift it alone: an SRAM clock pin, the clock pin of
# the bank gate above a register, or the input of the register's tap. Gives each group's pin,
# sink count, earliest, mean and latest arrival, and its removable delay chain with the arrival
# at each chain buffer's input.
if {$step eq "measure"} {
  set ::env(CORNER) slow
  source flow/corner.tcl
  source flow/extract.tcl
  set database $::env(SKEW_DB)
  puts "skew_eco: measuring $database at the slow corner"
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/rbd_func.sdc
  set_propagated_clock [all_clocks]
  extract_corners [file rootname $::env(SKEW_TABLE)] {slow}

  set groups [dict create]
  set fixed 0
  set latest 0.0
  set earliest 1e9
  foreach item [dict get [clock_network core_clk] sinks] {
    lassign $item pin_name tap
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { error "skew_eco: no arrival at $pin_name" }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    set gate ""
    if {[string match */u_sram/* $pin_name]} {
      set key $pin_name
    } elseif {[set gate [bank_gate_above $pin_name]] ne ""} {
      set key $gate/CLK
    } elseif {[regexp {_tap\d+$} $tap] && ![string match *_gate_tap* $tap]} {
      set key $tap/A
    } else {
      set key ""
    }
    if {$key eq ""} {
      incr fixed
      dict lappend groups fixed:$tap $arrival
    } else {
      dict lappend groups $key $arrival
    }
  }

  set out [open $::env(SKEW_TABLE) w]
  dict for {key arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set chain {}
    if {![string match fixed:* $key]} {
      foreach name [chain_above $key] {
        lappend chain [list $name [get_property [get_pins $name/A] arrival_max_rise]]
      }
    }
    set at_pin [expr {[string match fixed:* $key] ? $mean : [get_property [get_pins $key] arrival_max_rise]}]
    puts $out [list $key [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
      $at_pin $chain]
  }
  close $out
  puts [format "skew_eco: %d groups, %d sinks with no pin of their own, insertion %.3f ns, skew %.3f ns" \
    [dict size $groups] $fixed $latest [expr {$latest - $earliest}]]
  exit 0
}
if {$step ne "repair"} { error "skew_eco: unknown step $step" }

# Read the measured groups
set groups {}
set in [open $::env(SKEW_TABLE) r]
while {[gets $in line] >= 0} {
  if {[catch {llength $line} count] || $count != 7} { error "skew_eco: unparsed line '$line'" }
  lappend groups $line
}
close $in
if {![llength $groups]} { error "skew_eco: $::env(SKEW_TABLE) holds no group" }

# Take the stage delay from the chains that the tree stage built
set stages {}
foreach group $groups {
  lassign $group key count earliest mean latest at_pin chain
  set later $at_pin
  foreach link $chain {
    lassign $link name arrival
    lappend stages [expr {$later - $arrival}]
    set later $arrival
  }
}
if {[llength $stages] < 10} { error "skew_eco: only [llength $stages] chain stages to learn the stage delay from" }
set stage_delay [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]]
puts [format "skew_eco: median delay of %d chain stages %.3f ns" [llength $stages] $stage_delay]

# Give the shifts that a group can take, as {shift stages}
# A negative stage count takes that many buffers out of the chain nearest the pin, and always
# leaves the chain's first buffer, so that the net above the chain keeps its pins.
proc group_shifts {group} {
  global stage_delay max_stages
  lassign $group key count earliest mean latest at_pin chain
  set shifts {{0.0 0}}
  if {[string match fixed:* $key]} { return $shifts }
  for {set stages 1} {$stages <= $max_stages} {incr stages} {
    lappend shifts [list [expr {$stages * $stage_delay}] $stages]
  }
  for {set removed 1} {$removed < [llength $chain]} {incr removed} {
    lappend shifts [list [expr {[lindex $chain [expr {$removed - 1}] 1] - $at_pin}] [expr {-$removed}]]
  }
  return $shifts
}

# Give a group's miss against a window after a shift
proc window_miss {earliest latest shift low high} {
  expr {max(0.0, $low - ($earliest + $shift)) + max(0.0, ($latest + $shift) - $high)}
}

# Pick the window centre that leaves the least miss, then the fewest stages
set best ""
for {set centre [expr {$latest_aim - $half_window}]} {$centre > 1.5} {set centre [expr {$centre - 0.005}]} {
  set low [expr {$centre - $half_window}]
  set high [expr {$centre + $half_window}]
  set miss 0.0
  set moved 0
  set plan {}
  foreach group $groups {
    lassign $group key count earliest mean latest
    set chosen ""
    foreach option [group_shifts $group] {
      lassign $option shift stages
      set cost [list [window_miss $earliest $latest $shift $low $high] [expr {abs($stages)}]]
      if {$chosen eq "" || [lindex $cost 0] < [lindex $chosen 0] - 1e-9 ||
          (abs([lindex $cost 0] - [lindex $chosen 0]) < 1e-9 && [lindex $cost 1] < [lindex $chosen 1])} {
        set chosen [list {*}$cost $shift $stages]
      }
    }
    set miss [expr {$miss + [lindex $chosen 0]}]
    incr moved [lindex $chosen 1]
    if {[lindex $chosen 3] != 0} { lappend plan [list $key [lindex $chosen 3] [lindex $chosen 2]] }
  }
  if {$best eq "" || $miss < [lindex $best 0] - 1e-9 || (abs($miss - [lindex $best 0]) < 1e-9 && $moved < [lindex $best 1])} {
    set best [list $miss $moved $centre $plan]
  }
}
lassign $best miss moved centre plan
puts [format "skew_eco: window %.3f to %.3f ns, %d groups to shift by %d stages, %.3f ns left outside" \
  [expr {$centre - $half_window}] [expr {$centre + $half_window}] [llength $plan] $moved $miss]

# Read the block before its trunk is routed
# The shifts are measured on the first routing and made on the global-route database that it
# came from, so that the trunk stage routes the changed trunk nets with all the others, and the
# routing stage then routes the block again.
source flow/libraries.tcl
source flow/settings.tcl
set start_db $::env(SKEW_START)
puts "skew_eco: reading $start_db"
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set report [open $back_dir/reports/skew_eco.rpt w]
puts $report [format "clock skew ECO from %s on %s: window %.3f to %.3f ns at the slow corner, stage %.3f ns" \
  $::env(SKEW_TABLE) $start_db [expr {$centre - $half_window}] [expr {$centre + $half_window}] $stage_delay]

# Take buffers out of the chains, and add stages at the SRAM pins and on the leaf nets
# An SRAM clock pin takes its stages at the pin. A gate or a tap takes them on each leaf net below
# it, each a copy of the leaf buffer's own cell beside it, so that its clock pins keep their slew.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set columns [supply_columns]
set clearance [expr {round(1.0 * $dbu)}]
set trunk_cells {}
set leaf_drivers [dict create]
set serial 0
set removed_count 0
set added_count 0
foreach item $plan {
  lassign $item key stages shift
  set group [lsearch -exact -inline -index 0 $groups $key]
  set chain [lmap link [lindex $group 6] { lindex $link 0 }]
  set term [find_term $key]
  set summary [format "  %s: %d sinks %.3f to %.3f ns," $key [lindex $group 1] [lindex $group 2] [lindex $group 4]]
  if {$stages < 0} {
    set removed [lrange $chain 0 [expr {-$stages - 1}]]
    set target [[[$block findInst [lindex $removed end]] findITerm A] getNet]
    $term disconnect
    $term connect $target
    foreach name $removed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "skew_eco: chain buffer $name is not in $start_db" }
      set net [[$inst findITerm X] getNet]
      foreach other [$inst getITerms] { if {[$other getNet] ne "NULL"} { $other disconnect } }
      odb::dbInst_destroy $inst
      foreach diode [$net getITerms] {
        set diode_inst [$diode getInst]
        $diode disconnect
        odb::dbInst_destroy $diode_inst
      }
      odb::dbNet_destroy $net
      incr removed_count
    }
    puts $report "$summary [llength $removed] chain buffers out, [format %+.3f $shift] ns"
  } elseif {[string match */u_sram/* $key] && [llength [net_loads [$term getNet]]] == 1} {
    set driver [net_driver [$term getNet]]
    lassign [$driver getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr serial
      insert_buffer -buffer_cell $stage_cell -load_pins [get_pins $key] -location $location \
        -buffer_name skew_delay$serial -net_name skew_delay${serial}_out
      incr added_count
    }
    puts $report "$summary $stages stages at the pin, [format %+.3f $shift] ns"
  } else {
    set leaves [leaves_below [$term getInst]]
    foreach name $leaves {
      set net [$block findNet $name]
      set driver [net_driver $net]
      dict set leaf_drivers [$driver getName] 1
      set cell [[$driver getMaster] getName]
      lassign [$driver getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set loads [lmap load [net_loads $net] { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
      for {set stage 0} {$stage < $stages} {incr stage} {
        incr serial
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name skew_delay$serial -net_name skew_delay${serial}_out
        incr added_count
      }
    }
    puts $report "$summary $stages stages on each of [llength $leaves] leaf nets, [format %+.3f $shift] ns"
  }
}
puts "skew_eco: $removed_count chain buffers taken out, $added_count stages added"

# Give the new nets the tree's rules
# A net that feeds a clock cell is a trunk net, drawn at the trunk rule by the trunk stage.
set network_trunk [dict create]
foreach port {core_clk fab_clk} {
  foreach net [dict get [clock_network $port] trunk] { dict set network_trunk [$net getName] 1 }
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_cells $inst }
}
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setSigType CLOCK
    if {[dict exists $network_trunk [$net getName]] && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}

# Legalize the new cells only, clear of the supply via columns and of the spare groups
# A leaf buffer that now drives a stage is a trunk cell too, so it may move as well. A trunk pin
# within 1 um of a column leaves the trunk router no place for its via stack, and the spare rules
# keep every spare cell 2.4 um and a row from a trunk cell. A cell that breaks either is put
# beside the column, or moved along its row away from the spare, further each round and from the
# fourth round in other rows too, and legalized again.
foreach net [dict keys $network_trunk] {
  foreach term [[$block findNet $net] getITerms] {
    set inst [$term getInst]
    if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend trunk_cells $inst }
  }
}
# A diode for each macro clock pin that a stage moved to a new net (flow/diodes.tcl), at a free
# place in front of the pin, which the legalization leaves where it is; the diode left on the
# old net stays
source flow/diodes.tcl
set skew_diodes [add_macro_diodes free]
puts "skew_eco: $::macro_diode_rehomed antenna diodes moved and [llength $skew_diodes] added for macro pins on new nets"
set movable $new_cells
foreach inst [lsort -unique $trunk_cells] {
  if {[dict exists $leaf_drivers [$inst getName]] && $inst ni $movable} { lappend movable $inst }
}
puts "skew_eco: [llength $movable] cells to legalize, [expr {[llength $movable] - [llength $new_cells]}] of them leaf buffers whose output is now a trunk net"

set side [expr {round(2.4 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_bin [expr {20 * $dbu}]
array set spare_index {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $spare_bin}]} {$i <= [$box xMax] / $spare_bin} {incr i} {
    lappend spare_index($i,[expr {[$box yMin] / $spare_bin}]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spare_beside {inst} {
  global side row_height spare_bin spare_index
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $side}]
  set y1 [expr {[$box yMin] - $row_height}]
  set x2 [expr {[$box xMax] + $side}]
  set y2 [expr {[$box yMax] + $row_height}]
  for {set i [expr {$x1 / $spare_bin}]} {$i <= $x2 / $spare_bin} {incr i} {
    for {set j [expr {$y1 / $spare_bin - 1}]} {$j <= $y2 / $spare_bin} {incr j} {
      if {![info exists spare_index($i,$j)]} continue
      foreach spare $spare_index($i,$j) {
        lassign $spare sx1 sy1 sx2 sy2
        if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} { return [expr {($sx1 + $sx2) / 2}] }
      }
    }
  }
  return ""
}

set moving $movable
for {set round 0} {$round <= 24 && [llength $moving]} {incr round} {
  if {$round} {
    set near [trunk_pins_near_columns $columns $clearance]
    foreach inst $moving {
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      lassign [$inst getLocation] x y
      if {$round >= 3} { set y [expr {$y + ($round % 2 ? 1 : -1) * (($round - 1) / 2) * $row_height}] }
      set gap [expr {round((1.5 + $round) * $dbu)}]
      if {[dict exists $near [$inst getName]]} {
        set nearest ""
        foreach column $columns {
          lassign $column x1 x2
          set distance [expr {abs(($x1 + $x2) / 2 - $centre)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $x1 $x2] }
        }
        lassign $nearest - x1 x2
        set right [expr {$centre >= ($x1 + $x2) / 2}]
        if {$round % 2 == 0} { set right [expr {!$right}] }
        set x [expr {$right ? $x2 + $gap : $x1 - $gap - [$box getDX]}]
      } else {
        set spare [spare_beside $inst]
        if {$spare eq ""} { set spare $centre }
        set right [expr {$centre >= $spare}]
        if {$round % 2 == 0} { set right [expr {!$right}] }
        set x [expr {$x + ($right ? 1 : -1) * ($side + $gap)}]
      }
      $inst setLocation $x $y
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $movable { dpl::set_padding_inst $inst 1 1 }
  detailed_placement
  foreach inst $movable { dpl::set_padding_inst $inst 0 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set near [trunk_pins_near_columns $columns $clearance]
  set moving {}
  foreach inst $movable {
    if {[dict exists $near [$inst getName]] || [spare_beside $inst] ne ""} { lappend moving $inst }
  }
  puts "skew_eco: round $round, [llength $moving] cells near a supply via column or a spare cell"
}
foreach inst $moving {
  lassign [$inst getLocation] x y
  puts [format "skew_eco: %s at %.2f %.2f is near a supply via column or a spare cell" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $moving]} { error "skew_eco: [llength $moving] cells are near a supply via column or a spare cell" }
foreach inst $skew_diodes { $inst setPlacementStatus PLACED }
check_placement -verbose

puts $report "$removed_count chain buffers taken out, $added_count stages added, [llength $new_cells] new cells"
close $report
write_db $::env(SKEW_OUT)
puts "skew_eco: wrote $::env(SKEW_OUT)"
