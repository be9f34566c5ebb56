# Reroute ECO: mirror the listed cells of the routed block in place and route their nets again
#
# REROUTE_LIST names one cell a line, "instance orientation reason"; '#' starts a comment.
# Each cell takes the orientation in its row, on the same footprint, so that its pins meet the
# routing tracks at other points; the wires of its signal nets are destroyed, the trunk is held as
# in the leaf ECO, and the incremental global route and the detailed router draw those nets anew.
# A listed cell that the database lacks, a cell that ends off its footprint, or a net that comes
# out without wires stops the stage.

source flow/settings.tcl
set back_dir $::env(BACK_DIR)
set start_db $::env(REROUTE_START)
set out_db $::env(REROUTE_OUT)
file mkdir $back_dir/reports

source flow/libraries.tcl
puts "reroute: reading $start_db"
read_db $start_db
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
source flow/trunk_route.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5

set cells {}
set in [open $::env(REROUTE_LIST) r]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(\S+)\s+(R0|MX|MY|R180)\s+\S} $line -> name orient]} { error "reroute: unparsed line '$line'" }
  if {[$block findInst $name] eq "NULL"} { error "reroute: no instance $name in $start_db" }
  lappend cells [list $name $orient]
}
close $in
if {![llength $cells]} { error "reroute: no cell listed in $::env(REROUTE_LIST)" }

source $back_dir/5_2_trunk.tcl
trunk_hold
trunk_clear_access_points
foreach {layer adjustment} {Metal2 0.55 Metal3 0.4 Metal4 0.2 Metal5 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set names {}
foreach cell $cells {
  lassign $cell name orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set old [$inst getOrient]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [lindex $before 0] [lindex $before 1]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set after [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$after ne $before} { error "reroute: $name moved from $before to $after" }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getName] ni $names} { lappend names [$net getName] }
  }
  puts "reroute: $name from $old to $orient, nets [join $names {, }]"
}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $back_dir/reports/congestion_reroute.rpt
detailed_route -output_drc $back_dir/reports/reroute_drc.rpt -droute_end_iter 64 -verbose 1
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "reroute: net $name has no wires after routing" }
}
trunk_release

set antenna_failures [check_antennas -report_file $back_dir/reports/reroute_antenna.rpt]
if {$antenna_failures} { error "reroute: $antenna_failures antenna violations, see $back_dir/reports/reroute_antenna.rpt" }
write_db $out_db
puts "reroute: wrote $out_db, [llength $cells] cells mirrored, [llength $names] nets routed again"
