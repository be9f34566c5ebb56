# Clock tree

source flow/libraries.tcl
source flow/settings.tcl
set back_dir $::env(BACK_DIR)
puts "cts: reading $::env(PLACED_DB)"
read_db $::env(PLACED_DB)
read_sdc constraints/rbd_func.sdc
source flow/layer_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk cells
set root_master sg13g2_buf_16
set trunk_master sg13g2_buf_16
set branch_master sg13g2_buf_16
set matched_master sg13g2_buf_2
set tap_master sg13g2_buf_8
set sinks_per_tap 130
set max_extent 400.0
set max_fanout 8
set table_split [expr {[info exists ::env(RBD_TABLE_SPLIT)] && $::env(RBD_TABLE_SPLIT) eq "1"}]

# Find a macro by instance path
proc macro_box {path} {
  global block dbu
  set inst [$block findInst $path]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { error "cts: no macro $path" }
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Derive the gap and the channel centre lines from the macros
lassign [macro_box u_plane_k/u_buffer0/u_sram] - - k_west_east k_top
lassign [macro_box u_plane_k/u_buffer1/u_sram] k_east_west
lassign [macro_box u_plane_y/u_buffer0/u_sram] - y_bottom - y_top
lassign [macro_box u_plane_m/u_buffer0/u_sram] - m_bottom - m_top
lassign [macro_box u_plane_c/u_buffer0/u_sram] - c_bottom
set gap_x [expr {($k_west_east + $k_east_west) / 2}]
set south_line [expr {($k_top + $y_bottom) / 2}]
set north_line [expr {($m_top + $c_bottom) / 2}]
set middle_y [expr {($y_top + $m_bottom) / 2}]
set root_y [expr {$k_top + $macro_halo + 2.0}]
puts [format "cts: gap at x %.2f, channel centre lines at y %.2f and %.2f, root at y %.2f" $gap_x $south_line $north_line $root_y]

# Place a cell near a point, on a row and in the row's orientation
# Detailed placement later moves it by at most a few sites to a free place.
proc place_near {inst x y} {
  global block dbu
  set best ""
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(double([$box yMin]) / $dbu - $y)}]
    if {[$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu && $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no row at $x $y for [$inst getName]" }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set left [expr {round($x * $dbu) - $width / 2}]
  set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
}

# Add a clock buffer and its output net
proc add_buffer {name master x y} {
  global block
  set lib_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $lib_master $name]
  place_near $inst $x $y
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Connect an input pin to a net
proc drive {net inst pin} {
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect $net
}

# Collect the clock pins that a net feeds, leaving out the named cells
proc clock_sinks {net_name {skip {}}} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "cts: no net $net_name" }
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    if {[[$term getInst] getName] in $skip} continue
    lappend sinks $term
  }
  return $sinks
}

# Give the centre of a pin in microns
proc term_xy {term} {
  global dbu
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split a branch's sinks into compact clusters and put a tap at the centre of each
# The cluster that is largest against its count or its extent is halved along its longer side
# until every cluster is small enough or the branch driver has its fanout of 8. Each tap net
# is handed to the tree builder.
set tap_nets {}
proc cluster_score {cluster} {
  global sinks_per_tap max_extent
  set xs [lmap item $cluster {lindex $item 0}]
  set ys [lmap item $cluster {lindex $item 1}]
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  return [expr {max(double([llength $cluster]) / $sinks_per_tap, $extent / $max_extent)}]
}
proc halve {cluster} {
  set xs [lmap item $cluster {lindex $item 0}]
  set ys [lmap item $cluster {lindex $item 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $index $cluster]
  set cut [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}
proc make_taps {branch_name branch_net sinks {bank_gate_pins {}}} {
  global tap_master max_fanout tap_nets middle_y
  make_gate_taps $branch_name $branch_net $bank_gate_pins

  # Split the sinks at the back-to-back M and Y rows first
  # A cluster with sinks on both sides of those rows put its tap and its leaf buffers over the
  # macros, and leaf nets of over 400 um broke the typical clock-pin slew.
  set clusters {}
  foreach side {south north} {
    set items {}
    foreach term $sinks {
      set point [term_xy $term]
      if {([lindex $point 1] > $middle_y) == ($side eq "north")} { lappend items [concat $point [list $term]] }
    }
    if {[llength $items]} { lappend clusters $items }
  }

  # Split them again at the top of the lower table macro
  # A tap whose sinks lay below u_table1 and in the channel between the table macros had a
  # builder buffer below the macro feeding leaf buffers in the channel, and the trunk stage found
  # no path around the macro to them. The split keeps each such tree on one side.
  global table_split
  if {$table_split} {
    lassign [macro_box u_table1/u_sram] - - table_east table_top
    set split {}
    foreach cluster $clusters {
      set upper {}
      set lower {}
      foreach item $cluster {
        lassign $item x y
        if {$x < $table_east + $::macro_halo && $y > $table_top} { lappend upper $item } else { lappend lower $item }
      }
      foreach part [list $lower $upper] {
        if {[llength $part]} { lappend split $part }
      }
    }
    set clusters $split
  }
  while {[llength $clusters] < $max_fanout} {
    set worst -1
    set worst_score 1.0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      set score [cluster_score [lindex $clusters $index]]
      if {$score > $worst_score && [llength [lindex $clusters $index]] > 1} {
        set worst $index
        set worst_score $score
      }
    }
    if {$worst < 0} break
    set clusters [lreplace $clusters $worst $worst {*}[halve [lindex $clusters $worst]]]
  }
  set index 0
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
    set tap [add_buffer ${branch_name}_tap$index $tap_master $x $y]
    drive $branch_net $tap A
    set tap_net [[$tap findITerm X] getNet]
    foreach item $cluster {
      set term [lindex $item 2]
      $term disconnect
      $term connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    puts [format "cts: %s tap %d at %.1f %.1f with %d sinks, score %.2f" $branch_name $index $x $y [llength $cluster] [cluster_score $cluster]]
    incr index
  }
}

# Give each bank clock gate the place of the level above its leaf buffers
# A bank gate sits at the centre of its registers and drives leaf buffers of at most 8 of them.
# Its clock comes from a tap of its own that drives at most 8 bank gates, so that the gated
# registers see a tap, the gate and a leaf buffer, as the others see a tap, the level above the
# leaves and a leaf buffer. The balance below then delays each gate on its own. The gate
# taps hang from a branch buffer of their own, beside the branch's and driven from the same net,
# so that the branch keeps its 8 register taps. In run L4 the gate taps took two of them, and a
# tap of 363 sinks around the table macros left a trunk pin that the trunk stage could not join.
# The leaf buffers stand beside the gate, not at their clusters. The gate cell is weak, and in
# run L3 the wires out to the clusters gave its output 0.65 to 0.88 ns of slew at the slow corner.
# A gated leaf net is longer instead, and it switches only in the cycles that load its registers.
proc make_gate_leaves {gate} {
  global max_fanout bank_leaf_count
  set gated_net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach term [clock_sinks [$gated_net getName]] {
    lappend items [concat [term_xy $term] [list $term]]
  }
  if {![llength $items]} { error "cts: bank gate [$gate getName] drives no register" }
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  place_near $gate $x $y
  set clusters [list $items]
  while {[tcl::mathfunc::max {*}[lmap cluster $clusters {llength $cluster}]] > $max_fanout} {
    set largest 0
    for {set index 1} {$index < [llength $clusters]} {incr index} {
      if {[llength [lindex $clusters $index]] > [llength [lindex $clusters $largest]]} { set largest $index }
    }
    set clusters [lreplace $clusters $largest $largest {*}[halve [lindex $clusters $largest]]]
  }
  if {[llength $clusters] > $max_fanout} { error "cts: bank gate [$gate getName] needs [llength $clusters] leaf buffers" }
  foreach cluster $clusters {
    incr bank_leaf_count
    set leaf [add_buffer clock_bank_leaf$bank_leaf_count sg13g2_buf_8 $x $y]
    set leaf_net [[$leaf findITerm X] getNet]
    foreach item $cluster {
      set term [lindex $item 2]
      $term disconnect
      $term connect $leaf_net
    }
    drive $gated_net $leaf A
  }
  return [list $x $y [llength $items] [llength $clusters]]
}
proc make_gate_taps {branch_name branch_net gate_pins} {
  global tap_master max_fanout
  if {![llength $gate_pins]} return
  set driver ""
  foreach term [$branch_net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  lassign [$driver getLocation] driver_x driver_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gate_branch [add_buffer clock_branch_gates_[string map {fab_clock fab clock_ {}} $branch_name] \
    [[$driver getMaster] getName] [expr {double($driver_x) / $dbu + 24.0}] [expr {double($driver_y) / $dbu}]]
  drive [[$driver findITerm A] getNet] $gate_branch A
  set branch_net [[$gate_branch findITerm X] getNet]
  set items {}
  foreach term $gate_pins {
    set gate [$term getInst]
    lassign [make_gate_leaves $gate] x y registers leaves
    puts [format "cts: bank gate %s at %.1f %.1f with %d registers on %d leaf buffers" [$gate getName] $x $y $registers $leaves]
    lappend items [list $x $y $term]
  }
  set clusters [list $items]
  while {[tcl::mathfunc::max {*}[lmap cluster $clusters {llength $cluster}]] > $max_fanout} {
    set largest 0
    for {set index 1} {$index < [llength $clusters]} {incr index} {
      if {[llength [lindex $clusters $index]] > [llength [lindex $clusters $largest]]} { set largest $index }
    }
    set clusters [lreplace $clusters $largest $largest {*}[halve [lindex $clusters $largest]]]
  }
  set index 0
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
    set tap [add_buffer ${branch_name}_gate_tap$index $tap_master $x $y]
    drive $branch_net $tap A
    set tap_net [[$tap findITerm X] getNet]
    foreach item $cluster {
      set term [lindex $item 2]
      $term disconnect
      $term connect $tap_net
    }
    puts [format "cts: %s gate tap %d at %.1f %.1f with %d bank gates" $branch_name $index $x $y [llength $cluster]]
    incr index
  }
}

# Split clock pins into register and macro pins and bank gate pins
proc bank_gate_split {sinks} {
  set registers {}
  set bank_gates {}
  foreach term $sinks {
    if {[[[$term getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend bank_gates $term
    } else {
      lappend registers $term
    }
  }
  return [list $registers $bank_gates]
}

# Gather the sinks before any net changes
set bank_leaf_count 0
set gates {}
foreach plane {c m y k} {
  set gate [$block findInst u_plane_$plane/u_clock_gate/u_cell]
  if {$gate eq "NULL"} { error "cts: no clock gate in u_plane_$plane" }
  set gate_of($plane) $gate
  lappend gates [$gate getName]
  set plane_sinks($plane) [clock_sinks [[[$gate findITerm GCLK] getNet] getName]]
}
set north_free {}
set south_free {}
foreach term [clock_sinks core_clk $gates] {
  if {[lindex [term_xy $term] 1] > $middle_y} {
    lappend north_free $term
  } else {
    lappend south_free $term
  }
}
set fab_sinks [clock_sinks fab_clk]
puts "cts: core_clk sinks: [llength $north_free] ungated north, [llength $south_free] ungated south,\
  [join [lmap plane {c m y k} {format "%s %d" $plane [llength $plane_sinks($plane)]}] {, }]; fab_clk sinks: [llength $fab_sinks]"

# Build the root and the Metal4 trunk up the gap
# The root drives one trunk net with a buffer at each channel's centre line, so both channels
# see the same number of stages.
set core_port_net [$block findNet core_clk]
set root [add_buffer clock_root $root_master $gap_x $root_y]
foreach term $north_free { $term disconnect }
foreach term $south_free { $term disconnect }
drive $core_port_net $root A
set trunk_net [[$root findITerm X] getNet]
set south_trunk [add_buffer clock_south $trunk_master $gap_x $south_line]
set north_trunk [add_buffer clock_north $trunk_master $gap_x $north_line]
drive $trunk_net $south_trunk A
drive $trunk_net $north_trunk A

# Place each channel's gates, ungated buffer and branch drivers at its crossing with the gap
# The plane above the centre line gets the row above it and the plane below the row below it.
set channel_planes {north {c m} south {y k}}
foreach {channel planes} $channel_planes {
  set line [set ${channel}_line]
  set trunk [set ${channel}_trunk]
  set crossing_net [[$trunk findITerm X] getNet]
  lassign $planes upper lower
  foreach plane $planes offset [list 3.78 -3.78] {
    set gate $gate_of($plane)
    place_near $gate [expr {$gap_x - 8.0}] [expr {$line + $offset}]
    drive $crossing_net $gate CLK
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach term $plane_sinks($plane) { $term disconnect }
    set branch [add_buffer clock_branch_$plane $branch_master [expr {$gap_x + 6.0}] [expr {$line + $offset}]]
    drive $gated_net $branch A
    make_taps clock_$plane [[$branch findITerm X] getNet] {*}[bank_gate_split $plane_sinks($plane)]
  }

  # Match the ungated branch to the gate's stage
  set matched [add_buffer clock_free_$channel $matched_master [expr {$gap_x - 8.0}] [expr {$line + 7.56}]]
  drive $crossing_net $matched A
  set branch [add_buffer clock_branch_free_$channel $branch_master [expr {$gap_x + 6.0}] [expr {$line + 7.56}]]
  drive [[$matched findITerm X] getNet] $branch A
  make_taps clock_free_$channel [[$branch findITerm X] getNet] {*}[bank_gate_split [set ${channel}_free]]
}

# Build the local fab_clk tree in the west column
set fab_port_net [$block findNet fab_clk]
set fab_pin [lindex [[$block findBTerm fab_clk] getBPins] 0]
set fab_pin_y [expr {double([[$fab_pin getBBox] yMin]) / $dbu}]
foreach term $fab_sinks { $term disconnect }
set fab_root [add_buffer fab_clock_root $root_master [expr {double([[$block getCoreArea] xMin]) / $dbu + 20.0}] $fab_pin_y]
drive $fab_port_net $fab_root A
make_taps fab_clock [[$fab_root findITerm X] getNet] {*}[bank_gate_split $fab_sinks]

# Build the leaf trees below the taps
# Fanout 8 binds the tree on this kit, so the leaf clusters hold at most 8 sinks. The trunk's
# own rule is assigned below, so the builder applies none.
# Leaf clusters span at most 50 um, because routed leaf wires read the clock-pin slew about
# 1.4 times the placement estimate.
set leaf_diameter 50
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tap_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size $max_fanout -sink_clustering_max_diameter $leaf_diameter \
  -sink_clustering_buffer sg13g2_buf_8 -distance_between_buffers 100 -dont_use_dummy_load -apply_ndr none

# Split every clock net that drives more than 8 pins
# The builder can join tree levels into one net of 16 buffers. Such a net's loads go to
# buffers of their own, 8 at most each, and the balance below absorbs the extra stage.
# The loads are taken in x order, 8 to a buffer at the group's first load. Where that leaves a
# group over 300 um wide, the same number of groups is cut at the widest gaps of the x order
# instead (or shared evenly, where a cut group would hold more than 8), each buffer again at its
# group's first load. On the low-power build with the decoder of four runs a cycle (run M10), the
# first rule gave clock_branch_free_north's nine loads a group from x = 204 to 2,449 um, and its
# far tap read 0.646 ns at the slow corner. A buffer at the centre of its group (e56fcab) stood
# under u_table1, and the trunk could not then reach two pins in the channel between the table
# macros (run M11). The block's and the grade's groups are at most 150 um wide in runs M9 and
# M10, so the second rule leaves them as they were.
source flow/clock_network.tcl
set split_count 0
set split_width 300.0
set even_splits 0
foreach port {core_clk fab_clk} {
  set network [clock_network $port]
  foreach net [concat [dict get $network trunk] [dict get $network leaf]] {
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} { lappend loads [concat [term_xy $term] [list $term]] }
    }
    if {[llength $loads] <= $max_fanout} continue
    set loads [lsort -real -index 0 $loads]
    set groups {}
    set wide 0
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
      set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
      if {[lindex $group end 0] - [lindex $group 0 0] > $split_width} { set wide 1 }
      lappend groups $group
    }
    if {$wide} {
      # Cut the x order at its widest gaps, one cut fewer than there are groups, and share the
      # loads evenly instead where that leaves a group of more than 8
      set count [llength $groups]
      set gaps {}
      for {set index 0} {$index < [llength $loads] - 1} {incr index} {
        lappend gaps [list [expr {[lindex $loads [expr {$index + 1}] 0] - [lindex $loads $index 0]}] $index]
      }
      set cuts [lsort -integer [lmap gap [lrange [lsort -real -decreasing -index 0 $gaps] 0 [expr {$count - 2}]] {lindex $gap 1}]]
      set groups {}
      set first 0
      foreach last [concat $cuts [expr {[llength $loads] - 1}]] {
        lappend groups [lrange $loads $first $last]
        set first [expr {$last + 1}]
      }
      if {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $max_fanout} {
        set groups {}
        set first 0
        for {set index 0} {$index < $count} {incr index} {
          set last [expr {($index + 1) * [llength $loads] / $count - 1}]
          lappend groups [lrange $loads $first $last]
          set first [expr {$last + 1}]
        }
      }
      incr even_splits
    }
    foreach group $groups {
      incr split_count
      set pins [lmap item $group {get_pins [[[lindex $item 2] getInst] getName]/[[[lindex $item 2] getMTerm] getName]}]
      lassign [lindex $group 0] x y
      if {$wide} {
        puts [format "cts: clock_split%d takes %d loads of %s, from x = %.1f to %.1f um" $split_count \
          [llength $group] [$net getName] $x [lindex $group end 0]]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_split$split_count -net_name clock_split${split_count}_out
    }
  }
}
puts "cts: $split_count buffers added to keep clock fanout at $max_fanout, $even_splits wide nets cut at their gaps"

# Size each leaf buffer down to the smallest that keeps its clock pins under the leaf slew
# Only a build that sets the leaf slew sizes its leaves; the block keeps the builder's. The
# typical corner's transition is 0.65 of the slow corner's for every buffer of the kit at these
# loads, and routed leaf wires read about 1.4 times the estimate, so 0.15 ns at the slow corner
# here is about 0.14 ns at the typical corner once routed, under sign-off's 0.15 ns.
# A builder's leaf with a register over 100 um from its buffer keeps the builder's size. The
# builder can give a leaf a register on the far side of a macro, whose routed detour the
# estimate does not see: in run L5 an sg13g2_buf_4 south of u_table1 drove
# u_table1/read_data[15], 256 um away around the macro, at 167 ps at the typical corner. Moving
# such registers to other leaves instead (run L6) put some on shallower leaves of their tap, and
# the skew reached 0.602 ns. A bank gate's own leaves stand beside the gate on purpose and are sized.
if {[info exists ::env(RBD_LEAF_SLEW_NS)]} {
  set leaf_slew $::env(RBD_LEAF_SLEW_NS)
  set leaf_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  set far_distance 100.0
  estimate_parasitics -placement
  set leaf_sizes [dict create]
  set far_leaves 0
  foreach port {core_clk fab_clk} {
    foreach net [dict get [clock_network $port] leaf] {
      set driver ""
      set pins {}
      set sink_terms {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } else {
          lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
          lappend sink_terms $term
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ni $leaf_masters} continue
      if {[string match clkbuf_* [$driver getName]]} {
        lassign [term_xy [$driver findITerm X]] dx dy
        set far 0
        foreach term $sink_terms {
          lassign [term_xy $term] sx sy
          if {abs($sx - $dx) + abs($sy - $dy) > $far_distance} { set far 1 }
        }
        if {$far} {
          incr far_leaves
          continue
        }
      }
      foreach master $leaf_masters {
        replace_cell [$driver getName] $master
        set worst 0.0
        foreach pin $pins {
          set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst <= $leaf_slew} break
      }
      dict incr leaf_sizes $master
    }
  }
  puts "cts: leaf buffers sized for [format %.3f $leaf_slew] ns at the clock pins: [join [lmap {master count} $leaf_sizes {format "%s %d" $master $count}] {, }];\
    $far_leaves with a register over [format %.0f $far_distance] um away keep the builder's size"
}

# Report the bank gates' output slew
set gate_slew 0.0
set gate_worst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getName] in $gates} continue
  set pin [get_pins [$inst getName]/GCLK]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $gate_slew} {
    set gate_slew $slew
    set gate_worst [$inst getName]
  }
}
if {$gate_worst ne ""} { puts [format "cts: worst bank gate output slew %.3f ns at %s" $gate_slew $gate_worst] }

# Legalize the tree
set_placement_padding -global -left 1 -right 1
detailed_placement

# Balance the taps and the SRAM clock pins
# Each tap's tree is built alone, so the taps differ by their sinks' spread and count. A chain
# of small buffers ahead of each early tap brings its mean latency up to the latest tap's. Each
# SRAM clock pin gets its own leaf buffer and is aimed 0.2 ns ahead of the registers, which
# eases the SRAM input hold and the read path.
clock_wires_on Metal4
set stage_delay 0.12
set sram_lead 0.2
# Give the bank gate above a register's clock pin, through its leaf buffer, or nothing
proc bank_gate_above {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} { return [$driver getName] }
    if {![string match sg13g2_buf_* $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Give the mean latency of each group of sinks
# A gate tap's registers are grouped by their bank gate instead, because its gates stand at their
# registers' centres, up to a few hundred um apart, and one delay ahead of the tap cannot match
# them. In run M4 one gate tap's registers spread from 1.984 to 2.397 ns.
proc group_means {port} {
  global sram_taps balanced_gates
  set means {}
  foreach item [dict get [clock_network $port] sinks] {
    lassign $item pin_name group
    if {[string match */u_sram/* $pin_name]} {
      dict set sram_taps $pin_name $group
      set group $pin_name
    } elseif {[string match *_gate_tap* $group]} {
      set gate [bank_gate_above $pin_name]
      if {$gate ne ""} {
        dict set balanced_gates $gate 1
        set group $gate
      }
    }
    dict lappend means $group [get_property [get_pins $pin_name] arrival_max_rise]
  }
  return [dict map {group values} $means { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# An SRAM clock pin hangs below a tap, so the tap's own chain delays it too. Its chain counts
# the stages that its tap gets in the same round; without that, the SRAM pins of run R1 came
# out 0.3 ns after the registers instead of 0.2 ns ahead, and the skew reached 0.624 ns.
set delay_count 0
set sram_taps [dict create]
set balanced_gates [dict create]
foreach round {1 2} {
  estimate_parasitics -placement
  foreach port {core_clk fab_clk} {
    set means [group_means $port]
    set tap_means [dict values [dict filter $means key *_tap*]]
    set target [tcl::mathfunc::max {*}$tap_means]
    puts [format "cts: balance round %d, %s taps from %.3f to %.3f ns" $round $port [tcl::mathfunc::min {*}$tap_means] $target]
    set tap_stages [dict create]
    set ordered [concat [dict keys [dict filter $means script {group mean} {expr {![string match */u_sram/* $group]}}]] \
      [dict keys [dict filter $means key */u_sram/*]]]
    foreach group $ordered {
      set mean [dict get $means $group]
      set is_sram [string match */u_sram/* $group]
      set aim [expr {$is_sram ? $target - $sram_lead : $target}]
      set upstream 0
      if {$is_sram && [dict exists $sram_taps $group] && [dict exists $tap_stages [dict get $sram_taps $group]]} {
        set upstream [dict get $tap_stages [dict get $sram_taps $group]]
      }
      set stages [expr {int(floor(($aim - $mean) / $stage_delay + 0.3)) - $upstream}]
      if {$is_sram && $round == 1} { set stages [expr {max(1, $stages)}] }
      if {!$is_sram} { dict set tap_stages $group [expr {max(0, $stages)}] }
      if {$stages <= 0} continue
      set pin_name [expr {$is_sram ? $group : ([dict exists $balanced_gates $group] ? "$group/CLK" : "$group/A")}]
      set load [get_pins $pin_name]
      set slash [string last / $pin_name]
      set term [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
      set box [$term getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      for {set stage 0} {$stage < $stages} {incr stage} {
        incr delay_count
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load -location $location \
          -buffer_name clock_delay$delay_count -net_name clock_delay${delay_count}_out
      }
    }
  }
  detailed_placement
}
puts "cts: $delay_count delay buffers added to balance the tree"

# Find the trunk nets: every clock net from a port down to the nets that feed the leaf buffers
# A leaf net feeds only register and macro clock pins.
set trunk_nets {}
set leaf_nets {}
foreach port {core_clk fab_clk} {
  set network [clock_network $port]
  lappend trunk_nets {*}[dict get $network trunk]
  lappend leaf_nets {*}[dict get $network leaf]
}
puts "cts: [llength $trunk_nets] trunk nets, [llength $leaf_nets] leaf nets"

# Route the trunk at double width and spacing on Metal4 and Metal5
# The rule covers Metal2 and Metal3 too, where the router lands a via stack on a buffer pin.
create_ndr -name clock_trunk \
  -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set trunk_file [open $back_dir/reports/trunk_nets.txt w]
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
  puts $trunk_file [$net getName]
}
close $trunk_file
foreach net $leaf_nets { $net setSigType CLOCK }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5

check_placement -verbose

# Time the tree from the mean arrival
# Port budgets count from the registers' mean arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
estimate_parasitics -placement
report_clock_latency -clock core_clk > $back_dir/reports/cts_latency.rpt
puts "cts: tree built"
report_tns
report_wns
report_worst_slack -min

# Repair slew and capacitance with margins
# Placement parasitics read data slew low: the first routed block had 133 pins over the
# specification's 1.0 ns after the routing stage's repair at 10% margin. repair_design skips
# a net that case analysis holds, which left a buf_1 driving the four plane clock gates' test
# enables over 1.4 mm at 1.22 ns in run B8, so the test controls are freed for the repair.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair setup with a margin for the routed wires, then hold at both corners
# The first routed block read its worst paths about 0.9 ns slower from extraction than from
# global-route parasitics, and placement parasitics are more optimistic still.
# Hold repair pads the SRAM inputs, which need about 1 ns at the slow corner. The hold margin
# is 0.1 ns, because the table SRAM inputs of run C2 lost 0.053 ns at the fast corner between
# global-route parasitics and extraction.
set routed_margin 0.3
set setup_passes [expr {[info exists ::env(SETUP_PASSES)] ? $::env(SETUP_PASSES) : 200}]
repair_timing -setup -setup_margin $routed_margin -repair_tns 100 -max_passes $setup_passes -verbose
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -verbose
report_tns
report_wns
report_worst_slack -min

# Repair hold in the shift mode
read_sdc constraints/rbd_shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -verbose
read_sdc constraints/rbd_func.sdc

# Legalize the repairs
detailed_placement
optimize_mirroring

# Keep the trunk pins clear of the supply via columns
# A via stack on a trunk pin, and the Metal4 wire that leaves it, keep 0.42 um from the supply
# pads. Run T4 left two pins unjoined, both on cells whose pins lay within 1 um of a column.
# Each such cell moves by whole sites to the nearest place where every trunk pin is 1 um clear
# of the columns, inside its row and off the other trunk cells, which stay where they are while
# the rest is legalized around them.
set columns [supply_columns]
set clearance [expr {round(1.0 * $dbu)}]
set near [trunk_pins_near_columns $columns $clearance]
set trunk_cells [dict create]
foreach port {core_clk fab_clk} {
  foreach net [dict get [clock_network $port] trunk] {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} { dict set trunk_cells [$inst getName] $inst }
    }
  }
}
set taken {}
dict for {name inst} $trunk_cells {
  if {![dict exists $near $name]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
set largest 0
foreach name [lsort [dict keys $near]] {
  set inst [dict get $trunk_cells $name]
  set box [$inst getBBox]
  set found 0
  for {set step 1} {$step <= 100 && !$found} {incr step} {
    foreach dx [list [expr {$step * $site}] [expr {-$step * $site}]] {
      if {[ranges_near_columns [dict get $near $name] $columns $clearance $dx]} continue
      set x1 [expr {[$box xMin] + $dx}]
      set x2 [expr {[$box xMax] + $dx}]
      set in_row 0
      foreach span $row_spans {
        lassign $span ry rx1 rx2
        if {$ry == [$box yMin] && $x1 - $site >= $rx1 && $x2 + $site <= $rx2} { set in_row 1; break }
      }
      if {!$in_row} continue
      # Each cell keeps the placement padding of one site on each side
      set free 1
      foreach other $taken {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 - 2 * $site < $ox2 && $x2 + 2 * $site > $ox1 && [$box yMin] < $oy2 && [$box yMax] > $oy1} { set free 0; break }
      }
      if {!$free} continue
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {$lx + $dx}] $ly
      lappend taken [list $x1 [$box yMin] $x2 [$box yMax]]
      set largest [expr {max($largest, abs($dx))}]
      incr moved
      set found 1
      break
    }
  }
  # Look in the rows above and below for a cell with no clear place in its own row
  # Only a cell that finds none in its row takes this, so every other cell keeps its place.
  for {set rows 1} {$rows <= 4 && !$found} {incr rows} {
    foreach dy [list [expr {$rows * $row_height}] [expr {-$rows * $row_height}]] {
      if {$found} break
      set y1 [expr {[$box yMin] + $dy}]
      set y2 [expr {[$box yMax] + $dy}]
      for {set step 0} {$step <= 100 && !$found} {incr step} {
        foreach dx [lsort -unique [list [expr {$step * $site}] [expr {-$step * $site}]]] {
          if {[ranges_near_columns [dict get $near $name] $columns $clearance $dx]} continue
          set x1 [expr {[$box xMin] + $dx}]
          set x2 [expr {[$box xMax] + $dx}]
          set orient ""
          foreach span $row_spans {
            lassign $span ry rx1 rx2 row_orient
            if {$ry == $y1 && $x1 - $site >= $rx1 && $x2 + $site <= $rx2} { set orient $row_orient; break }
          }
          if {$orient eq ""} continue
          set free 1
          foreach other $taken {
            lassign $other ox1 oy1 ox2 oy2
            if {$x1 - 2 * $site < $ox2 && $x2 + 2 * $site > $ox1 && $y1 < $oy2 && $y2 > $oy1} { set free 0; break }
          }
          if {!$free} continue
          lassign [$inst getLocation] lx ly
          $inst setOrient $orient
          $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
          lappend taken [list $x1 $y1 $x2 $y2]
          set largest [expr {max($largest, abs($dx) + abs($dy))}]
          incr moved
          set found 1
          puts [format "cts: %s moved %d rows and %.2f um to a clear place" $name [expr {$dy / $row_height}] [expr {double($dx) / $dbu}]]
          break
        }
      }
    }
  }
  if {!$found} { puts "cts: no clear place for $name within 100 sites and 4 rows" }
}
dict for {name inst} $trunk_cells { $inst setPlacementStatus FIRM }
detailed_placement
dict for {name inst} $trunk_cells { $inst setPlacementStatus PLACED }
set left [dict size [trunk_pins_near_columns $columns $clearance]]
puts [format "cts: %d of %d trunk cells had a pin within 1 um of the %d supply via columns, %d moved by up to %.2f um, %d left" \
  [dict size $near] [dict size $trunk_cells] [llength $columns] $moved [expr {double($largest) / $dbu}] $left]
if {$left} { error "cts: $left trunk cells have a pin within 1 um of a supply via column" }
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_design_area

write_db $back_dir/5_1_cts.odb
