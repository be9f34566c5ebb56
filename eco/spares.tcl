# Spare cell groups

# Give the cells of one group as a list of {master count tie}
# The inputs of the NAND, AND and AOI cells are tied high and all others low, so that every
# group offers both constants to a later change.
proc spare_group_cells {} {
  return {
    {sg13g2_sdfrbpq_1 1 low} {sg13g2_mux2_1 1 low} {sg13g2_xor2_1 1 low} {sg13g2_buf_4 1 low}
    {sg13g2_and2_1 1 high} {sg13g2_or2_1 1 low} {sg13g2_a21oi_1 1 high} {sg13g2_nand2_1 2 high}
    {sg13g2_nor2_1 2 low} {sg13g2_inv_1 2 low}
  }
}

# Give the keep-outs, regions and grid spans of the floorplan, in database units
# Everything is found from the tile buffers by their instance paths: the macro keep-outs, the
# gap column over each macro row, the free row between back-to-back rows, and the logic
# channels between the rows.
proc spare_floorplan {halo_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set keepouts {}
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[regexp {^u_plane_([cmyk])/u_buffer([01])/u_sram$} [$inst getName] - plane side]} {
      dict set tiles $plane $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $tiles] != 4} { error "spares: found tile buffers of [dict size $tiles] planes, not 4" }

  # Keep the gap column clear where it passes each macro row
  set rows {}
  set lanes_west 1e12
  set lanes_east -1e12
  dict for {plane sides} $tiles {
    if {[dict size $sides] != 2} { error "spares: plane $plane lacks a tile buffer" }
    lassign [dict get $sides 0] west_x1 y1 west_x2 y2
    lassign [dict get $sides 1] east_x1 - east_x2
    lappend keepouts [list $west_x2 [expr {$y1 - $halo}] $east_x1 [expr {$y2 + $halo}]]
    lappend rows [list $y1 $y2]
    set lanes_west [expr {min($lanes_west, $west_x1)}]
    set lanes_east [expr {max($lanes_east, $east_x2)}]
  }

  # Split the lanes into channels and free rows
  set rows [lsort -integer -index 0 $rows]
  set channels {}
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    set bottom [lindex $lower 1]
    set top [lindex $upper 0]
    if {$top - $bottom > 2 * $halo} {
      lappend channels [list [expr {$bottom + $halo}] [expr {$top - $halo}]]
    } else {
      lappend keepouts [list $lanes_west $bottom $lanes_east $top]
    }
  }
  if {![llength $channels]} { error "spares: no logic channel between the macro rows" }
  set middle [expr {([lindex $rows 0 0] + [lindex $rows end 1]) / 2}]
  set core [$block getCoreArea]
  return [dict create keepouts $keepouts channels $channels lanes_west $lanes_west lanes_east $lanes_east \
    middle $middle core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}

# Name the region of a point
proc spare_region {floorplan x y} {
  if {$x < [dict get $floorplan lanes_west]} { return west }
  if {$x > [dict get $floorplan lanes_east]} { return east }
  return [expr {$y > [dict get $floorplan middle] ? "north" : "south"}]
}

# Give the grid points along a span
# The points are a pitch apart and centred on the span, so that its ends lie less than half a
# pitch from the nearest point.
proc spare_grid_line {low high pitch} {
  set steps [expr {int(floor(double($high - $low) / $pitch))}]
  set first [expr {$low + ($high - $low - $steps * $pitch) / 2.0}]
  return [list $first $steps]
}

# Tell whether a point or box lies in any box of a list
proc spare_overlaps {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
  }
  return 0
}

# Give the boxes that spare cells keep clear of beside the clock-trunk cells
# Every cell on a trunk net of either clock has a via stack on each of its trunk pins. The
# stack's Metal2 and Metal3 pads reach up to 0.36 um past the pin, into the next row where the
# pin lies at the cell's edge, and the trunk keeps 0.42 um from other metal. Five sites (2.4 um)
# beside the cell and the whole row above and below keep the spare cells, and the tie wires to
# their pins, clear of that metal with room to spare.
proc spare_trunk_boxes {side_um} {
  if {[info procs clock_network] eq ""} { uplevel #0 [list source flow/clock_network.tcl] }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set side [expr {round($side_um * $dbu)}]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cells [dict create]
  foreach port {core_clk fab_clk} {
    foreach net [dict get [clock_network $port] trunk] {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![[$inst getMaster] isBlock]} { dict set cells [$inst getName] $inst }
      }
    }
  }
  set boxes {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $height}] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + $height}]]
  }
  return $boxes
}

# Free sites
# A free interval of a row is {a b low high}: the sites from a to b hold only fillers, and the
# sites from low to high also keep a free site from every cell of the design.

# Round a coordinate to the site grid, up or down
proc spare_snap {value origin site direction} {
  set sites [expr {double($value - $origin) / $site}]
  set sites [expr {$direction eq "up" ? ceil($sites) : floor($sites)}]
  return [expr {$origin + int($sites) * $site}]
}

# Take ranges out of a row's free intervals
# An edge cut by a keep-out needs no free site beside it.
proc spare_subtract {intervals blocked origin site} {
  set result {}
  foreach interval $intervals {
    set pieces [list $interval]
    foreach range $blocked {
      lassign $range r1 r2
      set next {}
      foreach piece $pieces {
        lassign $piece a b low high
        if {$r2 <= $a || $r1 >= $b} {
          lappend next $piece
          continue
        }
        if {$r1 > $a} { lappend next [list $a $r1 $low [expr {min($high, $r1)}]] }
        if {$r2 < $b} { lappend next [list $r2 $b [expr {max($low, $r2)}] $high] }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece a b low high
      set a [spare_snap $a $origin $site up]
      set b [spare_snap $b $origin $site down]
      set low [spare_snap $low $origin $site up]
      set high [spare_snap $high $origin $site down]
      if {$b > $a} { lappend result [list $a $b $low $high] }
    }
  }
  return $result
}

# Split a free interval around a placed cell
# The new cell is a spare, so the pieces need no free site on the side that faces it.
proc spare_split {interval cell_x width} {
  lassign $interval a b low high
  set pieces {}
  if {$cell_x > $a} { lappend pieces [list $a $cell_x [expr {min($low, $cell_x)}] $cell_x] }
  set right [expr {$cell_x + $width}]
  if {$right < $b} { lappend pieces [list $right $b $right [expr {max($high, $right)}]] }
  return $pieces
}

# Give the spans of a free interval that a cell may use, each with its cost in distance
# Without padding a cell may also stand beside the design's cells, at the given cost.
proc spare_spans {interval padded penalty} {
  lassign $interval a b low high
  set spans [list [list $low $high 0]]
  if {!$padded} { lappend spans [list $a $b $penalty] }
  return $spans
}

# Give the places where a group's flop fits, nearest a grid point first
# Each free interval long enough gives the place in it nearest the point, as
# {distance row_index row_y x}.
proc spare_flop_places {free_name row_ys row_height origin site width x y reach padded penalty} {
  upvar 1 $free_name free
  set places {}
  set index 0
  foreach row_y $row_ys {
    set dy [expr {$row_y + $row_height / 2.0 - $y}]
    if {abs($dy) <= $reach} {
      foreach interval $free($row_y) {
        foreach span [spare_spans $interval $padded $penalty] {
          lassign $span a b cost
          if {$b - $a < $width || $b < $x - $reach || $a > $x + $reach} continue
          set flop_x [spare_snap [expr {$x - $width / 2.0}] $origin $site down]
          set flop_x [expr {min(max($flop_x, $a), $b - $width)}]
          set distance [expr {hypot($flop_x + $width / 2.0 - $x, $dy)}]
          if {$distance <= $reach} { lappend places [list [expr {$distance + $cost}] $index $row_y $flop_x] }
        }
      }
    }
    incr index
  }
  return [lsort -real -index 0 $places]
}

# Pack one group's cells into free sites
# The flop, the widest cell, stands at a given place. Every other cell, widest first, takes the
# free place nearest the grid point among the given rows, within half the box width of the
# flop's centre. Gives {cell x row_y} for each cell, or an empty list when one does not fit.
proc spare_pack {free_name cells x y flop_row flop_x window_rows half_width row_height padded penalty} {
  upvar 1 $free_name free
  set flop_width [lindex $cells 0 1]
  set centre [expr {$flop_x + $flop_width / 2}]
  set local [dict create]
  foreach row_y $window_rows {
    set kept {}
    foreach interval $free($row_y) {
      lassign $interval a b
      if {$b <= $centre - $half_width || $a >= $centre + $half_width} continue
      if {$row_y == $flop_row && $a <= $flop_x && $b >= $flop_x + $flop_width} {
        lappend kept {*}[spare_split $interval $flop_x $flop_width]
      } else {
        lappend kept $interval
      }
    }
    dict set local $row_y $kept
  }
  set placed [list [list [lindex $cells 0 0] $flop_x $flop_row]]
  foreach cell [lrange $cells 1 end] {
    lassign $cell name width origin site
    set best ""
    set best_cost 1e30
    set want [spare_snap [expr {$x - $width / 2.0}] $origin $site down]
    dict for {row_y intervals} $local {
      set dy [expr {$row_y + $row_height / 2.0 - $y}]
      set position 0
      foreach interval $intervals {
        foreach span [spare_spans $interval $padded $penalty] {
          lassign $span a b extra
          set low [spare_snap [expr {max($a, $centre - $half_width)}] $origin $site up]
          set high [spare_snap [expr {min($b, $centre + $half_width) - $width}] $origin $site down]
          if {$high < $low} continue
          set cell_x [expr {min(max($want, $low), $high)}]
          set cost [expr {hypot($cell_x + $width / 2.0 - $x, $dy) + $extra}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row_y $position $cell_x]
          }
        }
        incr position
      }
    }
    if {$best eq ""} { return {} }
    lassign $best row_y position cell_x
    set intervals [dict get $local $row_y]
    set pieces [spare_split [lindex $intervals $position] $cell_x $width]
    dict set local $row_y [lreplace $intervals $position $position {*}$pieces]
    lappend placed [list $name $cell_x $row_y]
  }
  return $placed
}

# Take placed cells out of the free sites
proc spare_take {free_name widths placed} {
  upvar 1 $free_name free
  foreach item $placed {
    lassign $item name cell_x row_y
    set width [dict get $widths $name]
    set kept {}
    foreach interval $free($row_y) {
      lassign $interval a b
      if {$cell_x >= $a && $cell_x + $width <= $b} {
        lappend kept {*}[spare_split $interval $cell_x $width]
      } else {
        lappend kept $interval
      }
    }
    set free($row_y) $kept
  }
}

# Give the farthest distance from a point to the centre of a placed cell
proc spare_reach {widths placed x y row_height} {
  set reach 0.0
  foreach item $placed {
    lassign $item name cell_x row_y
    set dx [expr {$cell_x + [dict get $widths $name] / 2.0 - $x}]
    set dy [expr {$row_y + $row_height / 2.0 - $y}]
    set reach [expr {max($reach, hypot($dx, $dy))}]
  }
  return $reach
}

# Give the farthest distance between any of some points and the centre of any placed cell
proc spare_cover {widths placed points row_height} {
  set far 0.0
  foreach item $placed {
    lassign $item name cell_x row_y
    set cx [expr {$cell_x + [dict get $widths $name] / 2.0}]
    set cy [expr {$row_y + $row_height / 2.0}]
    foreach point $points {
      lassign $point px py
      set far [expr {max($far, hypot($cx - $px, $cy - $py))}]
    }
  }
  return $far
}

# Give the distance from each served cell to its nearest whole group
# A cell's distance to a group is the largest distance from the cell's centre to the centre of
# a cell of the group. Gives {worst far}, where far lists the cells beyond the limit as {x y}.
proc spare_coverage {groups served widths row_height bin limit} {
  array set binned {}
  foreach group $groups {
    set centres {}
    set sx 0.0
    set sy 0.0
    foreach item [lindex $group 4] {
      lassign $item name cell_x row_y
      set cx [expr {$cell_x + [dict get $widths $name] / 2.0}]
      set cy [expr {$row_y + $row_height / 2.0}]
      lappend centres [list $cx $cy]
      set sx [expr {$sx + $cx}]
      set sy [expr {$sy + $cy}]
    }
    set gx [expr {$sx / [llength $centres]}]
    set gy [expr {$sy / [llength $centres]}]
    set radius 0.0
    foreach centre $centres {
      lassign $centre cx cy
      set radius [expr {max($radius, hypot($cx - $gx, $cy - $gy))}]
    }
    lappend binned([expr {int($gx / $bin)}],[expr {int($gy / $bin)}]) [list $gx $gy $radius $centres]
  }
  set worst 0.0
  set far {}
  foreach point $served {
    lassign $point px py
    set bx [expr {int($px / $bin)}]
    set by [expr {int($py / $bin)}]
    set ordered {}
    for {set i [expr {$bx - 2}]} {$i <= $bx + 2} {incr i} {
      for {set j [expr {$by - 2}]} {$j <= $by + 2} {incr j} {
        if {![info exists binned($i,$j)]} continue
        foreach group $binned($i,$j) {
          lassign $group gx gy
          lappend ordered [list [expr {hypot($px - $gx, $py - $gy)}] {*}$group]
        }
      }
    }
    set best 1e30
    foreach group [lsort -real -index 0 $ordered] {
      lassign $group distance gx gy radius centres
      if {$distance - $radius >= $best} break
      set reach 0.0
      foreach centre $centres {
        lassign $centre cx cy
        set reach [expr {max($reach, hypot($px - $cx, $py - $cy))}]
      }
      set best [expr {min($best, $reach)}]
    }
    set worst [expr {max($worst, $best)}]
    if {$best > $limit} { lappend far $point }
  }
  return [list $worst $far]
}

# Give each far cell to its nearest grid point
# Adds the cells to a dict from column,row to the cells that the point's group must serve.
proc spare_give_targets {targets_name far point_at first_x first_y pitch_x pitch_y} {
  upvar 1 $targets_name targets
  foreach cell $far {
    lassign $cell cx cy
    set near_column [expr {round(($cx - $first_x) / $pitch_x)}]
    set near_row [expr {round(($cy - $first_y) / $pitch_y)}]
    set nearest ""
    set nearest_distance 1e30
    for {set column [expr {$near_column - 2}]} {$column <= $near_column + 2} {incr column} {
      for {set row [expr {$near_row - 2}]} {$row <= $near_row + 2} {incr row} {
        if {![dict exists $point_at $column,$row]} continue
        lassign [dict get $point_at $column,$row] x y
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $column,$row
          set nearest_distance $distance
        }
      }
    }
    if {$nearest eq ""} continue
    if {![dict exists $targets $nearest] || $cell ni [dict get $targets $nearest]} { dict lappend targets $nearest $cell }
  }
}

# Find the best packing of a group near a grid point
# The places where the flop fits are tried nearest first, each with the box of rows nearest the
# grid point. The packing kept is the one whose farthest cell lies nearest the point, or, where
# the group must serve some decoder or readout cells, nearest the farthest of them. Gives
# {cost reach placed}, or an empty list.
proc spare_group_near {free_name row_ys row_height packing widths x y targets reach_limit tries box_rows half_width padded penalty} {
  upvar 1 $free_name free
  lassign [lindex $packing 0] - flop_width origin site
  set places [spare_flop_places free $row_ys $row_height $origin $site $flop_width $x $y $reach_limit $padded $penalty]
  set best {}
  foreach place [lrange $places 0 [expr {$tries - 1}]] {
    lassign $place distance index flop_row flop_x
    set last_start [expr {max(0, min($index, [llength $row_ys] - $box_rows))}]
    set chosen $last_start
    set chosen_gap 1e30
    for {set start [expr {max(0, $index - $box_rows + 1)}]} {$start <= $last_start} {incr start} {
      set gap [expr {abs([lindex $row_ys $start] + $box_rows * $row_height / 2.0 - $y)}]
      if {$gap < $chosen_gap} {
        set chosen $start
        set chosen_gap $gap
      }
    }
    set window [lrange $row_ys $chosen [expr {$chosen + $box_rows - 1}]]
    set placed [spare_pack free $packing $x $y $flop_row $flop_x $window $half_width $row_height $padded $penalty]
    if {![llength $placed]} continue
    set reach [spare_reach $widths $placed $x $y $row_height]
    if {$reach > $reach_limit} continue
    set cost [expr {[llength $targets] ? [spare_cover $widths $placed $targets $row_height] : $reach}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $reach $placed] }
  }
  return $best
}

# Place the spare groups in place of filler cells
# Options, lengths in um:
#   -pitch_x, -pitch_y  grid pitch
#   -box_width, -box_rows  box around the flop's centre, in the rows nearest the grid point,
#     that holds the rest of its group
#   -reach  a group keeps a free site from the design's cells unless that puts one of its cells
#     farther than this from its grid point
#   -abut_cost  distance that a place beside a cell of the design costs when it is allowed
#   -reach_limit  farthest that a group's cell may lie from its grid point
#   -tries  places for the flop tried for each group
#   -served, -cover, -passes  cells that must have a whole group near them, the distance
#     wanted, and the most packing passes
#   -room  served distance after the passes beyond which groups are packed among the design
#     cells, for spares_make_room to move them aside; empty for never
#   -halo  macro keep-out
#   -trunk_side  clearance beside a trunk cell, which also keeps the rows above and below clear
#   -tie_loads  most inputs on one tie cell
# Gives the new instances. The groups are FIRM, so that a later legalization leaves them where
# the grid put them, and dont_touch with their tie nets.
proc spares_place {args} {
  set options [dict merge {-pitch_x 61.92 -pitch_y 69.72 -box_width 48.0 -box_rows 8 -reach 25.0
    -reach_limit 100.0 -abut_cost 5.0 -tries 12 -cover 70.0 -passes 3 -room {}
    -served {u_plane_*/u_decoder/* u_plane_*/u_readout/* eco1_?_*} -halo 10.0 -trunk_side 2.4 -tie_loads 7} $args]
  set started [clock milliseconds]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spares: the block has spare cells already ([$inst getName])" }
  }

  # Find the supply nets
  set supplies [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { dict lappend supplies [$net getSigType] $net }
  }
  foreach type {POWER GROUND} {
    if {![dict exists $supplies $type] || [llength [dict get $supplies $type]] != 1} {
      error "spares: the block needs exactly one $type net"
    }
  }

  # Collect the rows and the fillers
  set rows [$block getRows]
  set site [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set origin [[[lindex $rows 0] getBBox] xMin]
  array set segments {}
  array set orient {}
  foreach row $rows {
    set box [$row getBBox]
    if {([$box xMin] - $origin) % $site} { error "spares: row [$row getName] is off the site grid" }
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
    set orient([$box yMin]) [$row getOrient]
  }
  array set fills {}
  array set fill_index {}
  set fill_bin [expr {20 * $dbu}]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend fills([$box yMin]) [list [$box xMin] [$box xMax]]
    lappend fill_index([$box yMin],[expr {[$box xMin] / $fill_bin}]) $inst
  }

  # Merge the fillers of each row into free intervals, less the keep-outs
  set floorplan [spare_floorplan [dict get $options -halo]]
  set trunk_boxes [spare_trunk_boxes [dict get $options -trunk_side]]
  set blocked_boxes [concat [dict get $floorplan keepouts] $trunk_boxes]
  array set free {}
  set row_ys [lsort -integer [array names segments]]
  foreach row_y $row_ys {
    set runs {}
    if {[info exists fills($row_y)]} {
      foreach fill [lsort -integer -index 0 $fills($row_y)] {
        lassign $fill a b
        if {[llength $runs] && [lindex $runs end 1] == $a} {
          lset runs end 1 $b
        } else {
          lappend runs [list $a $b]
        }
      }
    }
    set intervals {}
    foreach run $runs {
      lassign $run a b
      set low [expr {$a + $site}]
      set high [expr {$b - $site}]
      foreach segment $segments($row_y) {
        if {$a == [lindex $segment 0]} { set low $a }
        if {$b == [lindex $segment 1]} { set high $b }
      }
      lappend intervals [list $a $b $low $high]
    }
    set blocked {}
    foreach box $blocked_boxes {
      lassign $box x1 y1 x2 y2
      if {$row_y < $y2 && $row_y + $row_height > $y1} { lappend blocked [list $x1 $x2] }
    }
    set free($row_y) [spare_subtract $intervals $blocked $origin $site]
  }
  puts [format "spares: %d rows, %d keep-outs, %d trunk cells kept clear by %.2f um and a row" \
    [llength $row_ys] [llength [dict get $floorplan keepouts]] [llength $trunk_boxes] [dict get $options -trunk_side]]

  # List the cells of a group, widest first, and the inputs of each tie polarity
  set cells {}
  set ties [dict create]
  foreach entry [spare_group_cells] {
    lassign $entry master_name count tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set base [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list ${base}_$n $master]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          dict lappend ties $tie [list ${base}_$n [$mterm getName]]
        }
      }
    }
  }
  set tie_loads [dict get $options -tie_loads]
  foreach {tie master_name} {low sg13g2_tielo high sg13g2_tiehi} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set count [expr {([llength [dict get $ties $tie]] + $tie_loads - 1) / $tie_loads}]
    for {set n 0} {$n < $count} {incr n} { lappend cells [list [string range $master_name 7 end]_$n $master] }
  }
  set packing {}
  set widths [dict create]
  foreach cell $cells {
    lassign $cell name master
    lappend packing [list $name [$master getWidth] $origin $site]
    dict set widths $name [$master getWidth]
  }
  set packing [lsort -integer -decreasing -index 1 $packing]
  if {![string match sdfrbpq_* [lindex $packing 0 0]]} { error "spares: the flop is not the widest cell of a group" }

  # Lay the grid over the core
  # Columns are centred on the core's width, and rows on the lowest channel's height, so that
  # with a pitch that divides the distance between channels every channel is served alike.
  set pitch_x [expr {round([dict get $options -pitch_x] * $dbu)}]
  set pitch_y [expr {round([dict get $options -pitch_y] * $dbu)}]
  lassign [dict get $floorplan core] core_x1 core_y1 core_x2 core_y2
  lassign [spare_grid_line $core_x1 $core_x2 $pitch_x] first_x steps_x
  lassign [lindex [dict get $floorplan channels] 0] channel_y1 channel_y2
  lassign [spare_grid_line $channel_y1 $channel_y2 $pitch_y] first_y
  set first_y [expr {$first_y - floor(($first_y - $core_y1) / $pitch_y) * $pitch_y}]
  set half_width [expr {round([dict get $options -box_width] * $dbu / 2)}]
  set box_rows [dict get $options -box_rows]
  set reach_wanted [expr {[dict get $options -reach] * $dbu}]
  set reach_limit [expr {[dict get $options -reach_limit] * $dbu}]
  set tries [dict get $options -tries]
  set penalty [expr {[dict get $options -abut_cost] * $dbu}]
  set flop_width [lindex $packing 0 1]

  # List the grid points in the logic regions
  set points {}
  set skipped 0
  for {set column 0} {$column <= $steps_x} {incr column} {
    set x [expr {round($first_x + $column * $pitch_x)}]
    for {set row 0} {$first_y + $row * $pitch_y < $core_y2} {incr row} {
      set y [expr {round($first_y + $row * $pitch_y)}]
      if {[spare_overlaps [dict get $floorplan keepouts] $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        incr skipped
        continue
      }
      set places [spare_flop_places free $row_ys $row_height $origin $site $flop_width $x $y $reach_limit 0 0]
      lappend points [list [llength $places] $column $row $x $y]
    }
  }

  # Find the cells that the groups must serve
  set served {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern [dict get $options -served] {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend served [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        break
      }
    }
  }
  if {![llength $served]} { error "spares: no cell matches [dict get $options -served]" }
  set point_at [dict create]
  foreach point $points {
    lassign $point - column row x y
    dict set point_at $column,$row [list $x $y]
  }

  # Pack a group at every grid point, in passes
  # A group keeps a free site from every cell of the design where it can. Where that would put
  # a cell farther from the grid point than the wanted reach, its cells may stand beside the
  # design's cells, as the placer's own cells would without padding, if that brings it nearer.
  # The grid points with the fewest places for a flop go first. After each pass the served
  # cells whose nearest whole group lies beyond the wanted cover are given to their nearest
  # grid point, and the next pass packs those points first, each to serve its cells.
  set free_start [array get free]
  set targets [dict create]
  set kept {}
  set cover_wanted [expr {[dict get $options -cover] * $dbu}]
  for {set pass 1} {$pass <= [dict get $options -passes]} {incr pass} {
    array unset free
    array set free $free_start
    set ordered {}
    foreach point $points {
      lassign $point places column row
      set first [expr {[dict exists $targets $column,$row] ? -[llength [dict get $targets $column,$row]] : $places}]
      lappend ordered [list $first {*}[lrange $point 1 end]]
    }
    set groups {}
    set reaches {}
    set beside 0
    set dropped 0
    foreach point [lsort -integer -index 0 $ordered] {
      lassign $point - column row x y
      set points_served [expr {[dict exists $targets $column,$row] ? [dict get $targets $column,$row] : {}}]
      set wanted [expr {[llength $points_served] ? $cover_wanted : $reach_wanted}]
      set found [spare_group_near free $row_ys $row_height $packing $widths $x $y $points_served $reach_limit $tries $box_rows $half_width 1 0]
      if {![llength $found] || [lindex $found 0] > $wanted} {
        set close [spare_group_near free $row_ys $row_height $packing $widths $x $y $points_served $reach_limit $tries $box_rows $half_width 0 $penalty]
        if {[llength $close] && (![llength $found] || [lindex $close 0] < [lindex $found 0])} {
          set found $close
          incr beside
        }
      }
      # Look twice as far for a point in a crowded corner
      # Only a point with no room within the limit takes this, so every other point keeps its place.
      if {![llength $found]} {
        set found [spare_group_near free $row_ys $row_height $packing $widths $x $y $points_served [expr {2 * $reach_limit}] $tries $box_rows $half_width 0 $penalty]
        if {[llength $found]} {
          puts [format "spares: group %d_%d placed %.1f um from its point, past the %.1f um limit" $column $row \
            [expr {[lindex $found 1] / $dbu}] [dict get $options -reach_limit]]
        }
      }
      # A later pass packs the targeted points first, which can take the last free runs near a
      # crowded point that the first pass placed. Such a pass is dropped, and the best earlier
      # pass stands. Only the first pass has no pass to fall back on.
      if {![llength $found] && $pass > 1} {
        puts [format "spares: pass %d left group %d_%d without room within %.1f um of %.2f %.2f, so the passes end" \
          $pass $column $row [expr {2 * [dict get $options -reach_limit]}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set dropped 1
        break
      }
      if {![llength $found]} {
        error [format "spares: no room for group %d_%d within %.1f um of %.2f %.2f" $column $row \
          [expr {2 * [dict get $options -reach_limit]}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      lassign $found cost reach placed
      spare_take free $widths $placed
      lappend reaches [expr {$reach / $dbu}]
      lappend groups [list $column $row $x $y $placed]
    }
    if {$dropped} break
    lassign [spare_coverage $groups $served $widths $row_height [expr {100 * $dbu}] $cover_wanted] worst far
    puts [format "spares: pass %d, %d groups beside design cells, farthest served cell %.2f um from a whole group, %d beyond %.1f um" \
      $pass $beside [expr {$worst / $dbu}] [llength $far] [dict get $options -cover]]
    if {![llength $kept] || $worst < [lindex $kept 0]} { set kept [list $worst $groups $reaches $beside] }
    if {![llength $far]} break

    spare_give_targets targets $far $point_at $first_x $first_y $pitch_x $pitch_y
  }
  lassign $kept worst groups reaches beside

  # Pack groups among the design cells where the passes leave a cell beyond the room limit
  # Near some served cells no free run is as long as the flop, so the groups there spread over
  # their box or stand aside. The grid point nearest each cell beyond the wanted cover then packs
  # its group as if the rows held only the trunk cells and the other groups, and spares_make_room
  # moves the design cells aside once the fillers are gone. Only those groups change.
  if {[dict get $options -room] ne "" && $worst > [dict get $options -room] * $dbu} {
    # A packed group can leave cells that its grid place served, so the step runs in rounds.
    # Each round gives the cells still beyond the wanted cover to their nearest grid points as
    # well, and packs every point given cells so far again, from rows that hold only the trunk
    # cells and the other groups.
    set room_targets [dict create]
    for {set room_round 1} {$room_round <= 3 && $worst > [dict get $options -room] * $dbu} {incr room_round} {
      lassign [spare_coverage $groups $served $widths $row_height [expr {100 * $dbu}] $cover_wanted] - far
      spare_give_targets room_targets $far $point_at $first_x $first_y $pitch_x $pitch_y
      array unset room
      foreach row_y $row_ys {
        set intervals [lmap segment $segments($row_y) {list {*}$segment {*}$segment}]
        set blocked {}
        foreach box $blocked_boxes {
          lassign $box x1 y1 x2 y2
          if {$row_y < $y2 && $row_y + $row_height > $y1} { lappend blocked [list $x1 $x2] }
        }
        set room($row_y) [spare_subtract $intervals $blocked $origin $site]
      }
      foreach group $groups {
        lassign $group column row
        if {![dict exists $room_targets $column,$row]} { spare_take room $widths [lindex $group 4] }
      }
      dict for {key points_served} $room_targets {
        set index [lsearch -exact [lmap group $groups {format %d,%d {*}[lrange $group 0 1]}] $key]
        lassign [lindex $groups $index] column row x y
        set found [spare_group_near room $row_ys $row_height $packing $widths $x $y $points_served $reach_limit $tries $box_rows $half_width 1 0]
        if {![llength $found]} {
          error [format "spares: no room for group %d_%d among the design cells near %.2f %.2f" $column $row \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        lassign $found cost reach placed
        spare_take room $widths $placed
        lset groups $index 4 $placed
        lset reaches $index [expr {$reach / $dbu}]
        puts [format "spares: group %d_%d packed among the design cells for %d cells, farthest of them %.2f um from it" \
          $column $row [llength $points_served] [expr {$cost / $dbu}]]
      }
      lassign [spare_coverage $groups $served $widths $row_height [expr {100 * $dbu}] $cover_wanted] worst far
      puts [format "spares: round %d, %d groups among the design cells, farthest served cell %.2f um from a whole group, %d beyond %.1f um" \
        $room_round [dict size $room_targets] [expr {$worst / $dbu}] [llength $far] [dict get $options -cover]]
    }
  }
  set reaches [lsort -real $reaches]
  puts [format "spares: %d groups on a grid of %.2f x %.2f um, %d grid points in keep-outs, %d groups beside design cells" \
    [llength $groups] [dict get $options -pitch_x] [dict get $options -pitch_y] $skipped $beside]
  set far_groups 0
  foreach reach $reaches { if {$reach > [dict get $options -reach]} { incr far_groups } }
  puts [format "spares: farthest cell from its grid point %.2f um in the median group, %.2f um at most, %d groups beyond %.1f um" \
    [lindex $reaches [expr {[llength $reaches] / 2}]] [lindex $reaches end] $far_groups [dict get $options -reach]]
  puts [format "spares: farthest served cell %.2f um from a whole group" [expr {$worst / $dbu}]]

  # Remove the fillers under the groups
  set removed [dict create]
  foreach group $groups {
    foreach item [lindex $group 4] {
      lassign $item name cell_x row_y
      set width [dict get $widths $name]
      for {set bin [expr {$cell_x / $fill_bin - 1}]} {$bin <= ($cell_x + $width) / $fill_bin} {incr bin} {
        if {![info exists fill_index($row_y,$bin)]} continue
        foreach fill $fill_index($row_y,$bin) {
          if {[dict exists $removed $fill]} continue
          set box [$fill getBBox]
          if {[$box xMin] < $cell_x + $width && [$box xMax] > $cell_x} { dict set removed $fill 1 }
        }
      }
    }
  }
  foreach fill [dict keys $removed] { odb::dbInst_destroy $fill }

  # Create, place and tie each group
  set power [lindex [dict get $supplies POWER] 0]
  set ground [lindex [dict get $supplies GROUND] 0]
  set created {}
  set regions [dict create]
  foreach group $groups {
    lassign $group column row x y placed
    set prefix spare_${column}_$row
    dict incr regions [spare_region $floorplan $x $y]
    set group_insts [dict create]
    foreach item $placed {
      lassign $item name cell_x row_y
      set master [lindex $cells [lsearch -exact -index 0 $cells $name] 1]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient($row_y)
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      foreach term [$inst getITerms] {
        switch [[$term getMTerm] getSigType] {
          POWER { $term connect $power }
          GROUND { $term connect $ground }
        }
      }
      dict set group_insts $name $inst
      lappend created $inst
    }

    # Share the inputs of each polarity among its tie cells
    set nets {}
    # A tie cell and its net take different names, because a SPEF reader takes a node of a net
    # for a pin where an instance has the net's name.
    foreach {tie output cell} {low L_LO tielo high L_HI tiehi} {
      set loads [dict get $ties $tie]
      set count [expr {([llength $loads] + $tie_loads - 1) / $tie_loads}]
      set tie_nets {}
      for {set n 0} {$n < $count} {incr n} {
        set net [odb::dbNet_create $block ${prefix}_${tie}_$n]
        [[dict get $group_insts ${cell}_$n] findITerm $output] connect $net
        lappend tie_nets $net
      }
      set n 0
      foreach load $loads {
        lassign $load name pin
        [[dict get $group_insts $name] findITerm $pin] connect [lindex $tie_nets [expr {$n % $count}]]
        incr n
      }
      lappend nets {*}$tie_nets
    }

    # Mark the group dont_touch once it is connected
    # The database refuses to change the connections of a dont_touch instance or net, so a
    # later change lifts the marks of the cells and nets that it takes.
    dict for {name inst} $group_insts { $inst setDoNotTouch 1 }
    foreach net $nets { $net setDoNotTouch 1 }
  }
  set area 0.0
  foreach inst $created {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts "spares: groups by region: [join [lmap {region count} $regions {format "%s %d" $region $count}] {, }]"
  puts [format "spares: %d cells of %.0f um2 in %d groups, %d fillers removed, in %.1f s" [llength $created] $area \
    [llength $groups] [dict size $removed] [expr {([clock milliseconds] - $started) / 1000.0}]]
  return $created
}

# Move the design cells off the spare groups
# A group packed among the design cells is FIRM, and the trunk cells are held FIRM too, because
# the tree stage put their pins clear of the supply via columns. Detailed placement runs without
# padding, since with it every design cell that abuts a group moves too, and the legalization
# after the repairs pads the cells again. Nothing moves where no design cell lies under a group.
proc spares_make_room {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {20 * $dbu}]
  array set spare_index {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      lappend spare_index([$box yMin],$i) [list [$box xMin] [$box xMax]]
    }
  }

  # Find the design cells under the groups
  set under 0
  set design {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lappend design [list $inst {*}[$inst getLocation]]
    set box [$inst getBBox]
    set hit 0
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && !$hit} {incr i} {
      if {![info exists spare_index([$box yMin],$i)]} continue
      foreach range $spare_index([$box yMin],$i) {
        lassign $range x1 x2
        if {[$box xMin] < $x2 && [$box xMax] > $x1} { set hit 1 }
      }
    }
    incr under $hit
  }
  if {!$under} {
    puts "spares: no design cell under a group"
    return 0
  }

  # Legalize with the trunk cells and the groups in place
  set trunk_cells {}
  foreach port {core_clk fab_clk} {
    foreach net [dict get [clock_network $port] trunk] {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
          lappend trunk_cells $inst
        }
      }
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $trunk_cells { $inst setPlacementStatus PLACED }

  # Report how far the design cells moved
  set moved 0
  set largest 0.0
  foreach item $design {
    lassign $item inst x y
    lassign [$inst getLocation] new_x new_y
    if {$new_x == $x && $new_y == $y} continue
    incr moved
    set largest [expr {max($largest, abs($new_x - $x) + abs($new_y - $y))}]
  }
  puts [format "spares: %d design cells under the groups, %d design cells moved by up to %.2f um, %d trunk cells held" \
    $under $moved [expr {$largest / $dbu}] [llength $trunk_cells]]
  return $moved
}
