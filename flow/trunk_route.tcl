# Clock trunk routing

source flow/clock_network.tcl

# Rules in database units
# A trunk wire is 0.4 um wide on Metal4 (vertical) and Metal5 (horizontal) and keeps 0.42 um
# from every other shape on those layers, supply shapes included. The via stack pads below
# keep 0.24 um. Wires run on the 0.48 um columns and 0.42 um rows of the routing tracks.
set trunk_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set trunk_width [expr {round(0.4 * $trunk_dbu)}]
set trunk_half [expr {$trunk_width / 2}]
set trunk_gap [expr {round(0.42 * $trunk_dbu)}]
set trunk_pad_gap [expr {round(0.24 * $trunk_dbu)}]
set trunk_column [expr {round(0.48 * $trunk_dbu)}]
set trunk_row [expr {round(0.42 * $trunk_dbu)}]
set trunk_bin [expr {10 * $trunk_dbu}]
set trunk_window [expr {round(15 * $trunk_dbu)}]
set trunk_via_cost [expr {round(1.0 * $trunk_dbu)}]
set trunk_candidates 400
set trunk_margins [expr {[info exists ::env(TRUNK_MARGINS)] ? $::env(TRUNK_MARGINS) : {15000 40000}}]
set trunk_passes 8
set trunk_detour 0
set trunk_recording 0
set trunk_blocker ""
set trunk_routes [dict create]
set trunk_held_obstructions {}
set trunk_held_status [dict create]

# Add a shape to the obstacle index of a layer
# Shapes added while routing are kept by net, so that a net can be ripped up again.
proc trunk_add {layer tag x1 y1 x2 y2} {
  global trunk_bin trunk_obstacles trunk_recording trunk_owned
  set item [list $tag $x1 $y1 $x2 $y2]
  for {set bx [expr {$x1 / $trunk_bin}]} {$bx <= $x2 / $trunk_bin} {incr bx} {
    for {set by [expr {$y1 / $trunk_bin}]} {$by <= $y2 / $trunk_bin} {incr by} {
      lappend trunk_obstacles($layer,$bx,$by) $item
      if {$trunk_recording} { lappend trunk_owned($tag) $layer,$bx,$by }
    }
  }
}

# Take a net's routed shapes out of the obstacle index
proc trunk_remove {tag} {
  global trunk_obstacles trunk_owned
  if {![info exists trunk_owned($tag)]} return
  foreach key [lsort -unique $trunk_owned($tag)] {
    set trunk_obstacles($key) [lsearch -all -inline -not -index 0 -exact $trunk_obstacles($key) $tag]
  }
  unset trunk_owned($tag)
}

# Tell whether a shape comes too near an indexed shape
# Shapes of the own net may overlap, since they then join, but may not stand apart by less than
# the gap.
proc trunk_conflict {layer tag x1 y1 x2 y2 gap} {
  global trunk_bin trunk_obstacles trunk_die trunk_blocker
  lassign $trunk_die dx1 dy1 dx2 dy2
  if {$x1 < $dx1 || $y1 < $dy1 || $x2 > $dx2 || $y2 > $dy2} {
    set trunk_blocker die
    return 1
  }
  set limit [expr {double($gap) * $gap}]
  for {set bx [expr {($x1 - $gap) / $trunk_bin}]} {$bx <= ($x2 + $gap) / $trunk_bin} {incr bx} {
    for {set by [expr {($y1 - $gap) / $trunk_bin}]} {$by <= ($y2 + $gap) / $trunk_bin} {incr by} {
      if {![info exists trunk_obstacles($layer,$bx,$by)]} continue
      foreach item $trunk_obstacles($layer,$bx,$by) {
        lassign $item other ox1 oy1 ox2 oy2
        set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
        set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
        set distance [expr {double($dx) * $dx + double($dy) * $dy}]
        if {$distance >= $limit} continue
        if {$other ne $tag || $distance > 0} {
          set trunk_blocker $other
          return 1
        }
      }
    }
  }
  return 0
}

# Give a wire segment's shape, with half a width of extension at each end
proc trunk_segment_box {layer a b c} {
  global trunk_half
  if {$layer eq "Metal4"} {
    return [list [expr {$a - $trunk_half}] [expr {min($b, $c) - $trunk_half}] [expr {$a + $trunk_half}] [expr {max($b, $c) + $trunk_half}]]
  }
  return [list [expr {min($b, $c) - $trunk_half}] [expr {$a - $trunk_half}] [expr {max($b, $c) + $trunk_half}] [expr {$a + $trunk_half}]]
}

# Index every shape that a trunk wire or via stack must clear
proc trunk_index {trunk_names} {
  global trunk_obstacles trunk_die
  array unset trunk_obstacles
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set trunk_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set layers {Metal2 Metal3 Metal4 Metal5}
  set count 0

  # Index supply wires and vias
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] ox oy
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $layers} continue
            trunk_add [$layer getName] supply [expr {$ox + [$via_box xMin]}] [expr {$oy + [$via_box yMin]}] \
              [expr {$ox + [$via_box xMax]}] [expr {$oy + [$via_box yMax]}]
            incr count
          }
        } elseif {[[$box getTechLayer] getName] in $layers} {
          trunk_add [[$box getTechLayer] getName] supply [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr count
        }
      }
    }
  }

  # Index macros whole on the layers that they block, and cell obstructions above Metal1
  set blocked_masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      foreach layer {Metal2 Metal3 Metal4} {
        trunk_add $layer macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
      }
      continue
    }
    set name [$master getName]
    if {![dict exists $blocked_masters $name]} {
      set found {}
      foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} { lappend found [$layer getName] }
      }
      dict set blocked_masters $name [lsort -unique $found]
    }
    foreach layer [dict get $blocked_masters $name] {
      trunk_add $layer cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }

  # Index the block pins and the wires of other nets
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          trunk_add $layer [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr count
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    foreach item [trunk_wire_boxes $net] {
      lassign $item layer x1 y1 x2 y2
      if {$layer in $layers} {
        trunk_add $layer [$net getName] $x1 $y1 $x2 $y2
        incr count
      }
    }
  }
  puts "trunk_route: $count shapes indexed"
}

# Give the metal of a routed wire as {layer x1 y1 x2 y2}
proc trunk_wire_boxes {net} {
  set found {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  set layer ""
  set width 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    switch $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      } \
      $::odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous]} {
          lassign $previous x1 y1
          lassign $point x2 y2
          set half [expr {$width / 2}]
          lappend found [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
        set previous $point
      } \
      $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        foreach box [$via getBoxes] {
          set via_layer [$box getTechLayer]
          if {$via_layer eq "NULL" || [$via_layer getType] ne "ROUTING"} continue
          lappend found [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set layer [$decoder getLayer]
        set width [$layer getWidth]
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}

# Find a via stack from a pin up to Metal4
# A stack stands on the track grid with its lowest pad inside one pin shape. It gives
# {x y layer via_list}, or an empty list when no place is free.
proc trunk_stack {tag layer_boxes} {
  global trunk_column trunk_row trunk_pad_gap trunk_gap trunk_half trunk_die
  set candidates {}
  foreach {layer box} $layer_boxes {
    lassign $box x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2.0}]
    set cy [expr {($y1 + $y2) / 2.0}]
    switch $layer {
      Metal1 { set options {Via1_XY_s 145 105 Via1_YY_s 105 145} }
      Metal2 { set options {Via2_YX_s 105 145} }
      Metal3 { set options {Via3_XY 145 105} }
      default { continue }
    }
    foreach {via hx hy} $options {
      set first_x [expr {int(ceil(double($x1 + $hx) / $trunk_column))}]
      set last_x [expr {int(floor(double($x2 - $hx) / $trunk_column))}]
      set first_y [expr {int(ceil(double($y1 + $hy) / $trunk_row))}]
      set last_y [expr {int(floor(double($y2 - $hy) / $trunk_row))}]
      set xs {}
      for {set i $first_x} {$i <= $last_x} {incr i} { lappend xs [expr {$i * $trunk_column}] }
      set ys {}
      for {set j $first_y} {$j <= $last_y} {incr j} { lappend ys [expr {$j * $trunk_row}] }

      # Leave the grid in a pin too small for a pad on it, at a cost
      set off_grid 0
      if {$layer eq "Metal1" && ![llength $xs] && $x2 - $x1 >= 2 * $hx} {
        set xs [list [expr {round($cx / 5) * 5}]]
        set off_grid 1
      }
      if {$layer eq "Metal1" && ![llength $ys] && $y2 - $y1 >= 2 * $hy} {
        set ys [list [expr {round($cy / 5) * 5}]]
        set off_grid 1
      }
      # A block pin at the die edge is narrower than a pad: land on its middle, inside the die
      lassign $trunk_die die_x1 die_y1 die_x2 die_y2
      if {$layer ne "Metal1" && ![llength $xs]} { set xs [list [trunk_clamp [expr {round($cx / 10) * 10}] [expr {$die_x1 + $trunk_half}] [expr {$die_x2 - $trunk_half}]]] }
      if {$layer ne "Metal1" && ![llength $ys]} { set ys [list [trunk_clamp [expr {round($cy / 10) * 10}] [expr {$die_y1 + $trunk_half}] [expr {$die_y2 - $trunk_half}]]] }
      foreach x $xs {
        foreach y $ys {
          lappend candidates [list [expr {hypot($x - $cx, $y - $cy) + $off_grid * 1e6}] $x $y $layer $via]
        }
      }
    }
  }
  foreach item [lsort -real -index 0 $candidates] {
    lassign $item - x y layer via
    switch $layer {
      Metal1 {
        set vias [list $via Via2_YX_s Via3_XY]
        set pads [list [list Metal2 [expr {$x - 105}] [expr {$y - 360}] [expr {$x + 105}] [expr {$y + 360}]] \
          [list Metal3 [expr {$x - 360}] [expr {$y - 105}] [expr {$x + 360}] [expr {$y + 105}]]]
      }
      Metal2 {
        set vias [list $via Via3_XY]
        set pads [list [list Metal3 [expr {$x - 360}] [expr {$y - 105}] [expr {$x + 360}] [expr {$y + 105}]]]
      }
      Metal3 {
        set vias [list $via]
        set pads [list [list Metal3 [expr {$x - 145}] [expr {$y - 105}] [expr {$x + 145}] [expr {$y + 105}]]]
      }
    }
    set free 1
    foreach pad $pads {
      lassign $pad pad_layer px1 py1 px2 py2
      if {[trunk_conflict $pad_layer $tag $px1 $py1 $px2 $py2 $trunk_pad_gap]} { set free 0; break }
    }
    if {!$free} continue
    if {[trunk_conflict Metal4 $tag [expr {$x - $trunk_half}] [expr {$y - $trunk_half}] [expr {$x + $trunk_half}] [expr {$y + $trunk_half}] $trunk_gap]} continue
    foreach pad $pads { trunk_add {*}[linsert $pad 1 $tag] }
    trunk_add Metal4 $tag [expr {$x - $trunk_half}] [expr {$y - $trunk_half}] [expr {$x + $trunk_half}] [expr {$y + $trunk_half}]
    return [list $x $y $layer $vias]
  }
  return {}
}

# Give the pin shapes of a terminal as a flat list of layer and box
proc trunk_pin_boxes {term is_bterm} {
  set found {}
  if {$is_bterm} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $found
  }
  foreach item [$term getGeometries] {
    lassign $item layer rect
    lappend found [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $found
}

# Check the legs of a path and index them when all are free
proc trunk_try_legs {tag legs} {
  global trunk_gap
  foreach leg $legs {
    lassign $leg layer a b c
    if {$b == $c} continue
    if {[trunk_conflict [string range $layer 0 5] $tag {*}[trunk_segment_box $layer $a $b $c] $trunk_gap]} { return 0 }
  }
  foreach leg $legs {
    lassign $leg layer a b c
    if {$b == $c} continue
    trunk_add [string range $layer 0 5] $tag {*}[trunk_segment_box $layer $a $b $c]
  }
  return 1
}

# Metal4 islands for the antenna rule
# Until Metal5 is drawn, each group of Metal4 joined on Metal4 alone charges the gates that it
# touches, unless it also touches the driver's output, whose diffusion drains it. The long
# branch nets of run T4 broke the kit's cumulative ratio of 200 that way (634 and 264), with
# the first upright leg of a detour from a load. Every Metal4 piece and stack pad of the net
# being routed therefore belongs to an island with its area, its gate area and whether it holds
# the driver, and a path is taken only if no island that it makes without the driver goes over
# a ratio of 150. The gate area is the smallest of a trunk load, sg13g2_buf_2's A (0.2132 um2).
set trunk_gate_area 0.2132
set trunk_ratio_limit 150.0

# Start the islands of a net: the driver's pad and each load's pad
proc trunk_islands_start {driver loads} {
  global trunk_islands trunk_island_items trunk_gate_area trunk_half
  set trunk_islands [dict create]
  set trunk_island_items {}
  set pad_area [expr {pow(2 * $trunk_half / double($::trunk_dbu), 2)}]
  set id 0
  foreach stack [concat [list $driver] $loads] {
    lassign $stack x y
    set is_driver [expr {$id == 0}]
    dict set trunk_islands $id [list $pad_area [expr {$is_driver ? 0.0 : $trunk_gate_area}] $is_driver]
    lappend trunk_island_items [list [expr {$x - $trunk_half}] [expr {$y - $trunk_half}] [expr {$x + $trunk_half}] [expr {$y + $trunk_half}] $id]
    incr id
  }
}

# Give the islands that a path makes: {touched_ids boxes area gates driver} for each Metal4
# group of the path, the first group holding the load's pad at x y
proc trunk_path_groups {legs x y} {
  global trunk_islands trunk_island_items trunk_half
  set groups {}
  set boxes {}
  set first 1
  set width [expr {2 * $trunk_half / double($::trunk_dbu)}]
  foreach leg [concat $legs [list {Metal5 0 0 0}]] {
    lassign $leg layer a b c
    if {$layer eq "Metal5"} {
      if {$first || [llength $boxes]} { lappend groups [list $boxes $first] }
      set boxes {}
      set first 0
      continue
    }
    if {$b == $c} continue
    lappend boxes [trunk_segment_box [expr {$layer eq "Metal4x" ? "Metal5" : "Metal4"}] $a $b $c]
  }
  set found {}
  foreach group $groups {
    lassign $group boxes has_load
    set touched {}
    set area 0.0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set area [expr {$area + $width * (max($x2 - $x1, $y2 - $y1) / double($::trunk_dbu))}]
      foreach item $trunk_island_items {
        lassign $item ox1 oy1 ox2 oy2 id
        if {$x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} { lappend touched $id }
      }
    }
    if {$has_load} {
      foreach item $trunk_island_items {
        lassign $item ox1 oy1 ox2 oy2 id
        if {$x >= $ox1 && $x <= $ox2 && $y >= $oy1 && $y <= $oy2} { lappend touched $id }
      }
    }
    set touched [lsort -unique -integer $touched]
    set gates 0.0
    set driver 0
    foreach id $touched {
      lassign [dict get $trunk_islands $id] island_area island_gates island_driver
      set area [expr {$area + $island_area}]
      set gates [expr {$gates + $island_gates}]
      set driver [expr {$driver || $island_driver}]
    }
    lappend found [list $touched $boxes $area $gates $driver]
  }
  return $found
}

# Tell whether a path from the load at x y keeps every island within the ratio
proc trunk_antenna_ok {legs x y} {
  global trunk_ratio_limit
  foreach group [trunk_path_groups $legs $x $y] {
    lassign $group - - area gates driver
    if {!$driver && $gates > 0 && $area / $gates > $trunk_ratio_limit} { return 0 }
  }
  return 1
}

# Add a taken path to the islands
proc trunk_antenna_add {legs x y} {
  global trunk_islands trunk_island_items
  foreach group [trunk_path_groups $legs $x $y] {
    lassign $group touched boxes area gates driver
    set id [expr {[tcl::mathfunc::max {*}[dict keys $trunk_islands]] + 1}]
    set items {}
    foreach item $trunk_island_items {
      if {[lindex $item 4] in $touched} { lset item 4 $id }
      lappend items $item
    }
    foreach box $boxes { lappend items [concat $box $id] }
    set trunk_island_items $items
    foreach old $touched { dict unset trunk_islands $old }
    dict set trunk_islands $id [list $area $gates $driver]
  }
}

# Give the worst ratio of the islands without the driver
proc trunk_worst_ratio {} {
  global trunk_islands
  set worst 0.0
  dict for {id island} $trunk_islands {
    lassign $island area gates driver
    if {!$driver && $gates > 0} { set worst [expr {max($worst, $area / $gates)}] }
  }
  return $worst
}

# Clamp a value into a range
proc trunk_clamp {value low high} {
  return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

# Join a pin's stack to the net's tree
# The tree holds Metal4 pieces {Metal4 x y1 y2} and Metal5 pieces {Metal5 y x1 x2}. A path
# leaves the stack upright on Metal4, or on Metal5 straight from the stack, runs along one
# Metal5 row and comes down on Metal4 onto the tree, or meets a Metal5 piece of the tree
# directly. Every stack ends in a 0.4 um square pad on Metal4, which meets the minimum area,
# so a via may stand on it. The cheapest free path is taken.
proc trunk_join {tag tree x y} {
  global trunk_row trunk_column trunk_window trunk_via_cost trunk_candidates
  set candidates {}
  foreach piece $tree {
    lassign $piece layer a b c
    if {$layer eq "Metal4x"} continue
    if {$layer eq "Metal4"} {
      # Upright piece at column a
      set low [expr {min($b, $c)}]
      set high [expr {max($b, $c)}]
      if {$a == $x && $y >= $low && $y <= $high} { return [list {} {}] }
      if {$a == $x} {
        set end [trunk_clamp $y $low $high]
        lappend candidates [list [expr {abs($y - $end)}] [list [list Metal4 $x $y $end]] {}]
        continue
      }
      set near [trunk_clamp $y $low $high]
      set first [expr {int(floor(double(min($y, $near) - $trunk_window) / $trunk_row))}]
      set last [expr {int(ceil(double(max($y, $near) + $trunk_window) / $trunk_row))}]
      for {set row $first} {$row <= $last} {incr row} {
        set yr [expr {$row * $trunk_row}]
        set end [trunk_clamp $yr $low $high]
        if {$end != $yr && $high == $low && abs($end - $yr) < $trunk_row} continue
        if {abs($x - $a) < 2 * $trunk_column} {
          if {$yr == $y} continue
          # Jog on Metal4 between columns too close for two upright pieces
          set cost [expr {abs($y - $yr) + abs($x - $a) + abs($yr - $end)}]
          lappend candidates [list $cost [list [list Metal4 $x $y $yr] [list Metal4x $yr $x $a] [list Metal4 $a $yr $end]] {}]
          continue
        }
        set cost [expr {abs($y - $yr) + abs($x - $a) + abs($yr - $end) + 2 * $trunk_via_cost}]
        lappend candidates [list $cost [list [list Metal4 $x $y $yr] [list Metal5 $yr $x $a] [list Metal4 $a $yr $end]] \
          [list [list $x $yr] [list $a $yr]]]
      }
    } else {
      # Level piece on row a
      set low [expr {min($b, $c)}]
      set high [expr {max($b, $c)}]
      set near [trunk_clamp $x $low $high]
      set cost [expr {abs($y - $a) + abs($x - $near) + $trunk_via_cost}]
      lappend candidates [list $cost [list [list Metal4 $x $y $a] [list Metal5 $a $x $near]] [list [list $x $a]]]
      # Come down onto the piece from another row at a column along it
      set columns [lsort -unique -integer [list [expr {int(ceil(double($low) / $trunk_column)) * $trunk_column}] \
        [expr {int(floor(double($high) / $trunk_column)) * $trunk_column}] \
        [expr {int(round(double($near) / $trunk_column)) * $trunk_column}]]]
      set first [expr {int(floor(double(min($y, $a) - $trunk_window) / $trunk_row))}]
      set last [expr {int(ceil(double(max($y, $a) + $trunk_window) / $trunk_row))}]
      foreach column $columns {
        if {$column < $low || $column > $high || abs($column - $x) < 2 * $trunk_column} continue
        for {set row $first} {$row <= $last} {incr row} {
          set yr [expr {$row * $trunk_row}]
          if {abs($yr - $a) < $trunk_row} continue
          set cost [expr {abs($y - $yr) + abs($x - $column) + abs($yr - $a) + 3 * $trunk_via_cost}]
          lappend candidates [list $cost [list [list Metal4 $x $y $yr] [list Metal5 $yr $x $column] [list Metal4 $column $yr $a]] \
            [list [list $x $yr] [list $column $yr] [list $column $a]]]
        }
      }
    }
  }
  # Note the nets that block the cheapest paths, for the rip-up
  global trunk_blocker trunk_join_blockers
  set tried 0
  foreach item [lsort -integer -index 0 $candidates] {
    lassign $item - legs vias
    if {![trunk_antenna_ok $legs $x $y]} continue
    if {[trunk_try_legs $tag $legs]} { return [list $legs $vias] }
    dict incr trunk_join_blockers $trunk_blocker
    if {[incr tried] >= $trunk_candidates} break
  }

  # Go round on Metal5, Metal4 and Metal5 to the nearest Metal4 pieces
  # A stack under a supply column has no free upright leg of its own, so the path leaves it on
  # Metal5, turns upright on a free column and reaches the tree on Metal5 again.
  set nearest {}
  foreach piece $tree {
    lassign $piece layer a b c
    if {$layer ne "Metal4"} continue
    set low [expr {min($b, $c)}]
    set high [expr {max($b, $c)}]
    lappend nearest [list [expr {abs($x - $a) + abs($y - [trunk_clamp $y $low $high])}] $a $low $high]
  }
  # On a retry the upright leg may go round a macro.
  global trunk_detour
  set candidates {}
  foreach item [lrange [lsort -integer -index 0 $nearest] 0 7] {
    lassign $item - a low high
    set first [expr {int(floor(double(min($x, $a) - $trunk_window - $trunk_detour) / $trunk_column))}]
    set last [expr {int(ceil(double(max($x, $a) + $trunk_window + $trunk_detour) / $trunk_column))}]
    foreach end [lsort -unique -integer [list [trunk_clamp $y $low $high] $low $high]] {
      for {set column $first} {$column <= $last} {incr column} {
        set xc [expr {$column * $trunk_column}]
        if {$xc == $x || $xc == $a || $end == $y} continue
        set cost [expr {abs($x - $xc) + abs($y - $end) + abs($xc - $a) + 4 * $trunk_via_cost}]
        lappend candidates [list $cost [list [list Metal5 $y $x $xc] [list Metal4 $xc $y $end] [list Metal5 $end $xc $a]] \
          [list [list $x $y] [list $xc $y] [list $xc $end] [list $a $end]]]
      }
    }
  }
  set tried 0
  foreach item [lsort -integer -index 0 $candidates] {
    lassign $item - legs vias
    if {![trunk_antenna_ok $legs $x $y]} continue
    if {[trunk_try_legs $tag $legs]} { return [list $legs $vias] }
    dict incr trunk_join_blockers $trunk_blocker
    if {[incr tried] >= 4 * $trunk_candidates} break
  }
  return ""
}

# Find a path from a stack to the tree through a grid of columns and rows
# It is the fallback when no path with one Metal5 run is free. The search runs over a window
# around the stack and the nearest part of the tree, with every shape of other nets and
# supplies marked on the grid, and gives the legs and via points of the cheapest path.
proc trunk_maze {tag tree x y margin} {
  global trunk_column trunk_row trunk_gap trunk_half trunk_bin trunk_obstacles trunk_die trunk_via_cost

  # Take the window around the stack and the nearest tree piece
  set best_distance 1e30
  foreach piece $tree {
    lassign $piece layer a b c
    if {$layer eq "Metal4x"} continue
    if {$layer eq "Metal4"} {
      set px $a
      set py [trunk_clamp $y [expr {min($b, $c)}] [expr {max($b, $c)}]]
    } else {
      set px [trunk_clamp $x [expr {min($b, $c)}] [expr {max($b, $c)}]]
      set py $a
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set near [list $px $py]
    }
  }
  lassign $trunk_die die_x1 die_y1 die_x2 die_y2
  set wx1 [expr {max($die_x1 + $trunk_half, min($x, [lindex $near 0]) - $margin)}]
  set wx2 [expr {min($die_x2 - $trunk_half, max($x, [lindex $near 0]) + $margin)}]
  set wy1 [expr {max($die_y1 + $trunk_half, min($y, [lindex $near 1]) - $margin)}]
  set wy2 [expr {min($die_y2 - $trunk_half, max($y, [lindex $near 1]) + $margin)}]

  # Build the columns and rows, with the stack's and the tree's own off the grid
  set xs [list $x]
  set ys [list $y]
  for {set i [expr {int(ceil(double($wx1) / $trunk_column))}]} {$i * $trunk_column <= $wx2} {incr i} { lappend xs [expr {$i * $trunk_column}] }
  for {set j [expr {int(ceil(double($wy1) / $trunk_row))}]} {$j * $trunk_row <= $wy2} {incr j} { lappend ys [expr {$j * $trunk_row}] }
  foreach piece $tree {
    lassign $piece layer a b c
    if {$layer eq "Metal4" && $a >= $wx1 && $a <= $wx2} { lappend xs $a }
    if {$layer eq "Metal4" && $b == $c && $b >= $wy1 && $b <= $wy2} { lappend ys $b }
    if {$layer eq "Metal5" && $a >= $wy1 && $a <= $wy2} { lappend ys $a }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set columns [llength $xs]
  set rows [llength $ys]
  if {$columns * $rows > 150000} { return "" }
  set start_box [list $tag [expr {$x - $trunk_half}] [expr {$y - $trunk_half}] [expr {$x + $trunk_half}] [expr {$y + $trunk_half}]]

  # Mark the grid points that a wire centre may not take
  # A point is blocked when a 0.4 um wire there would come within the gap of another shape.
  set reach [expr {$trunk_gap + $trunk_half}]
  foreach layer {Metal4 Metal5} {
    set seen [dict create]
    for {set bx [expr {($wx1 - $reach) / $trunk_bin}]} {$bx <= ($wx2 + $reach) / $trunk_bin} {incr bx} {
      for {set by [expr {($wy1 - $reach) / $trunk_bin}]} {$by <= ($wy2 + $reach) / $trunk_bin} {incr by} {
        if {![info exists trunk_obstacles($layer,$bx,$by)]} continue
        foreach item $trunk_obstacles($layer,$bx,$by) {
          if {[dict exists $seen $item] || $item eq $start_box} continue
          dict set seen $item 1
          lassign $item other ox1 oy1 ox2 oy2
          set i1 [trunk_lower $xs [expr {$ox1 - $reach + 1}]]
          set i2 [trunk_upper $xs [expr {$ox2 + $reach - 1}]]
          set j1 [trunk_lower $ys [expr {$oy1 - $reach + 1}]]
          set j2 [trunk_upper $ys [expr {$oy2 + $reach - 1}]]
          # The own net's shapes block nothing here, since a step from a point next to them
          # joins them. The check of the whole path afterwards keeps the gap to them.
          if {$other eq $tag} continue
          for {set i $i1} {$i <= $i2} {incr i} {
            for {set j $j1} {$j <= $j2} {incr j} { set blocked($layer,$i,$j) 1 }
          }
        }
      }
    }
  }

  # Mark the goals on the tree
  set goals [dict create]
  foreach piece $tree {
    lassign $piece layer a b c
    if {$layer eq "Metal4x"} continue
    set low [expr {min($b, $c)}]
    set high [expr {max($b, $c)}]
    if {$layer eq "Metal4"} {
      set i [lsearch -sorted -integer $xs $a]
      if {$i < 0} continue
      for {set j [trunk_lower $ys $low]} {$j <= [trunk_upper $ys $high]} {incr j} {
        dict set goals Metal4,$i,$j [expr {$low == $high ? "point" : "piece"}]
      }
    } else {
      set j [lsearch -sorted -integer $ys $a]
      if {$j < 0} continue
      for {set i [trunk_lower $xs $low]} {$i <= [trunk_upper $xs $high]} {incr i} { dict set goals Metal5,$i,$j piece }
    }
  }

  # Search from the stack, cheapest first
  set start_i [lsearch -sorted -integer $xs $x]
  set start_j [lsearch -sorted -integer $ys $y]
  # The first upright run from the load stays attached to its gate until the first via, so it
  # is kept within the length that the antenna ratio allows one gate.
  global trunk_gate_area trunk_ratio_limit
  set unit [expr {double($::trunk_dbu)}]
  set attached_reach [expr {round(($trunk_ratio_limit * $trunk_gate_area - pow(2 * $trunk_half / $unit, 2)) / (2 * $trunk_half / $unit) * $unit)}]
  set heap [list [list 0 Metal4a $start_i $start_j]]
  set cost(Metal4a,$start_i,$start_j) 0
  set found ""
  set expanded 0
  while {[llength $heap]} {
    # Pop the cheapest entry
    set top [lindex $heap 0]
    set last [lindex $heap end]
    set heap [lreplace $heap end end]
    if {[llength $heap]} {
      set heap [lreplace $heap 0 0 $last]
      set index 0
      set size [llength $heap]
      while {1} {
        set left [expr {2 * $index + 1}]
        if {$left >= $size} break
        set child $left
        if {$left + 1 < $size && [lindex $heap $left+1 0] < [lindex $heap $left 0]} { set child [expr {$left + 1}] }
        if {[lindex $heap $child 0] >= [lindex $heap $index 0]} break
        set swap [lindex $heap $child]
        lset heap $child [lindex $heap $index]
        lset heap $index $swap
        set index $child
      }
    }
    lassign $top total layer i j
    set key $layer,$i,$j
    if {[info exists done($key)]} continue
    set done($key) 1
    if {[incr expanded] > 40000} break
    set here $cost($key)
    set moves {}
    if {$layer in {Metal4 Metal4a}} {
      foreach nj [list [expr {$j - 1}] [expr {$j + 1}]] {
        if {$nj < 0 || $nj >= $rows} continue
        if {$layer eq "Metal4a" && abs([lindex $ys $nj] - $y) > $attached_reach} continue
        lappend moves [list $layer $i $nj [expr {abs([lindex $ys $nj] - [lindex $ys $j])}] edge]
      }
      if {![info exists from($key)] || [lindex $from($key) 3] eq "edge"} { lappend moves [list Metal5 $i $j $trunk_via_cost via] }
    } else {
      if {$i > 0} { lappend moves [list Metal5 [expr {$i - 1}] $j [expr {[lindex $xs $i] - [lindex $xs $i-1]}] edge] }
      if {$i < $columns - 1} { lappend moves [list Metal5 [expr {$i + 1}] $j [expr {[lindex $xs $i+1] - [lindex $xs $i]}] edge] }
      if {[lindex $from($key) 3] eq "edge"} { lappend moves [list Metal4 $i $j $trunk_via_cost via] }
    }
    foreach move $moves {
      lassign $move next_layer ni nj step kind
      set next $next_layer,$ni,$nj
      set real_next [string range $next_layer 0 5],$ni,$nj
      if {[info exists done($next)] || [info exists blocked($real_next)]} continue
      if {$kind eq "via" && [info exists blocked([expr {$layer eq "Metal5" ? "Metal4" : "Metal5"}],$ni,$nj)]} continue
      set new_cost [expr {$here + $step}]
      if {[info exists cost($next)] && $cost($next) <= $new_cost} continue
      set cost($next) $new_cost
      set from($next) [list $layer $i $j $kind]
      if {[dict exists $goals $real_next]} {
        set found $next
        break
      }
      set guess [expr {$new_cost + abs([lindex $xs $ni] - [lindex $near 0]) + abs([lindex $ys $nj] - [lindex $near 1])}]
      # Push and sift up
      lappend heap [list $guess $next_layer $ni $nj]
      set index [expr {[llength $heap] - 1}]
      while {$index > 0} {
        set parent [expr {($index - 1) / 2}]
        if {[lindex $heap $parent 0] <= [lindex $heap $index 0]} break
        set swap [lindex $heap $parent]
        lset heap $parent [lindex $heap $index]
        lset heap $index $swap
        set index $parent
      }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} { return "" }

  # Walk back and merge the steps into legs
  set points {}
  set key $found
  while {1} {
    lassign [split $key ,] layer i j
    lappend points [list [string range $layer 0 5] [lindex $xs $i] [lindex $ys $j]]
    if {![info exists from($key)]} break
    lassign $from($key) layer i j
    set key $layer,$i,$j
  }
  set points [lreverse $points]
  set legs {}
  set vias {}
  set run_start [lindex $points 0]
  set previous $run_start
  foreach point [lrange $points 1 end] {
    if {[lindex $point 0] ne [lindex $previous 0]} {
      # A via ends the run
      lassign $run_start layer x1 y1
      lassign $previous - x2 y2
      if {$layer eq "Metal4"} { lappend legs [list Metal4 $x1 $y1 $y2] } else { lappend legs [list Metal5 $y1 $x1 $x2] }
      lappend vias [list [lindex $point 1] [lindex $point 2]]
      set run_start $point
    }
    set previous $point
  }
  lassign $run_start layer x1 y1
  lassign $previous - x2 y2
  if {$layer eq "Metal4"} { lappend legs [list Metal4 $x1 $y1 $y2] } else { lappend legs [list Metal5 $y1 $x1 $x2] }

  # Check the path against the own net's shapes too
  if {![trunk_antenna_ok $legs $x $y]} { return "" }
  if {![trunk_try_legs $tag $legs]} { return "" }
  return [list $legs $vias]
}

# Give the first index of a sorted list at or above a value, and the last at or below one
proc trunk_lower {values value} {
  set low 0
  set high [llength $values]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $values $middle] < $value} { set low [expr {$middle + 1}] } else { set high $middle }
  }
  return $low
}
proc trunk_upper {values value} {
  return [expr {[trunk_lower $values [expr {$value + 1}]] - 1}]
}

# Place the via stacks of one net
# Gives {driver loads misses}, where misses counts the pins without a free place.
proc trunk_place_stacks {net} {
  set driver {}
  set loads {}
  set misses 0
  foreach term [$net getITerms] {
    set stack [trunk_stack [$net getName] [trunk_pin_boxes $term 0]]
    if {![llength $stack]} {
      puts "trunk_route: no free stack at [[$term getInst] getName]/[[$term getMTerm] getName]"
      incr misses
      continue
    }
    if {[$term isOutputSignal]} { set driver $stack } else { lappend loads $stack }
  }
  foreach bterm [$net getBTerms] {
    set stack [trunk_stack [$net getName] [trunk_pin_boxes $bterm 1]]
    if {![llength $stack]} {
      puts "trunk_route: no free stack at port [$bterm getName]"
      incr misses
      continue
    }
    set driver $stack
  }
  return [list $driver $loads $misses]
}

# Grow one net's tree from its driver by joining the nearest pin each time
# Gives {stacks tree vias misses blockers}, where blockers counts the nets in the way of the
# pins left unjoined.
proc trunk_grow {name driver loads use_maze} {
  global trunk_margins trunk_join_blockers
  set all_stacks [expr {[llength $driver] ? [concat [list $driver] $loads] : $loads}]
  if {![llength $driver]} {
    set driver [lindex $loads 0]
    set loads [lrange $loads 1 end]
  }
  lassign $driver dx dy
  set tree [list [list Metal4 $dx $dy $dy]]
  trunk_islands_start $driver $loads
  set vias {}
  set misses 0
  set blockers [dict create]
  while {[llength $loads]} {
    # Take the pin nearest to the tree
    set best -1
    set best_distance 1e30
    for {set index 0} {$index < [llength $loads]} {incr index} {
      lassign [lindex $loads $index] lx ly
      foreach piece $tree {
        lassign $piece layer a b c
        if {$layer eq "Metal4x"} continue
        if {$layer eq "Metal4"} {
          set distance [expr {abs($lx - $a) + abs($ly - [trunk_clamp $ly [expr {min($b, $c)}] [expr {max($b, $c)}]])}]
        } else {
          set distance [expr {abs($ly - $a) + abs($lx - [trunk_clamp $lx [expr {min($b, $c)}] [expr {max($b, $c)}]])}]
        }
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    lassign [lindex $loads $best] lx ly
    set loads [lreplace $loads $best $best]
    set trunk_join_blockers [dict create]
    set joined [trunk_join $name $tree $lx $ly]
    if {$use_maze} {
      foreach margin $trunk_margins {
        if {$joined ne ""} break
        set joined [trunk_maze $name $tree $lx $ly $margin]
      }
    }
    if {$joined eq ""} {
      set top {}
      foreach {other count} [lsort -stride 2 -index 1 -integer -decreasing $trunk_join_blockers] { lappend top "$other $count" }
      puts [format "trunk_route: %s: no free path to the pin at %.2f %.2f, blocked by %s" $name [expr {$lx / double($::trunk_dbu)}] [expr {$ly / double($::trunk_dbu)}] [join [lrange $top 0 3] ", "]]
      incr misses
      dict for {other count} $trunk_join_blockers { dict incr blockers $other $count }
      continue
    }
    # Add the path to the tree and its Metal4 to the islands
    lassign $joined legs leg_vias
    trunk_antenna_add $legs $lx $ly
    foreach leg $legs {
      lassign $leg layer a b c
      if {$b != $c} { lappend tree [list $layer $a $b $c] }
    }
    lappend tree [list Metal4 $lx $ly $ly]
    lappend vias {*}$leg_vias
  }
  return [list $all_stacks $tree $vias $misses $blockers [trunk_worst_ratio]]
}

# Route every trunk net by script
# Each net gets a via stack at each pin and a tree of Metal4 and Metal5 pieces. A pin left
# unjoined rips up its own net and the trunk nets in its way, and the next pass routes its
# net first, with a wider search. The result is kept in trunk_routes for the wires, the hold
# and the release.
proc trunk_route {} {
  global trunk_routes trunk_recording trunk_passes trunk_window trunk_candidates trunk_detour
  set block [ord::get_db_block]
  set nets {}
  foreach port {core_clk fab_clk} { lappend nets {*}[dict get [clock_network $port] trunk] }
  set names [dict create]
  foreach net $nets { dict set names [$net getName] $net }
  puts "trunk_route: [llength $nets] trunk nets"
  trunk_index $names
  set trunk_recording 1
  set trunk_routes [dict create]
  set base_window $trunk_window
  set base_candidates $trunk_candidates
  set order [dict keys $names]
  set priority [dict create]
  set ratios [dict create]
  set rip_ups 0
  set misses 0
  for {set pass 1} {$pass <= $trunk_passes} {incr pass} {
    # Place the stacks first, so that no path takes a pin's place
    set stacks [dict create]
    set misses 0
    foreach name $order {
      set placed [trunk_place_stacks [dict get $names $name]]
      dict set stacks $name $placed
      incr misses [lindex $placed 2]
    }

    # Grow the trees, the nets that failed before with a wider search
    set failed {}
    set blockers [dict create]
    set count 0
    foreach name $order {
      lassign [dict get $stacks $name] driver loads stack_misses
      set retry [dict exists $priority $name]
      set trunk_window [expr {$retry ? 3 * $base_window : $base_window}]
      set trunk_candidates [expr {$retry ? 4 * $base_candidates : $base_candidates}]
      set trunk_detour [expr {$retry ? round(350 * [$block getDbUnitsPerMicron]) : 0}]
      set grown [trunk_grow $name $driver $loads [expr {$retry && $pass >= 3}]]
      lassign $grown all_stacks tree vias join_misses net_blockers ratio
      dict set trunk_routes $name [list $all_stacks $tree $vias]
      dict set ratios $name $ratio
      incr misses $join_misses
      if {$join_misses || $stack_misses} {
        lappend failed $name
        dict for {other weight} $net_blockers {
          if {[dict exists $names $other] && $other ne $name} { dict set blockers $other 1 }
        }
      }
      if {[incr count] % 200 == 0} { puts "trunk_route: pass $pass, $count nets grown" }
    }
    set trunk_window $base_window
    set trunk_candidates $base_candidates
    set trunk_detour 0
    puts "trunk_route: pass $pass routed [llength $order] nets, $misses pins unjoined on [llength $failed] nets"
    if {!$misses || $pass == $trunk_passes} break

    # Rip up the failed nets and their blockers
    foreach name $failed { dict incr priority $name }
    set ripped [lsort -unique [concat $failed [dict keys $blockers]]]
    foreach name $ripped {
      trunk_remove $name
      dict unset trunk_routes $name
    }
    set order [lsort -command [list trunk_order $priority] $ripped]
    incr rip_ups [llength $ripped]
    puts "trunk_route: pass $pass rips up [llength $ripped] nets, [llength $failed] of them failed"
  }
  set trunk_recording 0
  set pins 0
  dict for {name route} $trunk_routes { incr pins [llength [lindex $route 0]] }
  set worst_net ""
  set worst 0.0
  dict for {name ratio} $ratios {
    if {$ratio > $worst} { set worst $ratio; set worst_net $name }
  }
  puts [format "trunk_route: %d nets, %d pins with a via stack, %d pins unjoined, %d rip-ups" \
    [dict size $trunk_routes] $pins $misses $rip_ups]
  puts [format "trunk_route: worst Metal4 antenna ratio without the driver %.1f (limit %.0f), on %s" $worst $::trunk_ratio_limit $worst_net]
  return $misses
}

# Sort nets by the passes that they failed, most first
proc trunk_order {priority a b} {
  set pa [expr {[dict exists $priority $a] ? [dict get $priority $a] : 0}]
  set pb [expr {[dict exists $priority $b] ? [dict get $priority $b] : 0}]
  if {$pa != $pb} { return [expr {$pb - $pa}] }
  return [string compare $a $b]
}

# Merge the pieces of a tree that overlap or meet end to end on one track
# Gives {layer a low high} pieces, one for each run of overlapping pieces on a track.
proc trunk_merge_pieces {tree} {
  set tracks [dict create]
  foreach piece $tree {
    lassign $piece layer_name a b c
    if {$b == $c} continue
    dict lappend tracks [list $layer_name $a] [list [expr {min($b, $c)}] [expr {max($b, $c)}]]
  }
  set merged {}
  dict for {track spans} $tracks {
    lassign $track layer_name a
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] low high
    foreach span [lrange $spans 1 end] {
      lassign $span next_low next_high
      if {$next_low <= $high} {
        set high [expr {max($high, $next_high)}]
      } else {
        lappend merged [list $layer_name $a $low $high]
        lassign $span low high
      }
    }
    lappend merged [list $layer_name $a $low $high]
  }
  return $merged
}

# Write the routed trunk as each net's wire, at the trunk rule's width on Metal4 and Metal5
proc trunk_write_wires {} {
  global trunk_routes trunk_half trunk_column
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} { error "trunk_route: no clock_trunk rule in the block" }
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} { set layer($layer_name) [$tech findLayer $layer_name] }
  set layer_rule(Metal4) [$rule getLayerRule $layer(Metal4)]
  set layer_rule(Metal5) [$rule getLayerRule $layer(Metal5)]
  dict for {name route} $trunk_routes {
    lassign $route stacks tree vias

    # Bridge each jog between neighbouring columns on Metal4
    # The two columns' wire ends overlap by a width there, 0.08 um apart, which the kit's deck
    # reads as a Metal4 notch (M4.b). Three such jogs of the low-power build of run M5 did.
    set rows [dict create]
    foreach via [lsort -unique $vias] {
      lassign $via x y
      dict lappend rows $y $x
    }
    dict for {y columns} $rows {
      set columns [lsort -integer -unique $columns]
      foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
        if {$right - $left == $trunk_column} { lappend tree [list Metal4x $y $left $right] }
      }
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach stack $stacks {
      lassign $stack x y pin_layer stack_vias
      $encoder newPath $layer($pin_layer) ROUTED
      $encoder addPoint $x $y
      foreach via $stack_vias { $encoder addTechVia [$tech findVia $via] }
      $encoder addRect -$trunk_half -$trunk_half $trunk_half $trunk_half
    }
    # Pieces of one net that overlap on one track are merged, since the extractor left two
    # nets of run T5 split where a path ran along another piece of its own net.
    foreach piece [trunk_merge_pieces $tree] {
      lassign $piece layer_name a b c
      if {$layer_name eq "Metal4x"} {
        $encoder newPath $layer(Metal4) ROUTED $layer_rule(Metal4)
        $encoder addPoint $b $a
        $encoder addPoint $c $a
        continue
      }
      $encoder newPath $layer($layer_name) ROUTED $layer_rule($layer_name)
      if {$layer_name eq "Metal4"} {
        $encoder addPoint $a $b
        $encoder addPoint $a $c
      } else {
        $encoder addPoint $b $a
        $encoder addPoint $c $a
      }
    }
    # Two paths of a net may turn at one point, so each via is written once
    foreach via [lsort -unique $vias] {
      lassign $via x y
      $encoder newPath $layer(Metal4) ROUTED $layer_rule(Metal4)
      $encoder addPoint $x $y
      $encoder addTechVia [$tech findVia Via4_YX]
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
  }
  puts "trunk_route: wires written for [dict size $trunk_routes] nets"
}

# Hold the trunk while the other nets are routed
# The detailed router rips up and moves regular wires, FIXED ones included, so each trunk net
# becomes a special net whose wires are special wires. A special wire only keeps the minimum
# spacing of 0.24 um, so an obstruction 0.21 um wider on each side keeps the other nets at
# the trunk's 0.42 um on Metal4 and Metal5.
# Every cell on a trunk net is locked, because a stack drawn on its pin stays where it is when
# diode legalization moves the cell.
proc trunk_hold {} {
  global trunk_routes trunk_held_obstructions trunk_held_status trunk_half
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bloat [expr {round(0.21 * [$block getDbUnitsPerMicron])}]
  set trunk_held_obstructions {}
  set trunk_held_status [dict create]
  dict for {name route} $trunk_routes {
    lassign $route stacks tree vias
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[dict exists $trunk_held_status [$inst getName]]} continue
      dict set trunk_held_status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
      $inst setPlacementStatus LOCKED
    }
    $net setSpecial
    $net setDoNotTouch 1
    set swire [odb::dbSWire_create $net ROUTED]
    foreach stack $stacks {
      lassign $stack x y - stack_vias
      foreach via $stack_vias { odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE }
      set metal4 [$tech findLayer Metal4]
      odb::dbSBox_create $swire $metal4 [expr {$x - $trunk_half}] [expr {$y - $trunk_half}] \
        [expr {$x + $trunk_half}] [expr {$y + $trunk_half}] NONE
      lappend trunk_held_obstructions [odb::dbObstruction_create $block $metal4 [expr {$x - $trunk_half - $bloat}] \
        [expr {$y - $trunk_half - $bloat}] [expr {$x + $trunk_half + $bloat}] [expr {$y + $trunk_half + $bloat}]]
    }
    foreach piece $tree {
      lassign $piece layer_name a b c
      if {$b == $c} continue
      set layer [$tech findLayer [string range $layer_name 0 5]]
      lassign [trunk_segment_box $layer_name $a $b $c] x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      lappend trunk_held_obstructions [odb::dbObstruction_create $block $layer \
        [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
    }
    foreach via [lsort -unique $vias] {
      lassign $via x y
      odb::dbSBox_create $swire [$tech findVia Via4_YX] $x $y NONE
    }
  }
  puts "trunk_route: [dict size $trunk_routes] trunk nets held as special nets, [llength $trunk_held_obstructions] obstructions, [dict size $trunk_held_status] cells locked"
}

# Give an obstruction as {layer x1 y1 x2 y2}
proc trunk_obstruction_key {obstruction} {
  set box [$obstruction getBBox]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Save the held trunk for a later session
# The detailed router reads the design only once, so it runs in a new session on the held
# database, and that session needs the routes, the obstructions and the cells' old status.
proc trunk_save {file_name} {
  global trunk_routes trunk_held_obstructions trunk_held_status
  set block [ord::get_db_block]
  set boxes {}
  foreach obstruction $trunk_held_obstructions { lappend boxes [trunk_obstruction_key $obstruction] }

  # Drop the trunk nets' global-route guides, so that the router gets guides of regular nets only
  dict for {name route} $trunk_routes { [$block findNet $name] clearGuides }
  set channel [open $file_name w]
  puts $channel [list set trunk_routes $trunk_routes]
  puts $channel [list set trunk_held_boxes $boxes]
  puts $channel [list set trunk_held_status $trunk_held_status]
  close $channel
  puts "trunk_route: held state of [dict size $trunk_routes] nets saved to $file_name"
}

# Load the held trunk in the new session and find its obstructions again
proc trunk_load {file_name} {
  global trunk_routes trunk_held_obstructions trunk_held_status trunk_held_boxes
  source $file_name
  set wanted [dict create]
  foreach key $trunk_held_boxes { dict set wanted $key 1 }
  set trunk_held_obstructions {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[dict exists $wanted [trunk_obstruction_key $obstruction]]} { lappend trunk_held_obstructions $obstruction }
  }
  puts "trunk_route: held state of [dict size $trunk_routes] nets loaded, [llength $trunk_held_obstructions] of [llength $trunk_held_boxes] obstructions found"
  if {[llength $trunk_held_obstructions] != [llength $trunk_held_boxes]} {
    error "trunk_route: the held obstructions do not match $file_name"
  }
}

# Clear the access points that an earlier session stored
# Pin access in the global-route stage stored access points for the trunk pins while the trunk
# nets were regular. Once they are special, the detailed router's writer crashed on them (signal
# 11 in drt::io::Writer::updateDbAccessPoints, run T4), so pin access starts afresh.
proc trunk_clear_access_points {} {
  set block [ord::get_db_block]
  set indexes [dict create]
  foreach inst [$block getInsts] {
    dict set indexes [$inst getPinAccessIdx] 1
    foreach term [$inst getITerms] { $term clearPrefAccessPoints }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach index [dict keys $indexes] { if {$index >= 0} { $mpin clearPinAccess $index } }
        }
      }
    }
  }
  puts "trunk_route: stored access points cleared, pin access indexes [dict keys $indexes]"
}

# Release the trunk after routing: back to regular nets with their wires at the trunk rule
# Give the locked trunk cells back the orientation that they were held in
# A cell that has only been mirrored in its place gets its orientation back, and one that moved
# stops the stage. Gives the number of cells mirrored back.
proc trunk_keep_orientations {} {
  global trunk_held_status
  set block [ord::get_db_block]
  set mirrored 0
  dict for {name held} $trunk_held_status {
    lassign $held status location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "trunk_route: locked cell $name is gone" }
    if {[$inst getLocation] ne $location} {
      error "trunk_route: locked cell $name moved from $location to [$inst getLocation]"
    }
    if {[$inst getOrient] ne $orient} {
      puts "trunk_route: locked cell $name mirrored to [$inst getOrient], given back $orient"
      set held_status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $held_status
      incr mirrored
    }
  }
  return $mirrored
}

proc trunk_release {} {
  global trunk_routes trunk_held_obstructions trunk_held_status
  set block [ord::get_db_block]
  foreach obstruction $trunk_held_obstructions { odb::dbObstruction_destroy $obstruction }
  set trunk_held_obstructions {}

  # Give the locked cells their old status, after checking that none moved
  set moved 0
  dict for {name held} $trunk_held_status {
    lassign $held status location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "trunk_route: locked cell $name is gone" }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      puts "trunk_route: trunk cell $name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
      incr moved
    }
    $inst setPlacementStatus $status
  }
  puts "trunk_route: [dict size $trunk_held_status] cells unlocked, $moved of them moved while held"
  if {$moved} { error "trunk_route: $moved trunk cells moved while the trunk was held" }
  set trunk_held_status [dict create]
  set added 0
  dict for {name route} $trunk_routes {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $net setDoNotTouch 0

    # Count the pins that came after the trunk was routed
    set stack_count [llength [lindex $route 0]]
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pin_count > $stack_count} {
      puts "trunk_route: $name has [expr {$pin_count - $stack_count}] pins more than its stacks"
      incr added [expr {$pin_count - $stack_count}]
    }
  }
  trunk_write_wires
  puts "trunk_route: released, $added trunk pins added since routing"
  if {$added} { error "trunk_route: $added pins joined the trunk nets after the trunk was routed" }
}
