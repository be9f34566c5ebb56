# Used spare cases for the spare report

source flow/libraries.tcl
source flow/clock_network.tcl
set source_db $::env(SPARE_DATABASE)
set case_dir $::env(SPARE_CASE_DIR)
file mkdir $case_dir
puts "spares_used_case: reading $source_db"
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the groups and the C decoder
set groups [dict create]
set decoder {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] - key]} { dict lappend groups $key $inst }
  if {[string match u_plane_c/u_decoder/* [$inst getName]]} { lappend decoder $inst }
}
if {[dict size $groups] < 10 || ![llength $decoder]} { error "spares_used_case: [dict size $groups] groups and [llength $decoder] decoder cells" }
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc member {key kind} {
  foreach inst [dict get $::groups $key] {
    if {[string match spare_${key}_$kind [$inst getName]]} { return $inst }
  }
  error "spares_used_case: no $kind in group $key"
}
proc group_centre {key} {
  set sx 0.0
  set sy 0.0
  foreach inst [dict get $::groups $key] {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength [dict get $::groups $key]]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "spares_used_case: no net on port $name" }
  return [$port getNet]
}

# Use a spare pin as a change would
# The spare loses dont_touch, and the tie net that it leaves and the new net keep their marks.
proc use {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "spares_used_case: no pin $pin on [$inst getName]" }
  $inst setDoNotTouch 0
  set marked [list $net]
  if {[$term getNet] ne "NULL"} { lappend marked [$term getNet] }
  set was [lmap object $marked {$object isDoNotTouch}]
  foreach object $marked { $object setDoNotTouch 0 }
  $term disconnect
  $term connect $net
  foreach object $marked flag $was { $object setDoNotTouch $flag }
}

# Change a connection and keep every dont_touch mark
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

# Write a used list
proc write_list {file entries} {
  set channel [open $file w]
  foreach {name function} $entries { puts $channel "$name $function" }
  close $channel
  puts "spares_used_case: wrote $file, [expr {[llength $entries] / 2}] lines"
}

# Take the group nearest the south-west corner of the core
set core [$block getCoreArea]
set used_key ""
set best 1e30
foreach key [dict keys $groups] {
  lassign [group_centre $key] x y
  set distance [expr {hypot($x - [$core xMin], $y - [$core yMin])}]
  if {$distance < $best} {
    set best $distance
    set used_key $key
  }
}
lassign [group_centre $used_key] ux uy
puts "spares_used_case: using group spare_$used_key at [format "%.2f %.2f" [expr {$ux / $dbu}] [expr {$uy / $dbu}]]"

# Find the core clock leaf nearest the group with fewer than eight sinks
set network [clock_network core_clk]
set leaf ""
set best 1e30
foreach net [dict get $network leaf] {
  set driver ""
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr sinks }
  }
  if {$driver eq "" || $sinks >= 8} continue
  lassign [centre $driver] x y
  if {hypot($x - $ux, $y - $uy) < $best} {
    set best [expr {hypot($x - $ux, $y - $uy)}]
    set leaf $net
  }
}
if {$leaf eq ""} { error "spares_used_case: no core_clk leaf with fewer than eight sinks" }

# Find the chain register nearest the group on a core clock leaf
set leaf_names [lmap net [dict get $network leaf] {$net getName}]
set register ""
set best 1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set scan_data [[$inst findITerm SCD] getNet]
  if {$clock eq "NULL" || $scan_data eq "NULL" || [$clock getName] ni $leaf_names} continue
  set from_register 0
  foreach term [$scan_data getITerms] {
    if {[$term isOutputSignal] && [[$term getMTerm] getName] eq "Q"} { set from_register 1 }
  }
  if {!$from_register} continue
  lassign [centre $inst] x y
  if {hypot($x - $ux, $y - $uy) < $best} {
    set best [expr {hypot($x - $ux, $y - $uy)}]
    set register $inst
  }
}
if {$register eq ""} { error "spares_used_case: no core_clk chain register found" }
set chain_net [[$register findITerm SCD] getNet]

# Take the first design load of scr_tile_start for the set term
set start [port_net scr_tile_start]
set start_cell ""
foreach term [$start getITerms] {
  if {[$term isInputSignal] && ![string match spare_* [[$term getInst] getName]]} {
    set start_cell [$term getInst]
    set start_pin [[$term getMTerm] getName]
    break
  }
}
if {$start_cell eq ""} { error "spares_used_case: scr_tile_start has no design load" }

# Rewire an inverter, a gate and the flop as the start-flag change does
set ready [port_net scr_tile_ready]
set reset [$block findNet core_reset_n]
if {$reset eq "NULL"} { error "spares_used_case: no net core_reset_n" }
set inverter [member $used_key inv_0]
set gate [member $used_key and2_0]
set flop [member $used_key sdfrbpq_0]
set inverter_tie [[$inverter findITerm A] getNet]
set start_low [odb::dbNet_create $block spare_case_start_low]
set start_low_last [odb::dbNet_create $block spare_case_start_low_last]
set set_term [odb::dbNet_create $block spare_case_set_term]
use $inverter A $start
use $inverter Y $start_low
use $flop D $start_low
use $flop CLK $leaf
use $flop RESET_B $reset
use $flop SCE [port_net scan_en]
use $flop SCD $chain_net
use $flop Q $start_low_last
reconnect $register SCD $start_low_last
use $gate A $start_low_last
use $gate B $ready
use $gate X $set_term
reconnect $start_cell $start_pin $set_term
puts "spares_used_case: [$flop getName] on [$leaf getName], chain [$chain_net getName] to [$register getName]/SCD"
puts "spares_used_case: [$gate getName] now drives [$start_cell getName]/$start_pin in place of scr_tile_start"
set used_entries [list \
  [$inverter getName] "inverts scr_tile_start for the start_low_last register" \
  [$flop getName] "holds start_low_last, clocked from [$leaf getName] and joined to the chain before [$register getName]" \
  [$gate getName] "forms start_low_last and scr_tile_ready for the set term"]
write_db $case_dir/used.odb
puts "spares_used_case: wrote $case_dir/used.odb"
write_list $case_dir/used.list $used_entries

# Name a whole group and a design cell for the bad lists
set other_key ""
set best 1e30
foreach key [dict keys $groups] {
  if {$key eq $used_key} continue
  lassign [group_centre $key] x y
  if {hypot($x - $ux, $y - $uy) < $best} {
    set best [expr {hypot($x - $ux, $y - $uy)}]
    set other_key $key
  }
}
write_list $case_dir/unused.list [concat $used_entries [list [[member $other_key nand2_0] getName] "gate that no change has taken"]]
write_list $case_dir/not_spare.list [concat $used_entries [list [$register getName] "register of the design" spare_99_99_inv_0 "inverter of no group"]]
set channel [open $case_dir/unparsed.list w]
foreach {name function} $used_entries { puts $channel "$name $function" }
puts $channel [[member $used_key or2_0] getName]
close $channel
puts "spares_used_case: wrote $case_dir/unparsed.list, a name without a function on its last line"
file delete $case_dir/missing.list

# Rewire a spare of the neighbouring group without listing it
# Its marks stay, so that only its connections show the use.
set stray [member $other_key inv_1]
set stray_load [member $other_key nor2_0]
set stray_net [odb::dbNet_create $block spare_case_stray]
set stray_input [[$stray findITerm A] getNet]
set stray_load_input [[$stray_load findITerm B] getNet]
reconnect $stray A $start
reconnect $stray Y $stray_net
reconnect $stray_load B $stray_net
write_db $case_dir/unlisted.odb
puts "spares_used_case: [$stray getName] now drives [$stray_load getName]/B, wrote $case_dir/unlisted.odb"

# Restore the stray rewire
reconnect $stray A $stray_input
reconnect $stray_load B $stray_load_input
$stray setDoNotTouch 0
[$stray findITerm Y] disconnect
$stray setDoNotTouch 1
odb::dbNet_destroy $stray_net

# Give a tie cell of the used group an eighth load
set low_0 [[[member $used_key tielo_0] findITerm L_LO] getNet]
set count 0
foreach term [$low_0 getITerms] { if {[$term isInputSignal]} { incr count } }
set moved {}
foreach tie {tielo_1 tielo_2} {
  foreach term [[[[member $used_key $tie] findITerm L_LO] getNet] getITerms] {
    if {$count >= 8} break
    if {![$term isInputSignal]} continue
    lappend moved [list [$term getInst] [[$term getMTerm] getName] [$term getNet]]
    reconnect [$term getInst] [[$term getMTerm] getName] $low_0
    incr count
  }
}
write_db $case_dir/tie.odb
puts "spares_used_case: [$low_0 getName] now drives $count loads, wrote $case_dir/tie.odb"

# Restore the tie loads
foreach item $moved {
  lassign $item inst pin net
  reconnect $inst $pin $net
}

# Use a gate of the used group on a net that nothing drives
# Its output takes the chain register's scan input, so that only its input breaches.
set floating_gate [member $used_key or2_0]
set floating_tie [[$floating_gate findITerm A] getNet]
set floating_net [odb::dbNet_create $block spare_case_floating]
set floating_out [odb::dbNet_create $block spare_case_floating_out]
use $floating_gate A $floating_net
use $floating_gate X $floating_out
reconnect $register SCD $floating_out
write_db $case_dir/floating.odb
puts "spares_used_case: [$floating_gate getName]/A now on [$floating_net getName], wrote $case_dir/floating.odb"
write_list $case_dir/floating.list [concat $used_entries [list [$floating_gate getName] "gate whose input net has no driver"]]

# Restore the gate and its mark
reconnect $register SCD $start_low_last
reconnect $floating_gate A $floating_tie
[$floating_gate findITerm X] disconnect
odb::dbNet_destroy $floating_net
odb::dbNet_destroy $floating_out
$floating_gate setDoNotTouch 1

# Use a gate of the used group with its output open
set open_gate [member $used_key nor2_1]
set open_ties [lmap pin {A B} {[$open_gate findITerm $pin] getNet}]
use $open_gate A $start
use $open_gate B $ready
write_db $case_dir/open.odb
puts "spares_used_case: [$open_gate getName] now on scr_tile_start and scr_tile_ready with Y open, wrote $case_dir/open.odb"
write_list $case_dir/open.list [concat $used_entries [list [$open_gate getName] "gate whose output no change has connected"]]

# Restore the open gate and its mark
foreach pin {A B} net $open_ties { reconnect $open_gate $pin $net }
$open_gate setDoNotTouch 1

# Lift dont_touch from the tie net that the used inverter left
$inverter_tie setDoNotTouch 0
write_db $case_dir/tie_touch.odb
puts "spares_used_case: [$inverter_tie getName] not dont_touch, wrote $case_dir/tie_touch.odb"
$inverter_tie setDoNotTouch 1

# Use two gates of the used group that drive only each other
# The NAND takes scr_tile_start and the inverter's output, and the inverter takes the NAND's, so
# that each output has a load on a used spare and neither reaches the design.
set loop_gate [member $used_key nand2_1]
set loop_inverter [member $used_key inv_1]
set loop_ties [list [[$loop_gate findITerm A] getNet] [[$loop_gate findITerm B] getNet] [[$loop_inverter findITerm A] getNet]]
set loop_forward [odb::dbNet_create $block spare_case_loop_forward]
set loop_back [odb::dbNet_create $block spare_case_loop_back]
use $loop_gate A $start
use $loop_gate B $loop_back
use $loop_gate Y $loop_forward
use $loop_inverter A $loop_forward
use $loop_inverter Y $loop_back
write_db $case_dir/loop.odb
puts "spares_used_case: [$loop_gate getName] and [$loop_inverter getName] drive only each other, wrote $case_dir/loop.odb"
write_list $case_dir/loop.list [concat $used_entries [list [$loop_gate getName] "gate of a loop that reaches no design pin" \
  [$loop_inverter getName] "inverter of a loop that reaches no design pin"]]

# Restore the loop
foreach inst [list $loop_gate $loop_gate $loop_inverter] pin {A B A} net $loop_ties { reconnect $inst $pin $net }
foreach inst [list $loop_gate $loop_inverter] {
  set output [$inst findITerm Y]
  $inst setDoNotTouch 0
  $output disconnect
  $inst setDoNotTouch 1
}
odb::dbNet_destroy $loop_forward
odb::dbNet_destroy $loop_back

# Use a buffer of the used group that drives scr_tile_ready, which its own cell drives already
set fight_buffer [member $used_key buf_0]
set fight_tie [[$fight_buffer findITerm A] getNet]
use $fight_buffer A $start
use $fight_buffer X $ready
write_db $case_dir/contention.odb
puts "spares_used_case: [$fight_buffer getName] now drives [$ready getName] beside its own driver, wrote $case_dir/contention.odb"
write_list $case_dir/contention.list [concat $used_entries [list [$fight_buffer getName] "buffer onto a net that a design cell drives"]]

# Restore the buffer
reconnect $fight_buffer A $fight_tie
$fight_buffer setDoNotTouch 0
[$fight_buffer findITerm X] disconnect
$fight_buffer setDoNotTouch 1

# Chain an inverter of every group around the middle of the C decoder, and list each one
# The decoder cell nearest the decoder's centre of gravity then has no whole group within 75 um.
# The chain ends on the chain register's scan input, so that every inverter drives a load.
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
set far_entries $used_entries
set far_net $start
foreach key [lsort -dictionary [dict keys $groups]] {
  set close 0
  foreach inst [dict get $groups $key] {
    lassign [centre $inst] x y
    if {hypot($x - $tx, $y - $ty) < 100 * $dbu} { set close 1 }
  }
  if {!$close} continue
  set far_inverter [member $key inv_0]
  use $far_inverter A $far_net
  set far_net [odb::dbNet_create $block spare_case_far_$key]
  use $far_inverter Y $far_net
  lappend far_entries [$far_inverter getName] "inverts the start along a chain near [$target getName]"
}
reconnect $register SCD $far_net
write_db $case_dir/far.odb
puts "spares_used_case: used [expr {[llength $far_entries] / 2 - 3}] groups around [$target getName], wrote $case_dir/far.odb"
write_list $case_dir/far.list $far_entries
