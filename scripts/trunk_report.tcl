# Clock-trunk report

source flow/libraries.tcl
source flow/clock_network.tcl
set database $::env(CHECK_DATABASE)
set report_file [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : "$::env(BACK_DIR)/reports/clock_trunk.rpt"}]
set trunk_layers {Metal4 Metal5}
set trunk_width 0.4
set trunk_spacing 0.42
set failed 0

if {![file exists $database]} {
  puts "trunk_report: FAIL input: $database is missing"
  exit 1
}
puts "trunk_report: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance 2

# Collect the trunk nets of both clocks
set trunk_nets {}
foreach port {core_clk fab_clk} {
  lappend trunk_nets {*}[dict get [clock_network $port] trunk]
}
puts "trunk_report: [llength $trunk_nets] trunk nets"

# Give a wire's segments and vias as {kind layer x1 y1 x2 y2}
# The decoder walks the wire's paths. A segment runs between two points of one path, with the
# path's rule width and half a width of extension at each end, and a via ends it on its
# other layer.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set found {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set previous {}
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
        if {[llength $previous] && $previous ne $point} {
          lassign $previous x1 y1
          lassign $point x2 y2
          set half [expr {$width / 2}]
          lappend found [list segment [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
        set previous $point
      } \
      $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        lappend found [list via [$via getName] $x $y $x $y]
        set layer [$decoder getLayer]
        set width [$layer getWidth]
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $found
}

# Index every other wire on the trunk layers in bins of 20 um
# Supply wires count too, because the straps and via stacks share Metal4 and Metal5.
set bin [expr {20 * $dbu}]
set trunk_names [dict create]
foreach net $trunk_nets { dict set trunk_names [$net getName] 1 }
set index_count 0
proc add_to_index {net_name layer x1 y1 x2 y2} {
  global bin neighbours index_count
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      lappend neighbours($layer,$bx,$by) [list $net_name $x1 $y1 $x2 $y2]
    }
  }
  incr index_count
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          # Take a supply via's metal on each of its layers
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] origin_x origin_y
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
            add_to_index [$net getName] [$layer getName] [expr {$origin_x + [$via_box xMin]}] [expr {$origin_y + [$via_box yMin]}] \
              [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}]
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer in $trunk_layers} { add_to_index [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }
      }
    }
    continue
  }
  foreach item [wire_shapes $net] {
    lassign $item kind layer x1 y1 x2 y2
    if {$kind eq "segment" && $layer in $trunk_layers} { add_to_index [$net getName] $layer $x1 $y1 $x2 $y2 }
  }
}
puts "trunk_report: $index_count wires of other nets on [join $trunk_layers { and }] indexed"

# Give the gap between two boxes, 0 where they touch
proc box_gap {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# Count the pins of a net that its wires and vias leave apart from its largest joined group
# Each segment, via and pin shape is a node, and nodes whose metal touches on one layer are
# joined. A via joins its metal on both of its layers.
proc find_root {parent_name node} {
  upvar 1 $parent_name parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}
proc open_pins {net shapes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set nodes {}
  set node 0
  foreach item $shapes {
    lassign $item kind layer x1 y1 x2 y2
    if {$kind eq "segment"} {
      lappend nodes [list $node $layer $x1 $y1 $x2 $y2]
    } else {
      set via [$tech findVia $layer]
      if {$via eq "NULL"} { set via [$block findVia $layer] }
      if {$via eq "NULL"} { error "trunk_report: via $layer of [$net getName] is unknown" }
      foreach box [$via getBoxes] {
        set via_layer [$box getTechLayer]
        if {$via_layer eq "NULL" || [$via_layer getType] ne "ROUTING"} continue
        lappend nodes [list $node [$via_layer getName] [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] \
          [expr {$x1 + [$box xMax]}] [expr {$y1 + [$box yMax]}]]
      }
    }
    incr node
  }
  set pins {}
  foreach term [$net getITerms] {
    foreach item [$term getGeometries] {
      lassign $item layer rect
      lappend nodes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins $node
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend nodes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $node
    incr node
  }
  for {set i 0} {$i < $node} {incr i} { set parent($i) $i }
  set by_layer [dict create]
  foreach item $nodes { dict lappend by_layer [lindex $item 1] $item }
  dict for {layer items} $by_layer {
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $items $i] a - ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $items $j] b - bx1 by1 bx2 by2
        if {$bx1 > $ax2 || $ax1 > $bx2 || $by1 > $ay2 || $ay1 > $by2} continue
        set ra [find_root parent $a]
        set rb [find_root parent $b]
        if {$ra != $rb} { set parent($ra) $rb }
      }
    }
  }
  set sizes [dict create]
  foreach pin $pins { dict incr sizes [find_root parent $pin] }
  set largest [tcl::mathfunc::max {*}[dict values $sizes]]
  return [list [expr {[llength $pins] - $largest}] [llength $pins]]
}

# Judge each trunk segment
if {[catch {open $report_file w} report]} {
  puts "trunk_report: FAIL output: $report"
  exit 1
}
puts $report [format "%-44s %-7s %9s %9s %9s %9s %7s %8s %s" net layer x1 y1 x2 y2 width spacing verdict]
set segments 0
set vias 0
set bad_layer 0
set bad_width 0
set bad_spacing 0
set unrouted 0
set open_nets 0
set open_count 0
set length_on {}
foreach net $trunk_nets {
  set name [$net getName]
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    incr unrouted
    puts $report [format "%-44s %-7s unrouted FAIL" $name -]
    continue
  }
  lassign [open_pins $net $shapes] apart pin_count
  if {$apart} {
    incr open_nets
    incr open_count $apart
    puts $report [format "%-44s %-7s %d of %d pins apart from the rest FAIL open" $name - $apart $pin_count]
  }
  foreach item $shapes {
    lassign $item kind layer x1 y1 x2 y2
    if {$kind eq "via"} {
      incr vias
      continue
    }
    incr segments
    set width [expr {double(min($x2 - $x1, $y2 - $y1)) / $dbu}]
    set length [expr {double(max($x2 - $x1, $y2 - $y1)) / $dbu}]
    dict incr length_on $layer [expr {round($length)}]

    # Find the nearest other wire on the same layer
    set nearest 1e9
    if {$layer in $trunk_layers} {
      set reach [expr {round($trunk_spacing * $dbu) + 1}]
      for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
          if {![info exists neighbours($layer,$bx,$by)]} continue
          foreach other $neighbours($layer,$bx,$by) {
            lassign $other other_net ox1 oy1 ox2 oy2
            if {$other_net eq $name} continue
            set gap [box_gap $x1 $y1 $x2 $y2 $ox1 $oy1 $ox2 $oy2]
            if {$gap < $nearest} { set nearest $gap }
          }
        }
      }
    }
    set spacing [expr {$nearest / $dbu}]
    set misses {}
    if {$layer ni $trunk_layers} {
      lappend misses layer
      incr bad_layer
    }
    if {$width * $dbu < $trunk_width * $dbu - $tolerance} {
      lappend misses width
      incr bad_width
    }
    if {$nearest < $trunk_spacing * $dbu - $tolerance} {
      lappend misses spacing
      incr bad_spacing
    }
    set verdict [expr {[llength $misses] ? "FAIL [join $misses ,]" : "pass"}]
    puts $report [format "%-44s %-7s %9.2f %9.2f %9.2f %9.2f %7.3f %8s %s" $name $layer \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
      $width [expr {$nearest >= 1e9 ? "-" : [format %.3f $spacing]}] $verdict]
  }
}
close $report

# Sum up
puts "trunk_report: wrote $report_file"
dict for {layer length} $length_on { puts "trunk_report: $length um of trunk on $layer" }
puts "trunk_report: $segments segments, $vias vias, $unrouted unrouted nets"
puts "trunk_report: $bad_layer segments off Metal4 and Metal5, $bad_width under $trunk_width um wide, $bad_spacing under $trunk_spacing um from another wire"
puts "trunk_report: $open_nets nets with pins not joined by their wires and vias, $open_count pins apart"
if {$unrouted || $open_nets || $bad_layer || $bad_width || $bad_spacing || !$segments} {
  puts "trunk_report: FAIL"
  exit 1
}
puts "trunk_report: pass"
