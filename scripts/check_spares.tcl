# Spare cell report

# Record a breach
proc breach {class detail} {
  global failures
  lappend failures $class
  puts "check_spares: FAIL $class: $detail"
}

# Stop on input that cannot be read
proc unreadable {detail} {
  puts "check_spares: FAIL input: $detail"
  exit 1
}

# Read and check the database
# Any error that the checks do not expect still ends the report with a failure line.
if {[catch {
  source flow/libraries.tcl
  source flow/clock_network.tcl
  set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
  set reach_limit 75.0
  set tie_limit 7
  set halo_um 10.0
  set trunk_side_um 2.4
  set failures {}

  # Wanted content of a group, ties aside
  set wanted {
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
    sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1
  }
  set tie_masters {sg13g2_tiehi sg13g2_tielo}

  # Read the list of used spares
  # Each line holds an instance name and the function that the change gave it.
  set used [dict create]
  set used_list [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
  if {$used_list ne ""} {
    if {![file isfile $used_list]} { unreadable "used list '$used_list' is missing" }
    if {[catch {open $used_list} channel]} { unreadable "used list: $channel" }
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[string trim $line] eq ""} continue
      if {![regexp {^\s*(\S+)\s+(\S.*)$} $line - name function]} {
        unreadable "used list line $number '$line' is not '<instance> <function>'"
      }
      if {[dict exists $used $name]} { unreadable "used list line $number names $name a second time" }
      dict set used $name [string trimright $function]
    }
    close $channel
    if {![dict size $used]} { unreadable "used list '$used_list' names no spare" }
    puts "check_spares: used list $used_list names [dict size $used] spares"
  } else {
    puts "check_spares: no used list (SPARE_USED unset or empty), so every spare must be unused"
  }

  if {$database eq "" || ![file exists $database]} { unreadable "database '$database' is missing" }
  puts "check_spares: reading $database"
  if {[catch {read_db $database} message]} { unreadable "read_db: $message" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { unreadable "no block in $database" }
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Find the macros, the lanes and the keep-outs
  set halo [expr {round($halo_um * $dbu)}]
  set keepouts {}
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list "keep-out of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[regexp {^u_plane_([cmyk])/u_buffer([01])/u_sram$} [$inst getName] - plane side]} {
      dict set tiles $plane $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $tiles] != 4 || [llength [concat {*}[dict values $tiles]]] != 16} {
    unreadable "tile buffers of [dict size $tiles] planes found, wanted both of each of 4"
  }
  set lanes_west 1e12
  set lanes_east -1e12
  set macro_rows {}
  dict for {plane sides} $tiles {
    lassign [dict get $sides 0] west_x1 y1 west_x2 y2
    lassign [dict get $sides 1] east_x1 - east_x2
    lappend keepouts [list "gap column at the $plane row" $west_x2 [expr {$y1 - $halo}] $east_x1 [expr {$y2 + $halo}]]
    lappend macro_rows [list $y1 $y2]
    set lanes_west [expr {min($lanes_west, $west_x1)}]
    set lanes_east [expr {max($lanes_east, $east_x2)}]
  }
  set macro_rows [lsort -integer -index 0 $macro_rows]
  foreach lower [lrange $macro_rows 0 end-1] upper [lrange $macro_rows 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] <= 2 * $halo} {
      lappend keepouts [list "free row between macro rows" $lanes_west [lindex $lower 1] $lanes_east [lindex $upper 0]]
    }
  }
  set middle [expr {([lindex $macro_rows 0 0] + [lindex $macro_rows end 1]) / 2}]
  proc region {x y} {
    global lanes_west lanes_east middle
    if {$x < $lanes_west} { return west }
    if {$x > $lanes_east} { return east }
    return [expr {$y > $middle ? "north" : "south"}]
  }

  # Collect the clock networks and the cells on their trunks
  set clock_nets [dict create]
  set landings {}
  set trunk_side [expr {round($trunk_side_um * $dbu)}]
  foreach port {core_clk fab_clk} {
    if {[catch {clock_network $port} network]} { unreadable "clock network of $port: $network" }
    foreach net [concat [dict get $network trunk] [dict get $network leaf]] { dict set clock_nets [$net getName] $port }
    foreach net [dict get $network trunk] {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict set landings [$inst getName] [list [expr {[$box xMin] - $trunk_side}] [expr {[$box yMin] - $row_height}] \
          [expr {[$box xMax] + $trunk_side}] [expr {[$box yMax] + $row_height}]]
      }
    }
  }
  if {![dict size $landings]} { unreadable "no clock-trunk cells found" }
  set landing_bin [expr {20 * $dbu}]
  array set landing_index {}
  dict for {name landing} $landings {
    lassign $landing lx1 ly1 lx2 ly2
    for {set i [expr {$lx1 / $landing_bin}]} {$i <= $lx2 / $landing_bin} {incr i} {
      for {set j [expr {$ly1 / $landing_bin}]} {$j <= $ly2 / $landing_bin} {incr j} {
        lappend landing_index($i,$j) [list $name {*}$landing]
      }
    }
  }

  # Sort the instances
  set groups [dict create]
  set design_count 0
  set design_area 0.0
  set diode_count 0
  set diode_area 0.0
  set spare_count 0
  set spare_area 0.0
  set macro_area 0.0
  set served {}
  array set edges {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* $name]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
      if {![regexp {^spare_([0-9]+)_([0-9]+)_} $name - column row]} {
        breach name "$name carries no group column and row"
        continue
      }
      dict lappend groups ${column}_$row $inst
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
      continue
    } elseif {[string match sg13g2_antenna* [$master getName]]} {
      incr diode_count
      set diode_area [expr {$diode_area + $area}]
    } else {
      incr design_count
      set design_area [expr {$design_area + $area}]
      set box [$inst getBBox]
      lappend edges([$box yMin],[$box xMin]) $name
      lappend edges([$box yMin],[$box xMax]) $name
      if {[regexp {^(u_plane_[cmyk]/u_(decoder|readout)/|eco1_[cmyk]_)} $name]} { lappend served $inst }
    }
  }
  if {![dict size $groups]} { unreadable "no spare cells (spare_*) in the block" }
  if {![llength $served]} { unreadable "no decoder or readout cells (u_plane_*/u_decoder/, u_plane_*/u_readout/)" }
  puts "check_spares: [dict size $groups] groups, [llength $served] decoder and readout cells"

  # Check the names on the used list
  set used_keys [dict create]
  dict for {name function} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      breach used "$name on the used list is not in the block"
    } elseif {![regexp {^spare_([0-9]+)_([0-9]+)_} $name - column row] || ![dict exists $groups ${column}_$row]} {
      breach used "$name on the used list is not a spare cell"
    } else {
      dict set used_keys ${column}_$row 1
    }
  }

  # Check each group
  # A group is whole when it holds exactly the wanted cells and at least one tie cell, and
  # none of them is used. A used spare is exempt from the rules for unused spares, and an
  # unlisted spare that is rewired fails. A used spare must drive a port or a pin outside the
  # unused spares, and is followed to the design after the groups. Tie loads, tie net marks,
  # content and placement hold for every group.
  set whole [dict create]
  set by_region [dict create]
  set beside 0
  set used_groups {}
  set rewired_groups {}
  set used_pins [dict create]
  set reach_direct [dict create]
  set reach_via [dict create]
  foreach key [lsort -dictionary [dict keys $groups]] {
    set insts [dict get $groups $key]
    set prefix spare_$key
    set group_used [dict exists $used_keys $key]
    set group_rewired 0
    set counts [dict create]
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    set centres {}
    set tie_loads {}
    foreach inst $insts {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set listed [dict exists $used $name]
      dict incr counts $master
      if {![$inst isPlaced]} {
        breach placement "$name is not placed"
        continue
      }
      set box [$inst getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      if {[info exists edges([$box yMin],[$box xMin])] || [info exists edges([$box yMin],[$box xMax])]} { incr beside }

      # Check keep-outs and trunk landings
      foreach keepout $keepouts {
        lassign $keepout what kx1 ky1 kx2 ky2
        if {[$box xMin] < $kx2 && [$box xMax] > $kx1 && [$box yMin] < $ky2 && [$box yMax] > $ky1} { breach keepout "$name is in the $what" }
      }
      set near [dict create]
      for {set i [expr {[$box xMin] / $landing_bin}]} {$i <= [$box xMax] / $landing_bin} {incr i} {
        for {set j [expr {[$box yMin] / $landing_bin}]} {$j <= [$box yMax] / $landing_bin} {incr j} {
          if {![info exists landing_index($i,$j)]} continue
          foreach landing $landing_index($i,$j) {
            lassign $landing trunk_cell lx1 ly1 lx2 ly2
            if {[$box xMin] < $lx2 && [$box xMax] > $lx1 && [$box yMin] < $ly2 && [$box yMax] > $ly1} { dict set near $trunk_cell 1 }
          }
        }
      }
      foreach trunk_cell [dict keys $near] { breach landing "$name is within $trunk_side_um um or a row of trunk cell $trunk_cell" }

      # Check every signal pin
      # Breaches of the unused-spare rules are held until the list says whether the spare is used.
      set unused_breaches {}
      set signs {}
      set pins {}
      set reached 0
      set design_reach 0
      set via_used {}
      set unloaded_outputs {}
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin $name/[$mterm getName]
        set net [$term getNet]

        # Count the loads outside the unused spares
        # A load on an unused spare does not count, because that spare stays tied off.
        if {[$mterm getIoType] eq "OUTPUT"} {
          set counted 0
          set spare_loads 0
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {$other eq $term || [$other isOutputSignal]} continue
              set load [[$other getInst] getName]
              if {![string match spare_* $load]} {
                incr counted
                incr design_reach
              } elseif {[dict exists $used $load]} {
                incr counted
                lappend via_used $load
              } else {
                incr spare_loads
              }
            }
            foreach port [$net getBTerms] {
              if {[$port getIoType] in {OUTPUT INOUT}} {
                incr counted
                incr design_reach
              }
            }
          }
          incr reached $counted
          if {$net eq "NULL"} {
            lappend unloaded_outputs "[$mterm getName] open"
          } elseif {!$counted} {
            lappend unloaded_outputs "[$mterm getName] on net [$net getName] with [expr {$spare_loads ? "loads only on unused spares" : "no load"}]"
          }
        }

        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
          lappend unused_breaches [list clock "$pin is on [dict get $clock_nets [$net getName]] clock net [$net getName]"]
          lappend signs "[$mterm getName] on clock net [$net getName]"
          lappend pins "[$mterm getName] [$net getName]"
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$net eq "NULL"} {
            lappend pins "[$mterm getName] open"
            continue
          }
          set loads {}
          foreach other [$net getITerms] {
            if {$other ne $term} { lappend loads [[$other getInst] getName]/[[$other getMTerm] getName] }
          }
          foreach port [$net getBTerms] { lappend loads [$port getName] }
          lappend pins "[$mterm getName] [$net getName] (loads [llength $loads])"
          if {$master in $tie_masters} {
            lappend tie_loads "[string range $name [string length $prefix]+1 end] [llength $loads]"
            if {[llength $loads] > $tie_limit} { breach tie "$pin drives [llength $loads] loads, more than $tie_limit" }
            foreach load $loads {
              if {![string match ${prefix}_* $load]} {
                lappend unused_breaches [list tie "$pin reaches $load outside its group"]
                lappend signs "[$mterm getName] reaches $load"
              }
            }
            if {![string match ${prefix}_* [$net getName]]} { breach name "tie net [$net getName] of $pin does not carry its group's name" }
            if {![$net isDoNotTouch]} {
              breach dont_touch "tie net [$net getName] of $pin [expr {$group_used ? "in used group $prefix " : ""}]is not dont_touch"
            }
            continue
          }
          if {[llength $loads]} {
            set scan [lsearch -all -inline -regexp $loads {/SCD$|/SCE$|^scan_}]
            if {[llength $scan]} { lappend unused_breaches [list scan "$pin drives the scan path at [join $scan {, }]"] }
            lappend unused_breaches [list output "$pin drives [llength $loads] pins: [join [lrange $loads 0 3] {, }]"]
            lappend signs "[$mterm getName] drives [llength $loads] pins"
          }
          continue
        }

        # An unused input must be tied by a tie cell of its own group
        set driver ""
        set driven 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
              set driven 1
            }
          }
          foreach port [$net getBTerms] {
            if {[$port getIoType] in {INPUT INOUT}} { set driven 1 }
          }
        }
        set tied [expr {$driver ne "" && [[$driver getMaster] getName] in $tie_masters &&
          [string match ${prefix}_* [$driver getName]] && ![llength [$net getBTerms]]}]
        if {$tied} {
          lappend pins "[$mterm getName] tied"
          continue
        }
        set source [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
        lappend signs "[$mterm getName] on $source"
        lappend pins "[$mterm getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]"
        if {$listed && !$driven} { breach used "$pin of a used spare is on $source, which nothing drives" }
        if {[$mterm getName] in {SCD SCE} || ($net ne "NULL" && [llength [lsearch -all -regexp [lmap port [$net getBTerms] {$port getName}] {^scan_}]])} {
          lappend unused_breaches [list scan "$pin is on $source, not on a tie cell of its group"]
        } else {
          lappend unused_breaches [list tie "$pin is on $source, not on a tie cell of its group"]
        }
      }

      # Hold a used spare to its list entry and an unused one to the unused-spare rules
      if {$listed} {
        if {![llength $signs]} {
          breach used "$name is on the used list but every input is tied and its output is open"
        } elseif {!$reached} {
          breach used "$name is on the used list but its output reaches no port and no pin outside the unused spares ([join $unloaded_outputs {, }])"
        } else {
          dict set reach_direct $name $design_reach
          dict set reach_via $name [lsort -unique $via_used]
        }
        dict set used_pins $name [list $master $pins]
        continue
      }
      if {![$inst isDoNotTouch]} { breach dont_touch "$name is not dont_touch" }
      foreach item $unused_breaches { breach {*}$item }
      if {[llength $signs]} {
        set group_rewired 1
        breach unlisted "$name ($master) is rewired but not on the used list: [join [lrange $signs 0 3] {, }]"
      }
    }

    # Compare the content with the list
    set missing {}
    dict for {master count} $wanted {
      set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      if {$have != $count} { lappend missing "$master $have of $count" }
    }
    set ties 0
    dict for {master count} $counts {
      if {$master in $tie_masters} {
        incr ties $count
      } elseif {![dict exists $wanted $master]} {
        lappend missing "$master $count extra"
      }
    }
    if {!$ties} { lappend missing "no tie cell" }
    if {[llength $missing]} { breach content "$prefix has [join $missing {, }]" }
    if {$group_used} { lappend used_groups $prefix }
    if {$group_rewired} { lappend rewired_groups $prefix }
    if {![llength $centres]} continue
    set region [region [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    dict incr by_region $region
    if {![llength $missing] && !$group_used && !$group_rewired} { dict set whole $key $centres }
    set state [expr {[llength $missing] ? "content FAIL" : "content as listed"}]
    if {$group_used} { append state ", used" }
    if {$group_rewired} { append state ", rewired off the list" }
    puts [format "check_spares: group %-12s %-5s at %8.2f %8.2f, box %5.2f x %5.2f um, %2d cells, %s, tie loads %s" \
      $prefix $region [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] \
      [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] [llength $insts] \
      $state [join [lsort $tie_loads] {, }]]
  }

  # Follow the used spares to the design
  # A used spare whose output reaches only other used spares must reach, through them, a port or
  # a pin of the design. Used spares that drive only each other, in a loop or a chain that ends on
  # no design pin, fail.
  set reaching [dict create]
  dict for {name count} $reach_direct {
    if {$count} { dict set reaching $name 1 }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name via} $reach_via {
      if {[dict exists $reaching $name]} continue
      foreach load $via {
        if {[dict exists $reaching $load]} {
          dict set reaching $name 1
          set changed 1
          break
        }
      }
    }
  }
  dict for {name via} $reach_via {
    if {![dict exists $reaching $name]} {
      breach used "$name is on the used list but its output reaches only used spares that reach no port and no pin of the design ([join $via {, }])"
    }
  }
  puts "check_spares: [dict size $reaching] of [dict size $reach_via] connected used spares reach a port or a pin of the design"

  # Check every signal net for more than one driver
  # A driver is an output pin of a cell or macro, or an input port of the block.
  set contended 0
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { lappend drivers [[$term getInst] getName]/[[$term getMTerm] getName] }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] in {INPUT INOUT}} { lappend drivers "port [$port getName]" }
    }
    if {[llength $drivers] > 1} {
      incr contended
      if {$contended <= 10} { breach contention "net [$net getName] has [llength $drivers] drivers: [join [lrange $drivers 0 3] {, }]" }
    }
  }
  if {$contended > 10} { breach contention "[expr {$contended - 10}] more nets have more than one driver" }
  puts "check_spares: $contended of $signal_nets signal nets have more than one driver"

  # List the used spares
  dict for {name function} $used {
    if {![dict exists $used_pins $name]} continue
    lassign [dict get $used_pins $name] master pins
    puts "check_spares: used $name $master: $function; [join $pins {, }]"
  }
  puts "check_spares: groups by region: [join [lmap region {west north south east} {format "%s %d" $region [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]}] {, }]"
  puts "check_spares: [dict size $whole] of [dict size $groups] groups whole, [llength $used_groups] used, [llength $rewired_groups] with a spare rewired off the list"
  if {[llength $used_groups]} { puts "check_spares: used groups [join $used_groups {, }]" }
  puts "check_spares: $beside spare cells abut a cell of the design without a free site between"

  # Find the farthest decoder or readout cell from a whole group
  # The distance to a group is the largest distance from the cell's centre to the centre of any
  # cell of the group. Groups are binned by their centres, and a group whose centre lies farther
  # than the best distance so far plus its own radius cannot be nearer.
  set bin [expr {100 * $dbu}]
  array set binned {}
  dict for {key centres} $whole {
    set sx 0.0
    set sy 0.0
    foreach centre $centres {
      lassign $centre cx cy
      set sx [expr {$sx + $cx}]
      set sy [expr {$sy + $cy}]
    }
    set gx [expr {$sx / [llength $centres]}]
    set gy [expr {$sy / [llength $centres]}]
    set radius 0.0
    foreach centre $centres {
      lassign $centre cx cy
      set radius [expr {max($radius, hypot($cx - $gx, $cy - $gy))}]
    }
    lappend binned([expr {int($gx / $bin)}],[expr {int($gy / $bin)}]) [list $key $gx $gy $radius $centres]
  }
  set worst_distance -1.0
  set worst_cell ""
  set worst_group ""
  set beyond 0
  set beyond_cells {}
  set bands [list 40.0 50.0 60.0 70.0 $reach_limit]
  set band_count [dict create]
  set unit_worst [dict create]
  foreach inst $served {
    set box [$inst getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set bx [expr {int($px / $bin)}]
    set by [expr {int($py / $bin)}]
    set candidates {}
    for {set reach 1} {$reach <= 30 && ![llength $candidates]} {incr reach} {
      for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
        for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
          if {[info exists binned($i,$j)]} { lappend candidates {*}$binned($i,$j) }
        }
      }
    }
    set ordered {}
    foreach group $candidates {
      lassign $group key gx gy radius
      lappend ordered [list [expr {hypot($px - $gx, $py - $gy)}] {*}$group]
    }
    set best 1e30
    set best_group ""
    foreach group [lsort -real -index 0 $ordered] {
      lassign $group centre_distance key gx gy radius centres
      if {$centre_distance - $radius >= $best} break
      set far 0.0
      foreach centre $centres {
        lassign $centre cx cy
        set far [expr {max($far, hypot($px - $cx, $py - $cy))}]
      }
      if {$far < $best} {
        set best $far
        set best_group $key
      }
    }
    set distance [expr {$best / $dbu}]
    set band [lsearch -sorted -real -bisect $bands $distance]
    if {$band < 0 || [lindex $bands $band] < $distance} { incr band }
    dict incr band_count $band
    if {$distance > $reach_limit} {
      incr beyond
      lappend beyond_cells [list $distance [$inst getName] [expr {$px / $dbu}] [expr {$py / $dbu}] $best_group]
    }
    regexp {^(u_plane_[cmyk]/u_[a-z]+)/} [$inst getName] - unit
    if {![dict exists $unit_worst $unit] || $distance > [lindex [dict get $unit_worst $unit] 0]} {
      dict set unit_worst $unit [list $distance [$inst getName] $best_group]
    }
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst_cell [$inst getName]
      set worst_group $best_group
      set worst_place [format "%.2f %.2f" [expr {$px / $dbu}] [expr {$py / $dbu}]]
    }
  }
  foreach unit [lsort [dict keys $unit_worst]] {
    lassign [dict get $unit_worst $unit] distance cell group
    puts [format "check_spares: %-20s farthest cell %.2f um from whole group spare_%s (%s)" $unit $distance $group $cell]
  }
  set upper [lmap band $bands {format "%.0f" $band}]
  puts "check_spares: decoder and readout cells by distance to the nearest whole group (um): [join [lmap index [lsort -integer [dict keys $band_count]] {format "%s %d" [expr {$index < [llength $bands] ? "up to [lindex $upper $index]" : "over [lindex $upper end]"}] [dict get $band_count $index]}] {, }]"
  set verdict [expr {$worst_distance <= $reach_limit ? "within" : "beyond"}]
  puts [format "check_spares: farthest decoder or readout cell %s at %s is %.2f um from whole group spare_%s, %s %.0f um" \
    $worst_cell $worst_place $worst_distance $worst_group $verdict $reach_limit]
  foreach item [lrange [lsort -real -decreasing -index 0 $beyond_cells] 0 9] {
    lassign $item distance cell px py group
    puts [format "check_spares: %s at %.2f %.2f is %.2f um from whole group spare_%s" $cell $px $py $distance $group]
  }
  if {$beyond} { breach distance "$beyond decoder and readout cells have no whole group within $reach_limit um" }

  # Set the spares beside the design's own cells
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "check_spares: design cells %d, %.0f um2; antenna diodes %d, %.0f um2; macros %.0f um2" \
    $design_count $design_area $diode_count $diode_area $macro_area]
  puts [format "check_spares: spare cells %d, %.0f um2, %.1f%% of the design's cell area" \
    $spare_count $spare_area [expr {100.0 * $spare_area / $design_area}]]
  puts [format "check_spares: core utilization %.1f%% without the spares, %.1f%% with them" \
    [expr {100.0 * ($design_area + $diode_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($design_area + $diode_area + $macro_area + $spare_area) / $core_area}]]

  set classes [dict create]
  foreach class {content tie clock scan output dont_touch placement keepout landing name distance used unlisted contention} { dict set classes $class 0 }
  foreach class $failures { dict incr classes $class }
  puts "check_spares: breaches by class: [join [lmap {class count} $classes {format "%s %d" $class $count}] {, }]"
  if {[llength $failures]} {
    puts "check_spares: FAIL [join [lmap {class count} $classes {if {!$count} continue; format "%s %d" $class $count}] {, }]"
    exit 1
  }
  puts "check_spares: pass"
} message]} {
  puts "check_spares: FAIL error: $message"
  exit 1
}
