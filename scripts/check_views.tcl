# Read-back of the abstract and a netlist in OpenROAD

set database $::env(CHECK_DATABASE)
set view_dir $::env(VIEW_DIR)
set check_dir $::env(CHECK_DIR)
set netlist $::env(CHECK_NETLIST)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set failed 0

proc judge {item ok detail} {
  global failed
  if {$ok} {
    puts "check_views: pass $item: $detail"
  } else {
    puts "check_views: FAIL $item: $detail"
    set failed 1
  }
}

proc some {names} { expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""} }

proc finish {} {
  global failed
  if {$failed} {
    puts "check_views: FAIL"
    exit 1
  }
  puts "check_views: pass"
  exit 0
}

foreach path [list $database $view_dir/rbd.lef $view_dir/$netlist] {
  if {![file exists $path]} {
    judge input 0 "$path is missing"
    finish
  }
}
file mkdir $check_dir

# Give a box's edge of the die, or inside
proc edge_of {x1 y1 x2 y2 width height} {
  if {$x1 == 0} { return west }
  if {$x2 == $width} { return east }
  if {$y1 == 0} { return south }
  if {$y2 == $height} { return north }
  return inside
}

# Read the block's ports from the final database
puts "check_views: reading $database"
set ref_db [odb::dbDatabase_create]
odb::read_db $ref_db $database
set ref_block [[$ref_db getChip] getBlock]
set dbu [$ref_block getDbUnitsPerMicron]
set die [$ref_block getDieArea]
set width [$die dx]
set height [$die dy]
set ports [dict create]
foreach bterm [$ref_block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
puts "check_views: [dict size $ports] ports on a die of [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um"

# Write the ports for the other read-backs
set table [open $check_dir/ports.tsv w]
puts $table "die\t$dbu\t$width\t$height"
dict for {name port} $ports {
  lassign $port direction use shapes
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    puts $table "$name\t$direction\t$use\t[edge_of $x1 $y1 $x2 $y2 $width $height]\t$layer\t$x1\t$y1\t$x2\t$y2"
  }
}
close $table

# Count the cells that each netlist holds
# Names are compared without their escapes, which the layout and the netlist reader place differently.
proc plain {name} { string map {\\ {}} $name }
set ref_masters [dict create]
set ref_nets [dict create]
set fill_count 0
foreach inst [$ref_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    incr fill_count
    continue
  }
  dict set ref_masters [plain [$inst getName]] $master
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set ref_nets [plain [$inst getName]]/[[$iterm getMTerm] getName] [plain [$net getName]] }
  }
}

# Read the abstract as a chip does, with the kit's technology only
puts "check_views: reading $view_dir/rbd.lef"
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $platform_dir/lef/sg13g2_tech.lef
if {[catch {odb::read_lef $lef_db $view_dir/rbd.lef} message]} {
  judge lef:read 0 $message
  finish
}
set macro [$lef_db findMaster rbd]
if {$macro eq "NULL"} {
  judge lef:read 0 "no macro rbd in rbd.lef"
  finish
}
judge lef:size [expr {[$macro getWidth] == $width && [$macro getHeight] == $height}] \
  "[expr {double([$macro getWidth]) / $dbu}] x [expr {double([$macro getHeight]) / $dbu}] um, class [$macro getType]"

# Compare the abstract's pins with the ports
set lef_pins [dict create]
foreach mterm [$macro getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set missing [lmap name [dict keys $ports] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $lef_pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
set differ {}
dict for {name port} $ports {
  if {[dict exists $lef_pins $name] && [dict get $lef_pins $name] ne $port} { lappend differ $name }
}
judge lef:pins [expr {![llength $missing] && ![llength $extra] && ![llength $differ]}] \
  "[dict size $lef_pins] pins, [llength $missing] missing[some $missing], [llength $extra] extra[some $extra], [llength $differ] with another direction, use, layer or shape[some $differ]"

# Check edges and layers of the abstract's pins
set off_edge {}
set top_metal {}
dict for {name pin} $lef_pins {
  lassign $pin direction use shapes
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "TopMetal2"} { lappend top_metal $name }
    if {$use eq "SIGNAL" && [edge_of $x1 $y1 $x2 $y2 $width $height] eq "inside"} { lappend off_edge $name }
    if {$use eq "SIGNAL" && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend off_edge $name }
    if {$use in {POWER GROUND} && $layer ne "TopMetal1"} { lappend off_edge $name }
  }
}
judge lef:pin_layers [expr {![llength $off_edge] && ![llength $top_metal]}] \
  "[llength [lsort -unique $off_edge]] pins off the edge or off their layers[some [lsort -unique $off_edge]], [llength [lsort -unique $top_metal]] on TopMetal2"

# Check the pins' edges against the specification's
set sides {
  west {s_axis_* dma_req_* fab_clk fab_rst_n}
  east {scr_*}
  south {core_clk core_rst_n test_mode scan_en scan_in* scan_out* err_flags*}
}
set misplaced {}
set unplanned {}
dict for {name pin} $lef_pins {
  lassign $pin direction use shapes
  if {$use in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
  }
  if {$side eq ""} {
    lappend unplanned $name
    continue
  }
  foreach shape $shapes {
    if {[edge_of {*}[lrange $shape 1 end] $width $height] ne $side} { lappend misplaced $name }
  }
}
judge lef:pin_edges [expr {![llength $misplaced] && ![llength $unplanned]}] \
  "[llength [lsort -unique $misplaced]] signal pins off the specification's edge[some [lsort -unique $misplaced]], [llength $unplanned] on no planned edge[some $unplanned]"

# Check that the obstructions cover the die on every layer but TopMetal2
set covered {}
set on_top_metal2 0
foreach box [$macro getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "TopMetal2"} { incr on_top_metal2 }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} { lappend covered $layer }
}
set uncovered [lmap layer $obstructed {expr {$layer in $covered ? [continue] : $layer}}]
judge lef:obstructions [expr {![llength $uncovered] && !$on_top_metal2}] \
  "die covered on [join [lsort -unique $covered] {, }], [llength $uncovered] layers uncovered[some $uncovered], $on_top_metal2 shapes on TopMetal2"

# Read the netlist as a chip does
puts "check_views: reading $view_dir/$netlist"
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters { read_lef $sram_lef_dir/$master.lef }
if {[catch {read_verilog $view_dir/$netlist; link_design rbd} message]} {
  judge netlist:read 0 $message
  finish
}
set block [ord::get_db_block]

# Compare its ports with the block's
# The logic netlist has no supply ports.
set net_ports [dict create]
foreach bterm [$block getBTerms] { dict set net_ports [$bterm getName] [$bterm getIoType] }
set wanted [dict create]
dict for {name port} $ports {
  lassign $port direction use
  if {$netlist eq "rbd.v" && $use in {POWER GROUND}} continue
  dict set wanted $name $direction
}
set missing [lmap name [dict keys $wanted] {expr {[dict exists $net_ports $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $net_ports] {expr {[dict exists $wanted $name] ? [continue] : $name}}]
set differ [lmap name [dict keys $wanted] {expr {[dict exists $net_ports $name] && [dict get $net_ports $name] ne [dict get $wanted $name] ? $name : [continue]}}]
judge netlist:ports [expr {![llength $missing] && ![llength $extra] && ![llength $differ]}] \
  "[dict size $net_ports] ports, [llength $missing] missing[some $missing], [llength $extra] extra[some $extra], [llength $differ] with another direction[some $differ]"

# Compare its cells and their connections with the layout's
set differ {}
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [plain [$inst getName]]
  if {![dict exists $ref_masters $name] || [dict get $ref_masters $name] ne [[$inst getMaster] getName]} { lappend differ $name }
}
judge netlist:cells [expr {$count == [dict size $ref_masters] && ![llength $differ]}] \
  "$count cells against [dict size $ref_masters] in the layout without its $fill_count fill cells, [llength $differ] missing or of another master[some $differ]"

set differ {}
set count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr count
    set key [plain [$inst getName]]/[[$iterm getMTerm] getName]
    if {![dict exists $ref_nets $key] || [dict get $ref_nets $key] ne [plain [$net getName]]} { lappend differ $key }
  }
}
judge netlist:connections [expr {$count == [dict size $ref_nets] && ![llength $differ]}] \
  "$count connected signal pins against [dict size $ref_nets] in the layout, [llength $differ] on another net[some $differ]"

# Check the supply connections of the netlist with supplies
if {$netlist ne "rbd.v"} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted_net [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted_net} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  judge netlist:supplies [expr {![llength $open]}] "[llength $open] supply pins not on VDD or VSS[some $open]"
}
finish
