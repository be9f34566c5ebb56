# Floorplan case for the scan items on a final database

source flow/clock_network.tcl
set source_db $::env(FLOORPLAN_CASE_SOURCE)
set case_db $::env(FLOORPLAN_CASE_DATABASE)
set case $::env(FLOORPLAN_CASE)
if {$case ni {used enable unstitched unclocked}} { error "floorplan_case: no case $case" }
puts "floorplan_case: reading $source_db for case $case"
read_db $source_db
set block [ord::get_db_block]

# Change a connection
# The database refuses to change the connections of a dont_touch instance or net, so the
# marks are lifted for the change and set again.
proc reconnect {inst pin net} {
  set term [$inst findITerm $pin]
  set marked [list $inst $net]
  if {[$term getNet] ne "NULL"} { lappend marked [$term getNet] }
  set was [lmap object $marked {$object isDoNotTouch}]
  foreach object $marked { $object setDoNotTouch 0 }
  $term disconnect
  $term connect $net
  foreach object $marked flag $was { $object setDoNotTouch $flag }
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find two adjacent core registers of a chain
# The later one's scan input hangs on the earlier one's output with no buffer between, the
# earlier one's clock comes from a leaf net of core_clk, and neither is a synchronizer stage.
set leaf_nets [dict create]
foreach net [dict get [clock_network core_clk] leaf] { dict set leaf_nets [$net getName] 1 }
set earlier ""
set later ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [regexp {^spare_|sync|stage0|/later} [$inst getName]]} continue
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} continue
  set output [driver $net]
  if {$output eq "NULL" || [[$output getMTerm] getName] ne "Q" || [regexp {sync|stage0|/later} [[$output getInst] getName]]} continue
  set clock_net [[[$output getInst] findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![dict exists $leaf_nets [$clock_net getName]]} continue
  set earlier [$output getInst]
  set later $inst
  break
}
if {$later eq ""} { error "floorplan_case: no two adjacent core registers on a chain" }
puts "floorplan_case: [$earlier getName] is followed on its chain by [$later getName]"

# Take the spare flop nearest the earlier register
lassign [centre $earlier] ex ey
set spare ""
set spare_distance 1e30
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+_sdfrbpq_[0-9]+$} [$inst getName]]} continue
  lassign [centre $inst] x y
  if {hypot($x - $ex, $y - $ey) < $spare_distance} {
    set spare $inst
    set spare_distance [expr {hypot($x - $ex, $y - $ey)}]
  }
}
if {$spare eq ""} { error "floorplan_case: no spare flop in $source_db" }
regexp {^(spare_[0-9]+_[0-9]+)_} [$spare getName] - group

# Clock the spare and give it the scan enable and the reset of the earlier register
if {$case in {used unstitched}} {
  foreach pin {CLK SCE RESET_B} {
    reconnect $spare $pin [[$earlier findITerm $pin] getNet]
    puts "floorplan_case: [$spare getName]/$pin now on [[[$earlier findITerm $pin] getNet] getName]"
  }
}

# Stitch the spare between the two registers
if {$case in {used unclocked}} {
  set chain_net [[$later findITerm SCD] getNet]
  set spare_out [odb::dbNet_create $block floorplan_case_chain]
  reconnect $spare SCD $chain_net
  reconnect $spare Q $spare_out
  reconnect $later SCD $spare_out
  puts "floorplan_case: [$spare getName] stitched between [$earlier getName] and [$later getName]"
}

# Load the scan enable net that carries an antenna diode with a spare inverter's input
if {$case eq "enable"} {
  set diode_net ""
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets] && $diode_net eq ""} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} { set diode_net $net }
      if {[string match sg13g2_buf_* [$master getName]] && [$term isInputSignal]} {
        lappend nets [[[$term getInst] findITerm X] getNet]
      }
    }
  }
  if {$diode_net eq ""} { error "floorplan_case: no antenna diode on the scan_en tree of $source_db" }
  set inverter [$block findInst ${group}_inv_0]
  if {$inverter eq "NULL"} { error "floorplan_case: no ${group}_inv_0" }
  reconnect $inverter A $diode_net
  puts "floorplan_case: [$inverter getName]/A now on [$diode_net getName] beside its antenna diode"
}

write_db $case_db
puts "floorplan_case: wrote $case_db"
