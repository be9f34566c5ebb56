# Feed points for the IR-drop analysis

source flow/settings.tcl
set database $::env(CHECK_DATABASE)
set output [open $::env(SOURCES_FILE) w]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place the chip's TopMetal2 lines
# The chip's lines are assumed horizontal, 75.6 um apart for each net, with VSS midway between
# the VDD lines, as the block's TopMetal1 straps are across. A feed point sits where a line
# crosses a strap of its net.
set line_pitch 75.6
set first_line 13.6
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
foreach net_name {VDD VSS} offset {0.0 37.8} {
  set points {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_supply_layer} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {$core_y1 + $first_line + $offset}]} {$y < $core_y2} {set y [expr {$y + $line_pitch}]} {
        if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
  puts "power_sources: $net_name [llength $points] feed points"
  set entries [lmap point $points {format {["%s", %.2f, %.2f]} $top_supply_layer {*}$point}]
  puts $output "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
}
close $output
puts "power_sources: wrote $::env(SOURCES_FILE)"
