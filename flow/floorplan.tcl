# Floorplan, macros, pins and ties

source flow/libraries.tcl
source flow/settings.tcl
read_db $::env(FLOW_DIR)/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, %d macros %.0f um2" $cell_area [llength $macros] $macro_area]

# Size the core from the utilization
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2) from the netlist" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]

# Hold the core to the outline fixed at RTL freeze
# The derived area may differ from the frozen one by 1% at most, or the netlist is not the
# frozen design. The plane FIFO change after freeze took 0.4% of the derived area away.
# A grade built on the frozen outline (RBD_OUTLINE_GIVEN=1) takes it as given, since synthesis
# at its own period gives another cell area, and reports its starting utilization instead.
lassign $frozen_core frozen_width frozen_height
set area_change [expr {abs($core_width * $core_height / ($frozen_width * $frozen_height) - 1.0)}]
set outline_given [expr {[info exists ::env(RBD_OUTLINE_GIVEN)] && $::env(RBD_OUTLINE_GIVEN) eq "1"}]
if {$outline_given} {
  puts [format "floorplan: outline given, derived core differs from the frozen one by %.1f%% of its area" [expr {100.0 * $area_change}]]
} elseif {$area_change > 0.01 || abs($core_height - $frozen_height) > 2 * $row_height} {
  error "floorplan: derived core $core_width x $core_height um is not the frozen $frozen_width x $frozen_height um"
}
set core_width $frozen_width
set core_height $frozen_height
puts [format "floorplan: core %.2f x %.2f um, fixed at RTL freeze, %.1f%% starting utilization" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Check that the lanes fit
set tile_width 702.83
set tile_height 136.97
set table_width 416.64
set table_height 118.78
set lanes_width [expr {2 * $tile_width + $lane_gap}]
set west_column [expr {$core_width - $east_column_width - $lanes_width}]
set channel [expr {($core_height - 4 * $tile_height - $back_to_back_gap) / 2}]
puts [format "floorplan: west column %.1f um, logic channels %.1f um" $west_column $channel]
if {$west_column < $west_column_min} {
  error "floorplan: west column of $west_column um is under $west_column_min um"
}
if {$channel < $channel_min} {
  error "floorplan: logic channel of $channel um is under $channel_min um"
}

# Make the outline
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Make tracks on the cells' grid
# The platform's tracks miss the cells' grid, so every signal layer gets 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place a macro with its lower left corner at core coordinates
proc place_macro_at {inst x y orient} {
  global dbu die_margin_x die_margin_y
  $inst setOrient $orient
  $inst setLocation [expr {round(($die_margin_x + $x) * $dbu / 10) * 10}] \
    [expr {round(($die_margin_y + $y) * $dbu / 10) * 10}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [format %.2f $x] [format %.2f $y] $orient"
}

# Find macros by master and instance path
proc find_macro {master_name path} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] instances of $master_name match $path" }
  return [lindex $found 0]
}

# Place the tile buffers in their lanes
# Each buffer0 sits west of the gap and buffer1 east of it, so the gaps of all lanes form one channel.
set lanes_x $west_column
set gap_x [expr {$lanes_x + $tile_width}]
set gap_centre [expr {$gap_x + $lane_gap / 2}]
set middle [expr {$core_height / 2}]
foreach lane $tile_lanes {
  lassign $lane name plane orient edge
  switch $edge {
    north { set y [expr {$core_height - $tile_height}] }
    south { set y 0.0 }
    middle {
      if {$orient eq "MX"} {
        set y [expr {$middle + $back_to_back_gap / 2}]
      } else {
        set y [expr {$middle - $back_to_back_gap / 2 - $tile_height}]
      }
    }
  }
  set lane_y($name) $y
  place_macro_at [find_macro $tile_master $plane/u_buffer0/u_sram] $lanes_x $y $orient
  place_macro_at [find_macro $tile_master $plane/u_buffer1/u_sram] [expr {$gap_x + $lane_gap}] $y $orient
}

# Place the table macros in the west column
# Table 0 is against the north edge with its pins facing south, table 1 faces it across the
# fetch channel, and the column below them stays free for the ingress logic at the west pins.
set table_x [expr {($west_column - $table_width) / 2}]
set table0_y [expr {$core_height - $table_height}]
set table1_y [expr {$table0_y - $table_channel - $table_height}]
place_macro_at [find_macro $table_master u_table0/u_sram] $table_x $table0_y R0
place_macro_at [find_macro $table_master u_table1/u_sram] $table_x $table1_y MX

# Keep cells out of the macro halos and the gap between the buffer rows
# The gap is a routing channel for the clock trunk and the north-south signals.
proc block_placement {x1 y1 x2 y2} {
  global block dbu die_margin_x die_margin_y core_width core_height
  set x1 [expr {max(0.0, $x1)}]
  set y1 [expr {max(0.0, $y1)}]
  set x2 [expr {min($core_width, $x2)}]
  set y2 [expr {min($core_height, $y2)}]
  if {$x2 <= $x1 || $y2 <= $y1} return
  odb::dbBlockage_create $block [expr {round(($die_margin_x + $x1) * $dbu)}] [expr {round(($die_margin_y + $y1) * $dbu)}] \
    [expr {round(($die_margin_x + $x2) * $dbu)}] [expr {round(($die_margin_y + $y2) * $dbu)}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu - $die_margin_x}]
  set y1 [expr {double([$box yMin]) / $dbu - $die_margin_y}]
  set x2 [expr {double([$box xMax]) / $dbu - $die_margin_x}]
  set y2 [expr {double([$box yMax]) / $dbu - $die_margin_y}]
  block_placement [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]
}
foreach lane $tile_lanes {
  set name [lindex $lane 0]
  block_placement $gap_x $lane_y($name) [expr {$gap_x + $lane_gap}] [expr {$lane_y($name) + $tile_height}]
}
block_placement $lanes_x [expr {$middle - $back_to_back_gap / 2}] [expr {$lanes_x + $lanes_width}] \
  [expr {$middle + $back_to_back_gap / 2}]

# Cut rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place a group of pins along one edge, centred on a point of it
proc place_pin_group {names edge centre} {
  global pin_layer_horizontal pin_layer_vertical pin_pitch die_width die_height die_margin_x die_margin_y
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $pin_pitch / 2}]
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $pin_pitch}]
    switch $edge {
      west { set layer $pin_layer_horizontal; set x 0.0; set y [expr {$die_margin_y + $offset}] }
      east { set layer $pin_layer_horizontal; set x $die_width; set y [expr {$die_margin_y + $offset}] }
      south { set layer $pin_layer_vertical; set x [expr {$die_margin_x + $offset}]; set y 0.0 }
      north { set layer $pin_layer_vertical; set x [expr {$die_margin_x + $offset}]; set y $die_height }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.3 0.6} -force_to_die_boundary
    incr index
  }
}

# Find ports by pattern, bus bits from the highest
proc find_ports {args} {
  global block
  set found {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "floorplan: no port matches $pattern" }
    set keyed {}
    foreach name $matched {
      set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
      lappend keyed [list $bit $name]
    }
    foreach item [lsort -integer -decreasing -index 0 $keyed] { lappend found [lindex $item 1] }
  }
  return $found
}

# Place the west pins at the middle of the edge
# The stream sits north of the fabric clock and the requests south of it, counted from south to north.
set west_pins [concat [find_ports dma_req_ready dma_req_valid dma_req_addr*] [find_ports fab_rst_n fab_clk] \
  [find_ports s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tkeep* s_axis_tdata*]]
place_pin_group $west_pins west $middle

# Place each plane's outputs in its channel half on the east edge
set north_channel_bottom [expr {$middle + $back_to_back_gap / 2 + $tile_height}]
set south_channel_bottom $tile_height
set plane_pin_centre(c) [expr {$north_channel_bottom + 0.75 * $channel}]
set plane_pin_centre(m) [expr {$north_channel_bottom + 0.25 * $channel}]
set plane_pin_centre(y) [expr {$south_channel_bottom + 0.75 * $channel}]
set plane_pin_centre(k) [expr {$south_channel_bottom + 0.25 * $channel}]
foreach plane {c m y k} {
  place_pin_group [find_ports scr_${plane}_valid scr_${plane}_data*] east $plane_pin_centre($plane)
}

# Place start, ready and coordinates between the channels
place_pin_group [find_ports scr_tile_y* scr_tile_x* scr_tile_ready scr_tile_start] east $middle

# Place the core clock under the gap
place_pin_group [find_ports core_clk] south $gap_centre

# Place reset, test, status and scan pins under the west column
set south_pins [find_ports core_rst_n test_mode scan_en scan_in* scan_out* err_flags*]
place_pin_group $south_pins south [expr {$west_column / 2}]

# Check that every port is placed
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { error "floorplan: port [$bterm getName] is not placed" }
}

# Share each tie cell among at most 8 pins
# Synthesis leaves one tie of each kind per unit, so the SRAM wrappers have ties with a fanout
# of over a hundred. Loads are grouped in order of position, so that a tie serves neighbouring pins.
set tie_fanout 8
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set output $term }
  }
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach term [$net getITerms] {
    if {$term eq $output} continue
    set x [[$term getBBox] xMin]
    lappend loads [list $x [$term getInst] $term]
  }
  set loads [lsort -integer -index 0 $loads]
  set group 0
  while {[llength $loads] > $tie_fanout} {
    set moved [lrange $loads end-[expr {$tie_fanout - 1}] end]
    set loads [lrange $loads 0 end-$tie_fanout]
    incr group
    set name "[$inst getName]_share$group"
    set new_inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    [$new_inst findITerm [[$output getMTerm] getName]] connect $new_net
    foreach load $moved {
      set term [lindex $load 2]
      $term disconnect
      $term connect $new_net
    }
    incr tie_count
  }
}
puts "floorplan: $tie_count tie cells added to keep each tie at $tie_fanout loads or fewer"

# Limit routing to the signal layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

write_db $::env(FLOW_DIR)/2_floorplan.odb
