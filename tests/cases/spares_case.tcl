# Spare case for the spare report

source flow/libraries.tcl
source flow/clock_network.tcl
set source_db $::env(SPARE_DATABASE)
set case_db $::env(SPARE_CASE_DATABASE)
puts "spares_case: reading $source_db"
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the groups and the decoder cells
set groups [dict create]
set decoder {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] - key]} { dict lappend groups $key $inst }
  if {[string match u_plane_c/u_decoder/* [$inst getName]]} { lappend decoder $inst }
}
if {[dict size $groups] < 10 || ![llength $decoder]} { error "spares_case: [dict size $groups] groups and [llength $decoder] decoder cells" }
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc member {key kind} {
  foreach inst [dict get $::groups $key] {
    if {[string match spare_${key}_$kind [$inst getName]]} { return $inst }
  }
  error "spares_case: no $kind in group $key"
}

# Change a spare's connection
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

# Move a spare, which the database refuses while it is FIRM
proc move {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Move the groups around the middle of the C decoder 400 um west
# The decoder cell nearest the decoder's centre of gravity then has no whole group within 75 um.
set sx 0.0
set sy 0.0
foreach inst $decoder {
  lassign [centre $inst] x y
  set sx [expr {$sx + $x}]
  set sy [expr {$sy + $y}]
}
set gx [expr {$sx / [llength $decoder]}]
set gy [expr {$sy / [llength $decoder]}]
set target ""
set target_distance 1e30
foreach inst $decoder {
  lassign [centre $inst] x y
  if {hypot($x - $gx, $y - $gy) < $target_distance} {
    set target $inst
    set target_distance [expr {hypot($x - $gx, $y - $gy)}]
  }
}
lassign [centre $target] tx ty
set moved {}
dict for {key insts} $groups {
  foreach inst $insts {
    lassign [centre $inst] x y
    if {hypot($x - $tx, $y - $ty) < 100 * $dbu} {
      lappend moved $key
      break
    }
  }
}
foreach key $moved {
  foreach inst [dict get $groups $key] {
    lassign [$inst getLocation] x y
    move $inst [expr {$x - 400 * $dbu}] $y
  }
}
puts "spares_case: moved groups [join $moved {, }] 400 um west of [$target getName]"

# Pick untouched groups for the other breaches
set others {}
foreach key [lsort -dictionary [dict keys $groups]] {
  if {$key ni $moved} { lappend others $key }
}
set step [expr {[llength $others] / 8}]
lassign [lmap index {1 2 3 4 5 6 7} {lindex $others [expr {$index * $step}]}] \
  tie_key clock_key output_key scan_key content_key keepout_key landing_key

# Give one tie cell an eighth load
set low_0 [[[member $tie_key tielo_0] findITerm L_LO] getNet]
set low_1 [[[member $tie_key tielo_1] findITerm L_LO] getNet]
set count 0
foreach term [$low_0 getITerms] { if {[$term isInputSignal]} { incr count } }
foreach term [$low_1 getITerms] {
  if {$count >= 8} break
  if {![$term isInputSignal]} continue
  reconnect [$term getInst] [[$term getMTerm] getName] $low_0
  incr count
}
puts "spares_case: [$low_0 getName] now drives $count loads"

# Put a spare flop's clock on a leaf clock net
set leaf [lindex [dict get [clock_network core_clk] leaf] 0]
reconnect [member $clock_key sdfrbpq_0] CLK $leaf
puts "spares_case: spare_${clock_key}_sdfrbpq_0/CLK now on [$leaf getName]"

# Load a spare's output with an input of another spare
set load_net [odb::dbNet_create $block spare_case_load]
reconnect [member $output_key nand2_0] Y $load_net
reconnect [member $output_key nor2_1] A $load_net
puts "spares_case: spare_${output_key}_nand2_0/Y now drives spare_${output_key}_nor2_1/A"

# Join a spare flop to a scan path
# Its scan data then comes from the first scan input port's net.
set scan_net [[$block findBTerm "scan_in\[0\]"] getNet]
reconnect [member $scan_key sdfrbpq_0] SCD $scan_net
puts "spares_case: spare_${scan_key}_sdfrbpq_0/SCD now on [$scan_net getName]"

# Take an inverter out of a group and leave another spare and a tie net without dont_touch
set inverter [member $content_key inv_1]
set tie_net [[$inverter findITerm A] getNet]
$tie_net setDoNotTouch 0
$inverter setDoNotTouch 0
odb::dbInst_destroy $inverter
$tie_net setDoNotTouch 1
[member $content_key inv_0] setDoNotTouch 0
set high_0 [[[member $content_key tiehi_0] findITerm L_HI] getNet]
$high_0 setDoNotTouch 0
puts "spares_case: spare_${content_key}_inv_1 removed, spare_${content_key}_inv_0 and [$high_0 getName] not dont_touch"

# Move a spare into a macro keep-out and another beside a trunk cell
set macro [$block findInst u_plane_k/u_buffer0/u_sram]
set box [$macro getBBox]
move [member $keepout_key inv_0] [expr {[$box xMin] + 100 * $dbu}] [expr {[$box yMax] + 3780}]
puts "spares_case: spare_${keepout_key}_inv_0 moved into the keep-out of [$macro getName]"
set trunk_net [lindex [dict get [clock_network core_clk] trunk] end]
set trunk_cell ""
foreach term [$trunk_net getITerms] {
  if {![[[$term getInst] getMaster] isBlock]} { set trunk_cell [$term getInst] }
}
set box [$trunk_cell getBBox]
move [member $landing_key inv_0] [expr {[$box xMax] + 480}] [$box yMin]
puts "spares_case: spare_${landing_key}_inv_0 moved beside trunk cell [$trunk_cell getName]"

write_db $case_db
puts "spares_case: wrote $case_db"
