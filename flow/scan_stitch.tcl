# Scan chain stitching

source flow/libraries.tcl
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set input [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "$flow_dir/4_1_global_place.odb"}]
set output [expr {[info exists ::env(SCAN_OUTPUT)] ? $::env(SCAN_OUTPUT) : "$flow_dir/4_1_scan_stitch.odb"}]
set report [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : "$flow_dir/reports/scan_chains.rpt"}]
puts "scan_stitch: reading $input"
read_db $input
read_sdc constraints/rbd_func.sdc
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stop the stage with a message
proc fail {message} {
  puts "scan_stitch: ERROR $message"
  exit 1
}

# Give an instance's input pin that passes the clock or signal on
# Only buffers, inverters and clock gates may stand on a path that is followed.
proc pass_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} { return CLK }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} { return A }
  return ""
}

# Find the driver of a net: a port name, an instance, or nothing
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [list inst [$term getInst]] }
  }
  return {none ""}
}

# Trace a register's clock to its port and count the inversions
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return [list $driver $inversions] }
    if {$kind ne "inst"} break
    set pin [pass_pin $driver]
    if {$pin eq ""} break
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} { incr inversions }
    set net [[$driver findITerm $pin] getNet]
  }
  return [list none $inversions]
}

# Give the registers that a net feeds at D, through buffers
proc data_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$term getMTerm] getName] eq "D"} {
        lappend loads $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $loads
}

# Give an instance's centre in microns
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the scan registers by clock
set registers {}
set domains [dict create fab_clk {} core_clk {}]
set falling {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_source $inst] clock inversions
  if {![dict exists $domains $clock]} { fail "[$inst getName] is clocked by '$clock', not by a clock port" }
  # All of the kit's scan flops capture on the rising edge, so an inverted clock path means a falling-edge register.
  if {$inversions % 2} { lappend falling [$inst getName] }
  dict lappend domains $clock $inst
  lappend registers $inst
}
if {[llength $falling]} { fail "[llength $falling] falling-edge registers, which need a chain or lockup of their own: [lrange $falling 0 4]" }
puts "scan_stitch: [llength $registers] scan registers, [llength [dict get $domains fab_clk]] on fab_clk, [llength [dict get $domains core_clk]] on core_clk, none on a falling edge"

# Find what drives a register pin, through buffers and inverters
# It gives the kind (register, port, tie or logic) and the instance or port.
proc pin_source {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return [list port $driver] }
    if {$kind ne "inst"} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[string match sg13g2_tie* $master]} { return [list tie $driver] }
    if {[string match sg13g2_sdf* $master]} { return [list register $driver] }
    break
  }
  return {logic ""}
}

# Group each synchronizer's stages into one unit
# A chain must never end on a first stage, and a first stage must feed only its next stage, so
# the stages of a synchronizer are kept together in their own order. A first stage is found by
# its input: a register of the other clock, a reset pin, or, in a reset synchronizer, a tie
# behind an own reset pin. Its later stages are the registers that follow it in its own module.
set reset_ports {core_rst_n fab_rst_n}
set grouped [dict create]
set units [dict create fab_clk {} core_clk {}]
set synchronizers 0
foreach clock {fab_clk core_clk} {
  foreach inst [dict get $domains $clock] {
    set name [$inst getName]
    lassign [pin_source $inst D] kind source
    set first 0
    if {$kind eq "register"} {
      set first [expr {[lindex [clock_source $source] 0] ne $clock}]
    } elseif {$kind eq "port"} {
      set first [expr {$source in $reset_ports}]
    } elseif {$kind eq "tie" && [$inst findITerm RESET_B] ne "NULL"} {
      lassign [pin_source $inst RESET_B] reset_kind reset_source
      set first [expr {$reset_kind eq "port" && $reset_source in $reset_ports}]
    }
    if {!$first} continue
    set prefix [string range $name 0 [string last / $name]]
    set members [list $inst]
    set current $inst
    while 1 {
      set next ""
      foreach load [data_loads [[$current findITerm Q] getNet]] {
        if {[string first $prefix [$load getName]] == 0 && [$load getName] ni [lmap m $members {$m getName}]} { set next $load }
      }
      if {$next eq ""} break
      lappend members $next
      set current $next
    }
    if {[llength $members] < 2} { fail "synchronizer first stage $name has no next stage" }
    foreach member $members { dict set grouped [$member getName] 1 }
    puts "scan_stitch: synchronizer [join [lmap member $members {$member getName}] { -> }]"
    lassign [centre $inst] x y
    dict lappend units $clock [list $x $y $members]
    incr synchronizers
  }
  foreach inst [dict get $domains $clock] {
    if {[dict exists $grouped [$inst getName]]} continue
    lassign [centre $inst] x y
    dict lappend units $clock [list $x $y [list $inst]]
  }
}
puts "scan_stitch: $synchronizers synchronizers kept in stage order"

# Order one stripe of units as a U
# The west half runs north in bands of alternating direction and the east half comes back
# south, so that a chain starts and ends near the scan pins on the south edge. The top band of
# each half runs east, so that the two halves meet at the stripe's middle.
set band_height 30.0
proc order_stripe {stripe} {
  global band_height
  set by_x [lsort -real -index 0 $stripe]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  set eastward 1
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {north south} {
    set bands [dict create]
    foreach unit $part {
      dict lappend bands [expr {int([lindex $unit 1] / $band_height)}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "north"} {
      set eastward [expr {[llength $keys] % 2}]
    } else {
      set keys [lreverse $keys]
      set eastward 1
    }
    foreach key $keys {
      set sorted [lsort -real -index 0 [dict get $bands $key]]
      if {!$eastward} { set sorted [lreverse $sorted] }
      lappend ordered {*}$sorted
      set eastward [expr {!$eastward}]
    }
  }
  return $ordered
}

# Split each clock's units into stripes west to east, balanced by register count
set chain_plan [dict create fab_clk {0} core_clk {1 2 3 4 5 6 7}]
set chains [dict create]
foreach clock {fab_clk core_clk} {
  set indices [dict get $chain_plan $clock]
  set sorted [lsort -real -index 0 [dict get $units $clock]]
  set total [llength [dict get $domains $clock]]
  set count [llength $indices]
  set taken 0
  set position 0
  foreach index $indices {
    set target [expr {round(double($total) * ([lsearch $indices $index] + 1) / $count)}]
    set stripe {}
    while {$position < [llength $sorted] && $taken < $target} {
      set unit [lindex $sorted $position]
      lappend stripe $unit
      incr taken [llength [lindex $unit 2]]
      incr position
    }
    set members {}
    foreach unit [order_stripe $stripe] { lappend members {*}[lindex $unit 2] }
    dict set chains $index $members
  }
}

# Remove the tie that holds a scan output low
# The RTL drives each scan output from a tie cell, possibly through buffers. Each driver on
# the way back is deleted, up to a net that still feeds other loads.
proc untie_output {net} {
  set removed {}
  set current $net
  while 1 {
    lassign [net_driver $current] kind driver
    if {$kind ne "inst"} break
    set master [[$driver getMaster] getName]
    set upstream NULL
    if {[string match sg13g2_buf_* $master]} {
      set upstream [[$driver findITerm A] getNet]
    } elseif {![string match sg13g2_tie* $master]} {
      fail "scan output net [$net getName] is driven by [$driver getName] ($master), not by a tie"
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {$current ne $net && ![llength [$current getITerms]] && ![llength [$current getBTerms]]} {
      odb::dbNet_destroy $current
    }
    if {$upstream eq "NULL"} break
    set loads [llength [$upstream getBTerms]]
    foreach term [$upstream getITerms] { if {![$term isOutputSignal]} { incr loads } }
    if {$loads} break
    set current $upstream
  }
  return $removed
}

# Find a scan port's net
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { fail "port $name has no net" }
  return $net
}

# Stitch each chain from scan_in through the SCD pins to scan_out
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set rows {}
foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]

  # Drive the chain from a buffer at the scan input's pin
  # Every switching port has its own buffer, the scan inputs too; without one, a chain whose
  # first register lies near the pin is driven straight from the port.
  set in_net [port_net "scan_in\[$index\]"]
  set net [odb::dbNet_create $block "scan_in${index}_chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in${index}_buffer"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $net
  set pin [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  foreach inst $members {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { fail "[$inst getName] SCD is already connected" }
    $scd connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_[llength $rows]_[$inst getId]"]
      [$inst findITerm Q] connect $net
    }
  }

  # Drive the scan output through a buffer at its pin
  set out_net [port_net "scan_out\[$index\]"]
  set removed [untie_output $out_net]
  puts "scan_stitch: scan_out\[$index\] untied, removed [join $removed {, }]"

  # Give the port a net of its own
  # Without the port buffers, one tie net can hold every scan output, and each chain's buffer
  # would then drive all of them. The old net is deleted once nothing is left on it, so that
  # no net keeps another port's name.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  $bterm disconnect
  if {![llength [$out_net getBTerms]] && ![llength [$out_net getITerms]]} {
    odb::dbNet_destroy $out_net
  }
  set out_net [odb::dbNet_create $block "scan_out${index}_port"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  set pin [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Sum the chain's register-to-register wire
  set length 0.0
  lassign [centre [lindex $members 0]] last_x last_y
  foreach inst $members {
    lassign [centre $inst] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  set clock [expr {$index == 0 ? "fab_clk" : "core_clk"}]
  lappend rows [list $index $clock [llength $members] [format %.0f $length] [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts "scan_stitch: chain $index on $clock, [llength $members] registers"
}

# Connect scan_en to every scan enable
set enable_net [port_net scan_en]
foreach inst $registers {
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne "NULL"} { fail "[$inst getName] SCE is already connected" }
  $sce connect $enable_net
}
puts "scan_stitch: scan_en drives [llength $registers] scan enables"

# Buffer scan_en and the new chain nets
# repair_design skips a net held by case analysis, so the scan enable is released for the repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set widest 0
set enable_buffers 0
set nets [list $enable_net]
while {[llength $nets]} {
  set nets [lassign $nets current]
  set loads 0
  foreach term [$current getITerms] {
    if {[$term isOutputSignal]} continue
    incr loads
    set inst [$term getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr enable_buffers
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_stitch: scan_en tree has $enable_buffers buffers, at most $widest loads a net"
if {$widest > 8} { fail "scan_en tree has a net of $widest loads, over the kit's fanout limit of 8" }
report_design_area

# Write the chain report
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Scan chains of rbd, stitched by location on [file tail $input]"
puts $file ""
puts $file [format "%-6s %-9s %7s %9s  %-50s %s" chain clock length wire_um first last]
foreach row $rows {
  lassign $row index clock length wire first last
  puts $file [format "%-6s %-9s %7d %9s  %-50s %s" $index $clock $length $wire $first $last]
}
puts $file ""
puts $file "registers: [llength $registers] (fab_clk [llength [dict get $domains fab_clk]], core_clk [llength [dict get $domains core_clk]])"
puts $file "falling-edge registers: 0"
puts $file "synchronizers kept in stage order: $synchronizers"
puts $file "scan_en tree: $enable_buffers buffers, at most $widest loads a net"
close $file
puts "scan_stitch: wrote $report"

write_db $output
puts "scan_stitch: wrote $output"
