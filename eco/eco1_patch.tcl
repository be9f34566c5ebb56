# ECO 1 functional patch and spare groups

source flow/libraries.tcl
set eco_dir $::env(ECO_DIR)
set start_db $::env(START_DB)
file mkdir $eco_dir/reports
puts "eco1_patch: reading $start_db"
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Lock every start cell
# Start cells stay LOCKED in ECO 1's database, so that later metal-only changes find them fixed.
set start_cells 0
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
  incr start_cells
}
puts "eco1_patch: $start_cells start cells locked"

# Read the patch
source $eco_dir/patch/patch.tcl
set report [open $eco_dir/reports/eco1_patch.rpt w]
puts $report "ECO 1 functional patch of $start_db"
puts $report ""

# Create the copied gates and their nets
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master_name pins origin
  foreach {pin net_name} $pins {
    if {[$block findNet $net_name] eq "NULL"} {
      if {![string match eco1_* $net_name]} { error "eco1_patch: start net $net_name is missing" }
      odb::dbNet_create $block $net_name
    }
  }
}
foreach entry $patch_cells {
  lassign $entry name master_name pins origin
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco1_patch: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco1_patch: $master_name has no pin $pin" }
    $term connect [$block findNet $net_name]
  }
  lappend new_cells $inst
}

# Move the changed register inputs to the patch
set touched [dict create]
set freed_nets {}
foreach entry $patch_reconnect {
  lassign $entry inst_name pin old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco1_patch: no register $inst_name" }
  set term [$inst findITerm $pin]
  set old_net [$term getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
    error "eco1_patch: $inst_name/$pin is not on $old_name"
  }
  $term disconnect
  $term connect [$block findNet $new_name]
  lappend freed_nets $old_name
  dict set touched $new_name 1
  puts $report [format "reconnected %-52s %s -> %s" $inst_name/$pin $old_name $new_name]
}

# Remove the gates that the change frees
# A net with no load left but antenna diodes is dead, and so is the gate that drives it, back
# to registers, ports and nets that still have loads.
proc net_loads {net} {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    if {[string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} continue
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
set removed_cells {}
set removed_nets {}
set worklist $freed_nets
while {[llength $worklist] > 0} {
  set worklist [lassign $worklist net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  if {[net_loads $net] > 0} {
    dict set touched $net_name 1
    continue
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "NULL"} { error "eco1_patch: dead net $net_name has no driving cell" }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    error "eco1_patch: dead net $net_name is driven by [$driver getName] ([$master getName]), which is not a gate"
  }
  foreach term [$net getITerms] {
    set cell [$term getInst]
    if {[string match sg13g2_antenna* [[$cell getMaster] getName]]} {
      lappend removed_cells [list [$cell getName] [[$cell getMaster] getName]]
      odb::dbInst_destroy $cell
    }
  }
  foreach term [$driver getITerms] {
    set input [$term getNet]
    if {$input ne "NULL" && [$term isInputSignal]} { lappend worklist [$input getName] }
  }
  lappend removed_cells [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  lappend removed_nets $net_name
  odb::dbNet_destroy $net
}
puts $report ""
foreach item $removed_cells {
  puts $report [format "removed %-56s %s" {*}$item]
}
foreach net_name $removed_nets {
  puts $report "removed net $net_name"
}

# Nets that gained a load from the patch are routed again
foreach entry $patch_cells {
  foreach {pin net_name} [lindex $entry 2] {
    if {[$block findNet $net_name] ne "NULL"} { dict set touched $net_name 1 }
  }
}
puts "eco1_patch: [llength $new_cells] gates added, [llength $patch_reconnect] register inputs moved, [llength $removed_cells] cells and [llength $removed_nets] nets removed"

# Index the fill by row
# New cells go only where fill stands, so that no other cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_rows [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
proc index_fill {} {
  global block fill_masters fill_rows
  set fill_rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y fills} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $fills]
  }
}

# Find the nearest run of fill with room for a cell and a free site on each side
proc place_on_fill {inst x y} {
  global fill_rows row_orient site_width row_height
  set width [[$inst getMaster] getWidth]
  set need [expr {$width + 2 * $site_width}]
  set best {}
  dict for {row_y fills} $fill_rows {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 40 * $row_height} continue
    set run_start -1
    set run_end -1
    set run_cells {}
    foreach fill [concat $fills [list {-1 -1 {}}]] {
      lassign $fill x1 x2 cell
      if {$x1 == $run_end} {
        set run_end $x2
        lappend run_cells $fill
        continue
      }
      if {$run_start >= 0 && $run_end - $run_start >= $need} {
        set low [expr {$run_start + $site_width}]
        set high [expr {$run_end - $site_width - $width}]
        set want [expr {min(max($x - $width / 2, $low), $high)}]
        set want [expr {$run_start + (($want - $run_start) / $site_width) * $site_width}]
        if {$want < $low} { set want $low }
        set cost [expr {abs($want + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $want $row_y $run_cells] }
      }
      set run_start $x1
      set run_end $x2
      set run_cells [list $fill]
    }
  }
  if {$best eq ""} { error "eco1_patch: no fill with room for [$inst getName] near $x $y" }
  lassign $best cost cell_x row_y run_cells
  set removed {}
  foreach fill $run_cells {
    lassign $fill x1 x2 cell
    if {$x2 > $cell_x && $x1 < $cell_x + $width} {
      lappend removed [$cell getName]
      odb::dbInst_destroy $cell
    }
  }
  set left {}
  foreach fill [dict get $fill_rows $row_y] {
    lassign $fill x1 x2 cell
    if {$x2 > $cell_x && $x1 < $cell_x + $width} continue
    lappend left $fill
  }
  dict set fill_rows $row_y $left
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus PLACED
  return [list $cost $removed]
}

# Place each new gate near the cells that it joins
# A gate's target is the mean of the start cells on its nets, and of the other new gates, found
# over a few passes along chains of new gates.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set target [dict create]
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [lsearch -exact $new_cells $cell] >= 0} continue
      lassign [cell_centre $cell] cx cy
      lappend xs $cx
      lappend ys $cy
    }
  }
  if {$xs eq ""} {
    dict set target $inst {0 0 0}
  } else {
    dict set target $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $xs]]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    lassign [dict get $target $inst] x y weight
    set sum_x [expr {$x * $weight}]
    set sum_y [expr {$y * $weight}]
    set count $weight
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [lsearch -exact $new_cells $cell] < 0} continue
        lassign [dict get $target $cell] ox oy other_weight
        if {$other_weight == 0 && $ox == 0 && $oy == 0} continue
        set sum_x [expr {$sum_x + $ox}]
        set sum_y [expr {$sum_y + $oy}]
        incr count
      }
    }
    if {$count > 0} { dict set target $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $weight] }
  }
}
foreach inst $new_cells {
  lassign [dict get $target $inst] x y
  if {$x == 0 && $y == 0} { error "eco1_patch: [$inst getName] joins no start cell, even through other new gates" }
}
index_fill
puts $report ""
foreach inst $new_cells {
  lassign [dict get $target $inst] x y
  lassign [place_on_fill $inst $x $y] cost removed
  set location [$inst getLocation]
  puts $report [format "placed %-16s %-16s at %9.2f %9.2f, %6.2f um from its target, on fill %s" [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
    [expr {$cost / double($dbu)}] [join $removed " "]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}

# Sow the spare groups
set spares {}
if {![info exists ::env(ECO1_SPARES)] || $::env(ECO1_SPARES) ne "0"} {
  source eco/spares.tcl
  set spares [spares_place]
}
foreach inst $spares {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
puts "eco1_patch: [llength $spares] spare cells placed"

# Fill the gaps that the new cells left
filler_placement -prefix ECO1_FILL_ $fill_masters
global_connect
check_placement -verbose

# Write the database and the nets to route
write_db $eco_dir/7_1_patch.odb
set out [open $eco_dir/7_1_patch_nets.tcl w]
puts $out "# nets that ECO 1 routes again, written by eco/eco1_patch.tcl"
puts $out "set eco_nets {"
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $out "  {$name}" }
}
puts $out "}"
close $out
puts $report ""
puts $report "[llength $new_cells] gates added, [llength $removed_cells] cells removed, [llength $spares] spare cells, [dict size $touched] nets to route"
close $report
puts "eco1_patch: wrote 7_1_patch.odb, [dict size $touched] nets to route"
