# Clock network walk

# Tell whether a cell has a signal output
# Antenna diodes have none, and are neither clock cells nor sinks.
proc has_output {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { return 1 }
  }
  return 0
}

# Tell whether the clock passes through a cell
# Buffers, inverters and clock gates pass it on. Registers and macros are its sinks.
proc passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![has_output $inst]} { return 0 }
  if {[string match sg13g2_*lgcp_* [$master getName]]} { return 1 }
  return [expr {![$master isSequential]}]
}

# Walk a clock from its port down to the sinks
# Gives a dict: trunk (nets that feed a clock cell), leaf (nets that feed only sinks), cells,
# and sinks as {instance/pin group}, where group is the nearest tap above the sink.
proc clock_network {port_name} {
  set block [ord::get_db_block]
  set port_net [$block findNet $port_name]
  if {$port_net eq "NULL"} { error "clock network: no net on port $port_name" }
  set trunk {}
  set leaf {}
  set cells {}
  set sinks {}
  set frontier [list [list $port_net $port_name]]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net group
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set feeds_cell 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[passes_clock $inst]} {
          set feeds_cell 1
          lappend cells $inst
          set below $group
          if {[regexp {_tap\d+$} [$inst getName]] || $group eq $port_name} { set below [$inst getName] }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] $below] }
          }
        } elseif {[[$inst getMaster] isBlock] || [has_output $inst]} {
          lappend sinks [list [$inst getName]/[[$term getMTerm] getName] $group]
        }
      }
      if {$feeds_cell} { lappend trunk $net } else { lappend leaf $net }
    }
    set frontier $next
  }
  return [dict create trunk $trunk leaf $leaf cells $cells sinks $sinks]
}

# Give the x ranges of the supply via columns, in database units
# Each TopMetal1 strap has a via stack down to every Metal1 rail, whose pads on Metal2 to
# Metal5 form a column that a trunk wire on Metal4 cannot cross and a via stack cannot stand in.
proc supply_columns {} {
  set block [ord::get_db_block]
  # Vias over the macros belong to their own grids, which no standard cell reaches
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - 5000}] [expr {[$box yMin] - 5000}] [expr {[$box xMax] + 5000}] [expr {[$box yMax] + 5000}]]
    }
  }
  set ranges {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] ox oy
        set over_macro 0
        foreach macro $macros {
          lassign $macro mx1 my1 mx2 my2
          if {$ox >= $mx1 && $ox <= $mx2 && $oy >= $my1 && $oy <= $my2} { set over_macro 1; break }
        }
        if {$over_macro} continue
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni {Metal2 Metal3 Metal4 Metal5}} continue
          lappend ranges [list [expr {$ox + [$via_box xMin]}] [expr {$ox + [$via_box xMax]}]]
        }
      }
    }
  }
  # Merge the ranges that overlap, and keep those with a via at many rails
  set columns {}
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range x1 x2
    if {[llength $columns] && $x1 <= [lindex $columns end 1]} {
      lassign [lindex $columns end] c1 c2 count
      lset columns end [list $c1 [expr {max($c2, $x2)}] [expr {$count + 1}]]
    } else {
      lappend columns [list $x1 $x2 1]
    }
  }
  set found {}
  foreach column $columns {
    lassign $column x1 x2 count
    if {$count >= 20} { lappend found [list $x1 $x2] }
  }
  return $found
}

# Give the cells with a trunk pin within a margin of a supply via column
# Gives a dict from instance name to its trunk pins' x ranges.
proc trunk_pins_near_columns {columns margin} {
  set found [dict create]
  set pins [dict create]
  foreach port {core_clk fab_clk} {
    foreach net [dict get [clock_network $port] trunk] {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$term getBBox]
        dict lappend pins [$inst getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {name ranges} $pins {
    if {[ranges_near_columns $ranges $columns $margin 0]} { dict set found $name $ranges }
  }
  return $found
}

# Tell whether any range, shifted by dx, comes within a margin of a column
proc ranges_near_columns {ranges columns margin dx} {
  foreach range $ranges {
    lassign $range p1 p2
    foreach column $columns {
      lassign $column x1 x2
      if {$p2 + $dx > $x1 - $margin && $p1 + $dx < $x2 + $margin} { return 1 }
    }
  }
  return 0
}
