# Global placement and design repair

source flow/libraries.tcl
source flow/settings.tcl
read_db $::env(FLOW_DIR)/3_pdn.odb
read_sdc constraints/rbd_func.sdc
source flow/layer_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Remove the synthesis buffers
# ABC buffers high-fanout nets before any placement, so the resizer buffers them again from it.
remove_buffers

# Buffer the ports
# Test controls under case analysis are skipped by buffer_ports, so they are left to repair_design.
buffer_ports -inputs -outputs

# Keep the SRAM read data nets out of every repair
# Each capture register moves to its macro's pins below, so a long read data net here is not
# the routed one. A buffer that a repair puts on one breaks the rule that a read data pin feeds
# one register alone. The timing-driven placement keeps its own repairs, so the nets are marked
# before it.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[string match *_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 1 }
  }
}

# Spread the cells
# Placement is timing driven on the functional mode. The scan enable is held at 0 there by
# case analysis, so the chains that are stitched after this stage do not steer it.
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding -timing_driven
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# repair_design skips a net that case analysis holds, which left test_mode with 12 loads and
# 1.07 ns of slew at the plane clock gates, so the test controls are freed for the repair.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_design_area

# Place registers at their pins
# The SRAM read path has about 0.6 ns of slack, so each capture register is moved to the rows
# nearest its DOUT pin. Port registers that the placer left over 100 um from their pins go
# next to them with their port buffers. Detailed placement legalizes the moved cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding [expr {$place_padding * $site_width}]
set search_height [expr {round(80 * $dbu)}]
set port_limit [expr {round(100 * $dbu)}]

# Collect the row spans that placement blockages leave free
set span_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece x1 x2
      if {[$cut xMax] <= $x1 || [$cut xMin] >= $x2} {
        lappend kept $piece
        continue
      }
      if {[$cut xMin] > $x1} { lappend kept [list $x1 [$cut xMin]] }
      if {[$cut xMax] < $x2} { lappend kept [list [$cut xMax] $x2] }
    }
    set pieces $kept
  }
  set origin [lindex [$row getOrigin] 0]
  foreach piece $pieces {
    lassign $piece x1 x2
    set x1 [expr {$origin + int(ceil(double($x1 - $origin) / $site_width)) * $site_width}]
    set x2 [expr {$origin + int(floor(double($x2 - $origin) / $site_width)) * $site_width}]
    if {$x2 <= $x1} continue
    set span($span_count) [list [$box yMin] [$box yMax] $x1 $x2 $origin [$row getOrient]]
    set taken($span_count) {}
    incr span_count
  }
}
puts "global_place: $span_count free row spans"

# Move a cell to the nearest free row position
# Cells moved here never overlap each other, padding included; other cells are left to
# detailed placement.
proc place_near {inst x y} {
  global span taken span_count padding search_height site_width
  set master [$inst getMaster]
  set width [expr {[$master getWidth] + 2 * $padding}]
  set best_cost -1
  for {set index 0} {$index < $span_count} {incr index} {
    lassign $span($index) y1 y2 x1 x2 origin orient
    set dy [expr {abs(($y1 + $y2) / 2 - $y)}]
    if {$dy > $search_height || ($best_cost >= 0 && $dy >= $best_cost)} continue
    set start $x1
    foreach interval [concat $taken($index) [list [list $x2 $x2]]] {
      lassign $interval left right
      if {$left - $start >= $width} {
        set position [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
        set position [expr {max($start, min($left - $width, $position))}]
        set cost [expr {abs($position + $width / 2 - $x) + $dy}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_cost $cost
          set best [list $index $position $y1 $orient]
        }
      }
      set start [expr {max($start, $right)}]
    }
  }
  if {$best_cost < 0} { error "global_place: no free row position near [$inst getName]" }
  lassign $best index position row_y orient
  set taken($index) [lsort -integer -index 0 [concat $taken($index) [list [list $position [expr {$position + $width}]]]]]
  $inst setOrient $orient
  $inst setLocation [expr {$position + $padding}] $row_y
  $inst setPlacementStatus PLACED
}

# Give the distance from a point to a cell's centre in microns
proc distance {inst x y} {
  global dbu
  set box [$inst getBBox]
  return [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
}

# Give a pin's centre
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find each SRAM capture register by the net of its DOUT pin
set captures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach term [$inst getITerms] {
    if {![string match *_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
    lassign [pin_centre [$term getBBox]] x y
    lappend pins [list $x $y $term]
  }
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y term
    set loads {}
    foreach load [[$term getNet] getITerms] {
      if {$load ne $term} { lappend loads $load }
    }
    set register [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$register eq "" || ![string match sg13g2_sdf* [[$register getMaster] getName]] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "global_place: [$inst getName]/[[$term getMTerm] getName] does not feed one register D pin alone"
    }
    lappend captures [list $register $x $y [$term getNet]]
  }
}

# Move the capture registers and keep logic off their nets
# Each DOUT net is marked dont-touch, so that no later repair puts a buffer between a macro and
# its register.
set before_sum 0.0
set before_max 0.0
foreach capture $captures {
  lassign $capture register x y net
  set before [distance $register $x $y]
  set before_sum [expr {$before_sum + $before}]
  set before_max [expr {max($before_max, $before)}]
  place_near $register $x $y
  $net setDoNotTouch 1
}
set after_sum 0.0
set after_max 0.0
foreach capture $captures {
  lassign $capture register x y
  set after [distance $register $x $y]
  set after_sum [expr {$after_sum + $after}]
  set after_max [expr {max($after_max, $after)}]
}
set count [llength $captures]
puts [format "global_place: %d capture registers moved to their DOUT pins, distance mean %.1f max %.1f um before, mean %.1f max %.1f um after" \
  $count [expr {$before_sum / $count}] $before_max [expr {$after_sum / $count}] $after_max]

# Give the cells of the hold loop that starts at one load of a register's output
# Each cell on the way must feed only the next one, and the last one the register's D pin.
# The result is empty when the load is not on such a loop.
proc hold_loop {register load} {
  set cells {}
  set inst $load
  for {set step 0} {$step < 4} {incr step} {
    lappend cells $inst
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set output $term }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} { return {} }
    set net [$output getNet]
    set next {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} { lappend next $term }
    }
    if {[llength $next] != 1 || [llength [$net getBTerms]]} { return {} }
    set term [lindex $next 0]
    if {[$term getInst] eq $register} {
      return [expr {[[$term getMTerm] getName] eq "D" ? $cells : {}}]
    }
    set inst [$term getInst]
  }
  return {}
}

# Give the buffers and the register between a port and its pin
# The list runs from the pin inward, and is empty unless each net on the way has one load. An
# output register may also feed its own hold or sticky loop, whose cells then move with it,
# so that only the loop's other inputs take the longer wire.
proc port_path {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set path {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set drivers {}
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { lappend drivers $term } else { lappend loads $term }
    }
    if {$input} {
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != ($depth ? 0 : 1)} { return {} }
      set inst [[lindex $loads 0] getInst]
    } else {
      if {[llength $drivers] != 1} { return {} }
      set inst [[lindex $drivers 0] getInst]
    }
    set master [[$inst getMaster] getName]
    lappend path $inst
    if {[string match sg13g2_sdf* $master]} {
      if {$input} { return $path }
      set outward [expr {$depth ? 0 : 1}]
      set loop {}
      foreach term $loads {
        set load [$term getInst]
        if {$depth && $load eq [lindex $path end-1]} {
          incr outward
          continue
        }
        set cells [hold_loop $inst $load]
        if {![llength $cells]} { return {} }
        lappend loop {*}$cells
      }
      if {$outward != 1 || ($depth && [llength [$net getBTerms]])} { return {} }
      # Each loop cell once, in the order found; sorting the cell handles would order them by
      # their addresses, which differ from run to run.
      foreach cell $loop { if {$cell ni $path} { lappend path $cell } }
      return $path
    }
    if {![string match sg13g2_buf_* $master]} { return {} }
    if {!$input && [llength $loads] + [llength [$net getBTerms]] != 1} { return {} }
    set net [[$inst findITerm [expr {$input ? "X" : "A"}]] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

# Move port registers that stand far from their pins
set moved {}
set left 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set path [port_path $bterm]
  lassign [pin_centre [[lindex [$bterm getBPins] 0] getBBox]] x y
  if {![llength $path]} {
    incr left
    continue
  }
  set register [lindex $path [lsearch -glob [lmap inst $path {[$inst getMaster] getName}] sg13g2_sdf*]]
  set before [distance $register $x $y]
  if {$before * $dbu <= $port_limit} continue
  foreach inst $path { place_near $inst $x $y }
  lappend moved [format "%s %.0f to %.0f um, %d cells" [$bterm getName] $before [distance $register $x $y] [llength $path]]
}
puts "global_place: [llength $moved] port registers moved to their pins, $left ports without a lone register"
foreach line $moved { puts "global_place:   $line" }

# Repair the nets that the moves lengthened
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_design_area

# Connect the supplies of the new buffers
global_connect

write_db $::env(FLOW_DIR)/4_1_global_place.odb
