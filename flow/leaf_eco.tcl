# Clock leaf ECO on the routed block

source flow/settings.tcl
source flow/extract.tcl
source flow/clock_network.tcl
set back_dir $::env(BACK_DIR)
set step $::env(LEAF_STEP)
set slew_target 0.135
set slew_limit 0.145
set max_fanout 8
file mkdir $back_dir/reports

# Give a pin's clock family, the tap tree that its leaf hangs from
proc leaf_family {net_name} {
  if {![regexp {(clock_[a-z_]+?|fab_clock)_tap[0-9]+_out} $net_name -> family]} { return "" }
  return $family
}

# Give the centre of an instance in database units
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Measure the clock-pin slew at the typical corner, as sign-off's clocks check does
# Extraction rewrites every wire in memory, so a database is measured in a session of its own.
if {$step eq "measure"} {
  set database $::env(LEAF_DB)
  set list_file $::env(LEAF_LIST)
  set ::env(CORNER) typ
  source flow/corner.tcl
  puts "leaf_eco: measuring $database at the typical corner"
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/rbd_func.sdc
  set_propagated_clock [all_clocks]
  extract_corners [file rootname $list_file] {typ}
  set worst 0.0
  set worst_pin ""
  set over {}
  set count 0
  foreach port {core_clk fab_clk} {
    foreach item [dict get [clock_network $port] sinks] {
      lassign $item pin_name
      set pin [get_pins $pin_name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
      if {$slew > $slew_target} { lappend over [list $pin_name $slew] }
    }
  }
  set out [open $list_file w]
  foreach item [lsort -real -decreasing -index 1 $over] { puts $out [format "%s %.4f" {*}$item] }
  close $out
  puts [format "leaf_eco: %d clock pins, worst slew %.4f ns at %s, %d over %.3f ns" $count $worst $worst_pin \
    [llength $over] $slew_target]
  if {[info exists ::env(LEAF_CHECK)] && $::env(LEAF_CHECK) eq "1"} {
    if {$worst > $slew_limit} {
      puts [format "leaf_eco: FAIL worst clock-pin slew %.4f ns is over %.3f ns" $worst $slew_limit]
      exit 1
    }
    puts [format "leaf_eco: pass, worst clock-pin slew %.4f ns, at most %.3f ns" $worst $slew_limit]
  }
  exit 0
}
if {$step ne "repair"} { error "leaf_eco: unknown step $step" }

# Read the routed block and the pins over the target
source flow/libraries.tcl
set start_db $back_dir/5_4_eco.odb
puts "leaf_eco: reading $start_db"
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
source flow/trunk_route.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
set over {}
set in [open $::env(LEAF_LIST) r]
while {[gets $in line] >= 0} {
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> pin_name slew]} { error "leaf_eco: unparsed line '$line'" }
  lappend over [list $pin_name $slew]
}
close $in
set report [open $back_dir/reports/leaf_eco.rpt w]
puts $report "clock leaf ECO on $start_db: [llength $over] clock pins over $slew_target ns at the typical corner"

# Collect the leaf nets with their drivers and loads
# Antenna diodes do not count toward the fanout limit, as in sign-off.
set leaves [dict create]
foreach port {core_clk fab_clk} {
  foreach net [dict get [clock_network $port] leaf] {
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$driver ne ""} { dict set leaves [$net getName] [list $net $driver $loads] }
  }
}

# Note the leaves whose every load is over the target
# Such a leaf's buffer stands far from all its loads. Each load moves where a nearer leaf has
# room, and a buffer left with no load is removed, with its net and its antenna diodes, so that
# the net above it loses one load. A load that finds no nearer leaf stays, and the buffer with it.
set over_by_net [dict create]
foreach item $over {
  lassign $item pin_name slew
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "leaf_eco: no instance for $pin_name" }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  dict lappend over_by_net [$net getName] [list $pin_name $inst]
}
set kept {}
set emptied {}
dict for {name pins} $over_by_net {
  if {![dict exists $leaves $name] || [llength $pins] < [lindex [dict get $leaves $name] 2]} continue
  lappend emptied $name
  puts $report "  $name: every load is over the target, so each moves where it can"
}

# Move each pin over the target to the nearest leaf of its family with room
# The pin stays in its tap's tree, whose taps the clock-tree stage balanced, and a leaf whose
# driver is nearer than its own shortens the wire that slows its edge.
set moves {}
foreach item $over {
  lassign $item pin_name slew
  if {$pin_name in $kept} continue
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set term [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  set net [$term getNet]
  if {![dict exists $leaves [$net getName]]} { error "leaf_eco: $pin_name is not on a leaf net" }
  set family [leaf_family [$net getName]]
  if {$family eq "" || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
    puts $report "  $pin_name [format %.4f $slew] ns: left on [$net getName], no family or a macro pin"
    continue
  }
  lassign [center $inst] x y
  lassign [center [lindex [dict get $leaves [$net getName]] 1]] dx dy
  set own [expr {abs($x - $dx) + abs($y - $dy)}]
  set best ""
  set best_distance $own
  dict for {name entry} $leaves {
    lassign $entry candidate driver loads
    if {$name eq [$net getName] || $loads >= $max_fanout || [leaf_family $name] ne $family} continue
    lassign [center $driver] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts $report "  $pin_name [format %.4f $slew] ns: left on [$net getName], no nearer leaf with room"
    continue
  }
  lappend moves [list $term $net [lindex [dict get $leaves $best] 0]]
  dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
  puts $report [format "  %s %.4f ns: %s (driver %.1f um away) -> %s (driver %.1f um away)" $pin_name $slew \
    [$net getName] [expr {double($own) / $dbu}] $best [expr {double($best_distance) / $dbu}]]
}
puts "leaf_eco: [llength $moves] of [llength $over] clock pins to move"

# Find the leaf buffers that the moves leave with no load
# A buffer whose input is a trunk net stays, since the trunk's drawing ends at its input, and
# its output is left open, as a spare cell's is.
source $back_dir/5_2_trunk.tcl
set removed {}
set opened {}
foreach name $emptied {
  lassign [dict get $leaves $name] net buffer loads
  set leaving {}
  foreach move $moves {
    if {[[lindex $move 1] getName] eq $name} { lappend leaving $move }
  }
  if {[llength $leaving] != $loads} continue
  set above ""
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set above [[$term getNet] getName] }
  }
  if {$above eq ""} { error "leaf_eco: buffer [$buffer getName] has no input net" }
  if {[dict exists $trunk_routes $above]} {
    lappend opened $name
    puts $report "  $name: every load moves, and its buffer [$buffer getName] hangs on the trunk net $above, whose drawing ends at its input, so the buffer stays with its output open"
    continue
  }
  lappend removed $name
  puts $report "  $name: every load moves, so its buffer [$buffer getName] is removed"
}
puts "leaf_eco: [llength $removed] leaf buffers left with no load to remove, [llength $opened] to leave open on the trunk"

# Hold the trunk and move the pins inside an incremental global route
source $back_dir/5_2_trunk.tcl
trunk_hold
trunk_clear_access_points
foreach {layer adjustment} {Metal2 0.55 Metal3 0.4 Metal4 0.2 Metal5 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changed [dict create]
source flow/diodes.tcl
set diodes_taken 0
foreach move $moves {
  lassign $move term old new
  # A macro's clock pin takes its antenna diode along (flow/diodes.tcl)
  set diode ""
  if {[[[$term getInst] getMaster] isBlock]} { set diode [macro_diode_take $term $old $new] }
  if {$diode ne ""} { incr diodes_taken }
  $term disconnect
  $term connect $new
  dict set changed [$old getName] 1
  dict set changed [$new getName] 1
}
foreach name [concat $removed $opened] {
  set net [$block findNet $name]
  set buffer [lindex [dict get $leaves $name] 1]
  set above ""
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set above [$term getNet] }
  }
  if {$above eq ""} { error "leaf_eco: buffer [$buffer getName] has no input net" }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {$inst eq $buffer} continue
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      error "leaf_eco: [$inst getName] is still on $name"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  dict unset changed $name
  if {$name in $removed} {
    odb::dbInst_destroy $buffer
    dict set changed [$above getName] 1
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "leaf_eco: $diodes_taken antenna diodes moved with their macro pins"
global_route -end_incremental -congestion_report_file $back_dir/reports/congestion_leaf_eco.rpt
if {[dict size $changed]} {
  detailed_route -output_drc $back_dir/reports/leaf_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "leaf_eco: net $name has no wires after routing" }
}
trunk_release

# Stop on an antenna violation, since the stage adds no diode
set antenna_failures [check_antennas -report_file $back_dir/reports/leaf_eco_antenna.rpt]
if {$antenna_failures} { error "leaf_eco: $antenna_failures antenna violations, see $back_dir/reports/leaf_eco_antenna.rpt" }
puts $report "[llength $moves] pins moved, [llength $removed] leaf buffers removed, [llength $opened] left open, [dict size $changed] clock nets routed again"
close $report
write_db $back_dir/5_5_leaf_eco.odb
puts "leaf_eco: wrote 5_5_leaf_eco.odb, [llength $moves] pins moved, [llength $removed] leaf buffers removed, [llength $opened] left open, [dict size $changed] clock nets routed again"
