# Shapes around a point of a database, for a picture excerpt
#
# Writes every shape on Metal1 to Metal5 within a window around EXCERPT_XY (um), with the
# cells' outlines: one line a shape, "layer kind x1 y1 x2 y2 net", kind being trunk (a trunk
# net's wire or via pad), pin (a trunk pin), supply, signal, cell or macro. An ECO's nets
# (EXCERPT_NETS, a file of names) are of kind changed, and its cells (EXCERPT_CELLS, a file
# whose lines begin with a cell name) of kind used.

read_db $::env(CHECK_DATABASE)
source flow/trunk_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(EXCERPT_XY) cx cy
set half [expr {[info exists ::env(EXCERPT_HALF)] ? $::env(EXCERPT_HALF) : 8.0}]
set wx1 [expr {round(($cx - $half) * $dbu)}]
set wy1 [expr {round(($cy - $half) * $dbu)}]
set wx2 [expr {round(($cx + $half) * $dbu)}]
set wy2 [expr {round(($cy + $half) * $dbu)}]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set out [open $::env(EXCERPT_OUT) w]
puts $out "window [expr {$wx1 / double($dbu)}] [expr {$wy1 / double($dbu)}] [expr {$wx2 / double($dbu)}] [expr {$wy2 / double($dbu)}]"
proc emit {layer kind x1 y1 x2 y2 net} {
  global out wx1 wy1 wx2 wy2 dbu layers
  if {$layer ni $layers && $kind ni {cell macro used}} return
  if {$x2 < $wx1 || $x1 > $wx2 || $y2 < $wy1 || $y1 > $wy2} return
  puts $out [format "%s %s %.3f %.3f %.3f %.3f %s" $layer $kind [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $net]
}

proc names_in {variable} {
  set names [dict create]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { return $names }
  set in [open $::env($variable) r]
  while {[gets $in line] >= 0} {
    if {[llength $line]} { dict set names [lindex $line 0] 1 }
  }
  close $in
  return $names
}
set changed [names_in EXCERPT_NETS]
set used [names_in EXCERPT_CELLS]

set trunk [dict create]
foreach port {core_clk fab_clk} { foreach net [dict get [clock_network $port] trunk] { dict set trunk [$net getName] 1 } }
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : ([dict exists $used [$inst getName]] ? "used" : "cell")}]
  emit - $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![dict exists $trunk [$net getName]]} continue
    foreach item [$term getGeometries] {
      lassign $item layer rect
      emit [$layer getName] pin [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$net getName]
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : ([dict exists $trunk $name] ? "trunk" :
    ([dict exists $changed $name] ? "changed" : "signal"))}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] ox oy
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer eq "NULL"} continue
          emit [$layer getName] $kind [expr {$ox + [$via_box xMin]}] [expr {$oy + [$via_box yMin]}] \
            [expr {$ox + [$via_box xMax]}] [expr {$oy + [$via_box yMax]}] $name
        }
      } else {
        emit [[$box getTechLayer] getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
      }
    }
  }
  if {[$net getWire] eq "NULL"} continue
  foreach item [trunk_wire_boxes $net] {
    lassign $item layer x1 y1 x2 y2
    emit $layer $kind $x1 $y1 $x2 $y2 $name
  }
}
close $out
puts "excerpt_dump: wrote $::env(EXCERPT_OUT)"
