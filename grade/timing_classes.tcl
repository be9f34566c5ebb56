# Setup endpoints by class and SRAM read paths

set ::env(CORNER) slow
source flow/corner.tcl
source flow/clock_network.tcl
set database $::env(CLASS_DATABASE)
set mode $::env(CLASS_MODE)
set threshold $::env(CLASS_THRESHOLD)
set report_file $::env(CLASS_REPORT)
puts "timing_classes: reading $database in $mode"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the block with the tree propagated, or with ideal clocks before the tree (CLASS_IDEAL=1)
set tree_built [expr {!([info exists ::env(CLASS_IDEAL)] && $::env(CLASS_IDEAL) eq "1")}]
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc constraints/rbd_$mode.sdc
if {$tree_built} { set_propagated_clock [all_clocks] }
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  if {![file exists $::env(CLASS_SPEF)]} { error "timing_classes: $::env(CLASS_SPEF) is missing" }
  read_spef $::env(CLASS_SPEF)
  set parasitics "extracted ($::env(CLASS_SPEF))"
} else {
  source flow/layer_rc.tcl
  clock_wires_on Metal4
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set out [open $report_file w]
puts $out "# $database, $mode mode, slow corner, parasitics $parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]"
puts $out [format "# core period %.3f ns" [get_property [get_clocks core_clk] period]]

# Name the unit of a pin, with the plane letters and buffer numbers folded
proc unit_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] == 1} { return "port" }
  set unit [join [lrange $parts 0 end-2] /]
  if {$unit eq ""} { set unit [lindex $parts 0] }
  regsub -all {u_plane_[cmyk]} $unit {u_plane_*} unit
  regsub -all {u_buffer[01]} $unit {u_buffer*} unit
  regsub -all {u_table[01]} $unit {u_table*} unit
  return $unit
}

# List every setup endpoint under the threshold with its startpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $threshold]
set classes [dict create]
set rows {}
foreach path_end $paths {
  set path [$path_end path]
  set pins [$path pins]
  set end_name [get_full_name [lindex $pins 0]]
  # Start at the launching register's clock pin, past the clock network, or at the input port
  set start_name [get_full_name [lindex $pins end]]
  foreach pin [lreverse $pins] {
    if {[get_property $pin is_register_clock]} {
      set start_name [get_full_name $pin]
      break
    }
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set class "[unit_of $start_name] to [unit_of $end_name]"
  dict lappend classes $class $slack
  lappend rows [list $slack $end_name $start_name $class]
}
puts $out ""
puts $out [format "# %d setup endpoints under %+.3f ns, by class" [llength $rows] $threshold]
puts $out [format "%-70s %9s %10s" class endpoints worst_ns]
dict for {class slacks} $classes {
  puts $out [format "%-70s %9d %+10.4f" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $out ""
puts $out [format "%+10s  %-60s %s" slack_ns endpoint startpoint]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack end_name start_name
  puts $out [format "%+10.4f  %-60s %s" $slack $end_name $start_name]
}
puts $out ""
puts $out [format "# worst setup slack %+.4f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Give the register leaves' mean clock arrival
set register_arrivals {}
set sram_clock_pins [dict create]
foreach item [dict get [clock_network core_clk] sinks] {
  lassign $item pin_name
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {[string match */u_sram/* $pin_name]} {
    dict set sram_clock_pins [join [lrange [split $pin_name /] 0 end-1] /] $pin_name $arrival
  } else {
    lappend register_arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

# Measure each SRAM's read path: slack, clock pin, lead and distance to the capture registers
puts $out ""
puts $out [format "# SRAM read paths; register leaves' mean clock arrival %.3f ns" $register_mean]
puts $out [format "%-28s %10s %10s %10s %8s %10s %10s" macro read_slack clock_pin slew_ns arrival lead_ns far_um]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
foreach name [lsort [dict keys $macros]] {
  set inst [dict get $macros $name]
  set read_paths [find_timing_paths -path_delay max -from [get_cells $name] -group_path_count 1]
  set read_slack [expr {[llength $read_paths] ? [format "%+.4f" [sta::time_sta_ui [[lindex $read_paths 0] slack]]] : "untimed"}]

  # Follow each read-data pin to the register that its worst path ends at
  set far 0.0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
    set pin_paths [find_timing_paths -path_delay max -through [get_pins $name/[[$term getMTerm] getName]] -group_path_count 1]
    if {![llength $pin_paths]} continue
    set end_pin [lindex [[[lindex $pin_paths 0] path] pins] 0]
    set end_term [sta::sta_to_db_pin $end_pin]
    if {$end_term eq "NULL" || $end_term eq ""} continue
    set box1 [$term getBBox]
    set box2 [$end_term getBBox]
    set x1 [expr {([$box1 xMin] + [$box1 xMax]) / 2}]
    set y1 [expr {([$box1 yMin] + [$box1 yMax]) / 2}]
    set x2 [expr {([$box2 xMin] + [$box2 xMax]) / 2}]
    set y2 [expr {([$box2 yMin] + [$box2 yMax]) / 2}]
    set far [expr {max($far, (abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu))}]
  }
  if {![dict exists $sram_clock_pins $name]} {
    puts $out [format "%-28s %10s %10s %10s %8s %10s %10.1f" $name $read_slack none - - - $far]
    continue
  }
  dict for {pin_name arrival} [dict get $sram_clock_pins $name] {
    set slew [get_property [get_pins $pin_name] slew_max_rise]
    puts $out [format "%-28s %10s %10s %10.3f %8.3f %+10.3f %10.1f" $name $read_slack [lindex [split $pin_name /] end] \
      $slew $arrival [expr {$register_mean - $arrival}] $far]
  }
}
# Give the worst setup path from the east input into the start flag
set start_paths [find_timing_paths -path_delay max -from [get_ports scr_tile_start] -group_path_count 1]
if {[llength $start_paths]} {
  set path_end [lindex $start_paths 0]
  puts $out ""
  puts $out [format "# scr_tile_start: worst setup slack %+.4f ns, to %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [lindex [[$path_end path] pins] 0]]]
}
set flag_paths [find_timing_paths -path_delay max -from [get_ports scr_tile_start] -to [get_pins {u_out/err_flags[3]*/D}] -group_path_count 1]
if {[llength $flag_paths]} {
  puts $out [format "# scr_tile_start into err_flags\[3\]: setup slack %+.4f ns" [sta::time_sta_ui [[lindex $flag_paths 0] slack]]]
}
close $out
puts "timing_classes: wrote $report_file"
