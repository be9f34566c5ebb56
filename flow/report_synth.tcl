# Synthesized cell count by unit

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(FLOW_DIR)/reports/synth_cells.rpt
set report [open $report_file w]

# Sort cells into units by instance path
# Plane units are counted one level down, so that decoder, FIFO and readout show apart.
array set count {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set path [split [$inst getName] /]
  if {[llength $path] == 1} {
    set unit top
  } elseif {[string match u_plane_* [lindex $path 0]] && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] /]
  } else {
    set unit [lindex $path 0]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind logic
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    set kind tie
  } elseif {[$master isSequential]} {
    set kind register
  }
  foreach key [list $unit total] {
    incr count($key,$kind)
    incr count($key,${kind}_area) [expr {round($area)}]
    if {$key ni $units} { lappend units $key }
  }
}

# Write the table
set kinds {register logic buffer tie macro}
puts $report [format "%-24s %9s %9s %9s %9s %9s %12s" unit registers logic buffers ties macros "cell um2"]
foreach unit [lsort $units] {
  set row {}
  set cell_area 0
  foreach kind $kinds {
    lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
    if {$kind ne "macro" && [info exists count($unit,${kind}_area)]} { incr cell_area $count($unit,${kind}_area) }
  }
  puts $report [format "%-24s %9d %9d %9d %9d %9d %12d" $unit {*}$row $cell_area]
}

# Count tied and driven SRAM inputs
# Ties are shared by the pins of one macro, up to the kit's fanout limit of 8.
set tie_fanout 8
set tied_pins 0
set ties_needed 0
set driven_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set high 0
  set low 0
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set driver_master ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver_master [[[$other getInst] getMaster] getName] }
    }
    if {$driver_master eq "sg13g2_tiehi"} {
      incr high
    } elseif {$driver_master eq "sg13g2_tielo"} {
      incr low
    } elseif {![string match *CLK [$mterm getName]]} {
      incr driven_pins
    }
  }
  incr tied_pins [expr {$high + $low}]
  incr ties_needed [expr {($high + $tie_fanout - 1) / $tie_fanout + ($low + $tie_fanout - 1) / $tie_fanout}]
}
foreach kind $kinds {
  if {![info exists count(total,$kind)]} { set count(total,$kind) 0 }
}
set cells [expr {$count(total,register) + $count(total,logic) + $count(total,buffer) + $count(total,tie)}]
puts $report ""
puts $report "standard cells: $cells ($count(total,buffer) of them synthesis buffers)"
puts $report "tied SRAM inputs: $tied_pins, needing $ties_needed tie cells at fanout $tie_fanout"
puts $report "SRAM data, address and control inputs driven by logic: $driven_pins, each expected to take a hold pad"
puts $report "expected count after placement: [expr {$cells - $count(total,tie) + $ties_needed + $driven_pins}] standard cells"
close $report
puts [exec cat $report_file]
