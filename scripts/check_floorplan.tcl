# Floorplan and scan targets

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$flow_dir/4_place.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$flow_dir/2_1_scan.odb"}]
set passed 0
set failed 0

# Record one result
proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: pass $name: $detail"
  } else {
    incr failed
    puts "check_floorplan: FAIL $name: $detail"
  }
}

foreach file [list $database $netlist] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL input: $file is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Give a box in core coordinates
proc core_box {box} {
  global dbu core_x core_y
  return [list [expr {double([$box xMin]) / $dbu - $core_x}] [expr {double([$box yMin]) / $dbu - $core_y}] \
    [expr {double([$box xMax]) / $dbu - $core_x}] [expr {double([$box yMax]) / $dbu - $core_y}]]
}

# Check the flow's own settings
judge settings:utilization [expr {$core_utilization == 0.52}] "core_utilization $core_utilization"
judge settings:aspect [expr {$core_aspect == 0.5}] "core_aspect $core_aspect"
judge settings:top_layer [expr {$max_routing_layer eq "Metal5"}] "max_routing_layer $max_routing_layer"
judge settings:supply_layer [expr {$top_supply_layer eq "TopMetal1"}] "top_supply_layer $top_supply_layer"
judge settings:chains [expr {$scan_chains == 8}] "scan_chains $scan_chains"

# Check the starting utilization against the scan netlist
# The core must hold the scan netlist's cells and the macros at 52%; cells that repair
# adds later may only raise the figure.
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $netlist
set netlist_area 0.0
foreach inst [[[$netlist_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start_utilization [expr {$netlist_area / ($core_width * $core_height)}]
# A grade on the frozen outline (RBD_OUTLINE_GIVEN=1) must have exactly that core, and its
# starting utilization must stay under the placement density.
if {[info exists ::env(RBD_OUTLINE_GIVEN)] && $::env(RBD_OUTLINE_GIVEN) eq "1"} {
  lassign $frozen_core frozen_width frozen_height
  judge outline:utilization [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001
    && $start_utilization < $place_density}] \
    [format "outline given, core %.2f x %.2f um, scan netlist and macros fill %.1f%% of it, placement density %.0f%%" \
      $core_width $core_height [expr {100 * $start_utilization}] [expr {100 * $place_density}]]
} else {
  judge outline:utilization [expr {abs($start_utilization - $core_utilization) <= 0.005}] \
    [format "scan netlist and macros fill %.1f%% of the core" [expr {100 * $start_utilization}]]
}
# Leave out the routing stage's fill, which would give a full core on a final database
set placed_area 0.0
set fill_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { incr fill_cells; continue }
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed_utilization [expr {$placed_area / ($core_width * $core_height)}]
judge outline:placed_utilization [expr {$placed_utilization >= $start_utilization}] \
  [format "placed cells and macros fill %.1f%% of the core, %d fill cells left out" [expr {100 * $placed_utilization}] $fill_cells]

# Check the outline
set ratio [expr {$core_width / $core_height}]
judge outline:aspect [expr {$ratio >= 1.9 && $ratio <= 2.1}] [format "core %.1f x %.1f um, %.2f:1" $core_width $core_height $ratio]

# Find the macros
set tiles {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} { dict set tiles [$inst getName] $inst }
  if {$master eq $table_master} { dict set tables [$inst getName] $inst }
}
judge macros:count [expr {[dict size $tiles] == 8 && [dict size $tables] == 2}] \
  "[dict size $tiles] tile buffers, [dict size $tables] tables"

# Check each lane's row, orientation and gap
set tolerance 0.01
set gap_x {}
foreach lane $tile_lanes {
  lassign $lane name plane orient edge
  set buffer0 $plane/u_buffer0/u_sram
  set buffer1 $plane/u_buffer1/u_sram
  if {![dict exists $tiles $buffer0] || ![dict exists $tiles $buffer1]} {
    judge lane:$name 0 "buffers of $plane not found"
    continue
  }
  set west [dict get $tiles $buffer0]
  set east [dict get $tiles $buffer1]
  lassign [core_box [$west getBBox]] wx1 wy1 wx2 wy2
  lassign [core_box [$east getBBox]] ex1 ey1 ex2 ey2
  set orients "[$west getOrient] [$east getOrient]"
  judge lane:$name:orientation [expr {$orients eq "$orient $orient"}] "$orients, wanted $orient"
  judge lane:$name:gap [expr {abs($ex1 - $wx2 - $lane_gap) < $tolerance && abs($wy1 - $ey1) < $tolerance}] \
    [format "buffer1 starts %.2f um east of buffer0" [expr {$ex1 - $wx2}]]
  switch $edge {
    north { set ok [expr {abs($wy2 - $core_height) < $tolerance}]; set where "top at [format %.2f $wy2]" }
    south { set ok [expr {abs($wy1) < $tolerance}]; set where "bottom at [format %.2f $wy1]" }
    middle {
      set ok [expr {($orient eq "MX" && abs($wy1 - $core_height / 2) <= $back_to_back_gap) ||
                    ($orient eq "R0" && abs($wy2 - $core_height / 2) <= $back_to_back_gap)}]
      set where "rows meet the centre line, [format %.2f $wy1] to [format %.2f $wy2]"
    }
  }
  judge lane:$name:row $ok $where
  lappend gap_x [format %.3f $wx2]
}
judge lanes:channel [expr {[llength [lsort -unique $gap_x]] == 1}] "gaps start at x = [lsort -unique $gap_x]"
set lanes_west [expr {[lindex $gap_x 0] - 702.83}]
set gap_centre [expr {[lindex $gap_x 0] + $lane_gap / 2}]
judge lanes:east_column [expr {abs($core_width - [lindex $gap_x 0] - $lane_gap - 702.83 - $east_column_width) < $tolerance}] \
  [format "east column %.1f um" [expr {$core_width - [lindex $gap_x 0] - $lane_gap - 702.83}]]

# Check the tables in the west column
foreach {name orient} {u_table0/u_sram R0 u_table1/u_sram MX} {
  if {![dict exists $tables $name]} { judge table:$name 0 "not found"; continue }
  set inst [dict get $tables $name]
  lassign [core_box [$inst getBBox]] x1 y1 x2 y2
  judge table:$name [expr {[$inst getOrient] eq $orient && $x2 <= $lanes_west - $macro_halo}] \
    "[$inst getOrient], wanted $orient, east edge [format %.1f $x2] in a west column of [format %.1f $lanes_west]"
}
if {[dict size $tables] == 2} {
  lassign [core_box [[dict get $tables u_table0/u_sram] getBBox]] x1 top_y1 x2 y2
  lassign [core_box [[dict get $tables u_table1/u_sram] getBBox]] x1 y1 x2 bottom_y2
  judge tables:facing [expr {$top_y1 > $bottom_y2}] "table 0 above table 1, their pin edges [format %.1f [expr {$top_y1 - $bottom_y2}]] um apart"
}

# Check macros for legality
set macro_list [concat [dict values $tiles] [dict values $tables]]
set overlaps 0
set outside 0
set off_grid 0
foreach inst $macro_list {
  lassign [core_box [$inst getBBox]] x1 y1 x2 y2
  if {$x1 < -$tolerance || $y1 < -$tolerance || $x2 > $core_width + $tolerance || $y2 > $core_height + $tolerance} { incr outside }
  set box [$inst getBBox]
  if {[$box xMin] % 10 || [$box yMin] % 10} { incr off_grid }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr off_grid }
  foreach other $macro_list {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} { incr overlaps }
  }
}
judge macros:legal [expr {!$overlaps && !$outside && !$off_grid}] \
  "$overlaps overlaps, $outside outside the core, $off_grid off the grid or not fixed"

# Check keep-outs around the macros and in the gap
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macro_list {
    set mbox [$macro getBBox]
    set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      incr intruders
      set example "[$inst getName] near [$macro getName]"
      break
    }
  }
}
judge keepout:halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro $example"
set gap_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [core_box [$inst getBBox]] x1 y1 x2 y2
  if {$x2 > [lindex $gap_x 0] && $x1 < [lindex $gap_x 0] + $lane_gap} {
    foreach lane $tile_lanes {
      set inst_row [dict get $tiles [lindex $lane 1]/u_buffer0/u_sram]
      lassign [core_box [$inst_row getBBox]] rx1 ry1 rx2 ry2
      if {$y2 > $ry1 && $y1 < $ry2} { incr gap_cells }
    }
  }
}
judge keepout:gap [expr {$gap_cells == 0}] "$gap_cells cells in the gap between buffer rows"

# Find a port's edge and position along it
proc pin_place {name} {
  global block dbu die_width die_height core_x core_y
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return {none 0 0} }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} { return {none 0 0} }
  set box [$pin getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {$x < 1.0} { set edge west } elseif {$x > $die_width - 1.0} { set edge east } elseif {$y < 1.0} { set edge south } elseif {$y > $die_height - 1.0} { set edge north } else { set edge inside }
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  return [list $edge [expr {$x - $core_x}] [expr {$y - $core_y}] $layer]
}

# Check that a group of ports lies on one edge within a range
proc judge_pins {label patterns edge low high} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  set bad {}
  foreach name $names {
    lassign [pin_place $name] where x y layer
    set along [expr {$edge in {west east} ? $y : $x}]
    if {$where ne $edge || $along < $low || $along > $high || [string match TopMetal* $layer]} { lappend bad $name }
  }
  judge pins:$label [expr {[llength $names] && ![llength $bad]}] \
    "[llength $names] ports on the $edge edge within [format %.0f $low] to [format %.0f $high] um, [llength $bad] outside [lrange $bad 0 3]"
}

# Check pin sides
set middle [expr {$core_height / 2}]
set tile_height 136.97
set channel_low_north [expr {$middle + $back_to_back_gap / 2 + $tile_height}]
set channel_high_north [expr {$core_height - $tile_height}]
set channel_low_south $tile_height
set channel_high_south [expr {$middle - $back_to_back_gap / 2 - $tile_height}]
set channel_half_north [expr {($channel_low_north + $channel_high_north) / 2}]
set channel_half_south [expr {($channel_low_south + $channel_high_south) / 2}]
judge_pins west {s_axis_* dma_req_* fab_clk fab_rst_n} west [expr {$core_height / 3}] [expr {2 * $core_height / 3}]
judge_pins east_c {scr_c_*} east $channel_half_north $channel_high_north
judge_pins east_m {scr_m_*} east $channel_low_north $channel_half_north
judge_pins east_y {scr_y_*} east $channel_half_south $channel_high_south
judge_pins east_k {scr_k_*} east $channel_low_south $channel_half_south
judge_pins east_tile {scr_tile_*} east $channel_high_south $channel_low_north
judge_pins south_clock {core_clk} south [expr {$gap_centre - $lane_gap / 2}] [expr {$gap_centre + $lane_gap / 2}]
judge_pins south_test {core_rst_n test_mode scan_en scan_in* scan_out* err_flags*} south 0 [expr {$lanes_west - $macro_halo}]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lindex [pin_place [$bterm getName]] 0] in {none inside}} { incr unplaced }
}
judge pins:all_placed [expr {$unplaced == 0}] "$unplaced signal ports not on an edge"

# Check routing layers
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge layers:signal_top [expr {$top_layer eq $max_routing_layer}] "routing limited to $top_layer"
set top2_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top2_shapes }
    }
  }
}
judge layers:no_top_metal2 [expr {$top2_shapes == 0}] "$top2_shapes supply shapes on TopMetal2"
set supply_pins {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  judge layers:supply_pins_$net [expr {[llength $layers] && [lsort -unique $layers] eq $top_supply_layer}] \
    "[llength $layers] pin shapes on [lsort -unique $layers]"
}

# Trace a register's clock back to its port
# Buffers, inverters and clock gates are passed through by their clock input.
proc clock_root {inst} {
  set term [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return none }
    set term ""
    foreach name {CLK A} {
      set candidate [$driver findITerm $name]
      if {$candidate ne "NULL"} { set term $candidate; break }
    }
    if {$term eq ""} { return none }
  }
  return none
}

# Check scan replacement
# A spare flop of ECO 1 whose clock is tied stays off every chain until an ECO uses it, so it
# is not a scan register. Once its clock is on a clock net it counts as one.
set plain {}
set scan_registers [dict create]
set unused_spares [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    if {[regexp {^spare_[0-9]+_[0-9]+_sdfrbpq_[0-9]+$} [$inst getName]] && [clock_root $inst] eq "none"} {
      dict set unused_spares [$inst getName] 1
    } else {
      dict set scan_registers [$inst getName] 1
    }
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
set scan [dict size $scan_registers]
judge scan:replaced [expr {$scan > 0 && ![llength $plain]}] \
  "$scan scan registers, [dict size $unused_spares] unused spare flops, [llength $plain] plain [lrange $plain 0 2]"

# Give the pins and output ports that a net reaches through buffers and delay cells
# Antenna diodes that routing adds load a net without using it, so they are only counted.
proc reached {net} {
  set pins {}
  set ports {}
  set diodes 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend pins $term
      }
    }
  }
  return [list $pins $ports $diodes]
}

# Tell a synchronizer's first stage by its register name
proc first_stage {name} {
  return [regexp {/stage0(\\?\[[0-9]+\\?\])?(\$.*)?$} $name]
}

# Check the chains
# A chain starts at scan_in[i], runs from each register's Q to the next one's SCD, and ends at
# scan_out[i]; buffers and delay cells may stand between them.
set on_chain [dict create]
set lengths [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    judge chain:$index:end 0 "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  set problem ""
  while 1 {
    lassign [reached $net] pins ports
    set scan_inputs [lsearch -all -inline -exact [lmap term $pins {[$term getMTerm] getName}] SCD]
    set next ""
    foreach term $pins {
      if {[[$term getMTerm] getName] eq "SCD"} { set next [$term getInst] }
    }
    if {![llength $scan_inputs] && "scan_out\[$index\]" in $ports} { set ended 1; break }
    if {[llength $scan_inputs] != 1} {
      set problem "[expr {$last eq "" ? "scan_in\[$index\]" : $last}] reaches [llength $scan_inputs] scan inputs and ports {$ports}"
      break
    }
    if {[dict exists $on_chain [$next getName]]} { set problem "[$next getName] is on chain [dict get $on_chain [$next getName]] already"; break }
    dict set on_chain [$next getName] $index
    incr length
    set last [$next getName]
    lappend clocks [clock_root $next]
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} { set problem "$last has no Q net"; break }
  }
  dict set lengths $index $length
  set wanted [expr {$index == 0 ? "fab_clk" : "core_clk"}]
  judge chain:$index:clock [expr {$length && [lsort -unique $clocks] eq $wanted}] "clocked by [lsort -unique $clocks], wanted $wanted"
  judge chain:$index:end [expr {$ended && $length && ![first_stage $last]}] \
    "$length registers, last $last, [expr {$ended ? "ends at scan_out\[$index\]" : "broken: $problem"}]"
}

# Check that the chains hold every scan register once, and no unused spare flop
set covered 0
set used_spares {}
set stray_spares {}
dict for {name index} $on_chain {
  if {[dict exists $scan_registers $name]} {
    incr covered
    if {[string match spare_* $name]} { lappend used_spares "$name on chain $index" }
  } else {
    lappend stray_spares "$name on chain $index"
  }
}
judge chains:cover [expr {$covered == $scan && ![llength $stray_spares]}] \
  "$covered of $scan scan registers on a chain, [llength $used_spares] used spare flops among them,\
   [llength $stray_spares] unused spare flops on a chain [join [lrange [concat $stray_spares $used_spares] 0 2] {, }]"

# Check that the core chains are balanced
# A synchronizer's three stages stay together, so lengths may differ by up to three.
set core_lengths [lmap index [lrange [lsort -integer [dict keys $lengths]] 1 end] {dict get $lengths $index}]
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : -1}]
judge chains:balance [expr {[llength $core_lengths] == $scan_chains - 1 && $spread >= 0 && $spread <= 3 &&
                            [tcl::mathfunc::min {*}$core_lengths] > 0}] \
  "core chain lengths $core_lengths"

# Check that scan_en reaches every scan enable
set enable_loads 0
set enable_other {}
set enable_diodes 0
set enable_net [expr {[$block findBTerm scan_en] eq "NULL" ? "NULL" : [[$block findBTerm scan_en] getNet]}]
if {$enable_net ne "NULL"} {
  lassign [reached $enable_net] pins ports enable_diodes
  foreach term $pins {
    set name [[$term getInst] getName]
    if {[[$term getMTerm] getName] eq "SCE" && [dict exists $scan_registers $name]} {
      incr enable_loads
    } else {
      lappend enable_other $name/[[$term getMTerm] getName]
    }
  }
}
judge chains:enable [expr {$enable_net ne "NULL" && $enable_loads == $scan && ![llength $enable_other]}] \
  "scan_en reaches $enable_loads of $scan scan enables and [llength $enable_other] other pins,\
   $enable_diodes antenna diodes left out [join [lrange $enable_other 0 2] {, }]"

# Check that each synchronizer's first stage feeds only its next stage
set first_stages 0
set widened {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![first_stage [$inst getName]]} continue
  incr first_stages
  set net [[$inst findITerm Q] getNet]
  set loads {}
  set ports {}
  if {$net ne "NULL"} {
    lassign [reached $net] pins ports
    set loads [lsort -unique [lmap term $pins {[$term getInst] getName}]]
  }
  if {[llength $loads] != 1 || [llength $ports]} { lappend widened [$inst getName] }
}
judge chains:synchronizers [expr {$first_stages > 0 && ![llength $widened]}] \
  "$first_stages first stages, [llength $widened] feeding more than their next stage [lrange $widened 0 2]"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
