# Antenna diodes at the SRAM macros
#
# The router's antenna check counts neither the metal nor the gates inside a macro. A kit SRAM's
# own wire at an input takes up to 41% of the kit's ratio (its LEF, ANTENNAPARTIALMETALAREA over
# ANTENNAGATEAREA), so a top-level route that check_antennas passes can still break the ratio
# on the layout. Each input pin of a macro therefore gets a diode of its own in the first row
# outside the macro halo in front of the pin, and each cell input that a macro output drives gets
# a diode beside its cell. A diode on the net next to the pin is joined by the short wire between
# them, on the pin's own layer or below, wherever the rest of the net is routed.
#
# Each pin is matched to a diode of its own on its net within reach. add_macro_diodes places a
# diode for each pin left unmatched, so that a stage that moves loads can call it again; the
# caller legalizes the new cells. macro_diode_misses gives the pins left unmatched, for the check
# on the final database.

set macro_diode_master sg13g2_antennanp
# Reach from a macro pin: the 10 um halo and up to 30 um along the rows outside it, where the
# read data registers stand in front of the pins
set macro_diode_pin_reach 40.0
# Reach from a driven cell's pin: up to four rows and a few cells away in the crowd of read
# data registers
set macro_diode_gate_reach 25.0

proc macro_diode_is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

# Centre of a terminal in database units
proc macro_diode_term_xy {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Join a diode to a net, or take it off, also where the net is kept from the repairs (dont_touch,
# as global placement marks each macro read data net), whose mark is then set again
proc macro_diode_connect {term net} {
  set kept [$net isDoNotTouch]
  if {$kept} { $net setDoNotTouch 0 }
  $term connect $net
  if {$kept} { $net setDoNotTouch 1 }
}

proc macro_diode_disconnect {term} {
  set net [$term getNet]
  set kept [$net isDoNotTouch]
  if {$kept} { $net setDoNotTouch 0 }
  $term disconnect
  if {$kept} { $net setDoNotTouch 1 }
}

# Pins that need a diode: {term kind x y} with kind "macro" for a macro input and "gate" for a
# cell input that a macro output drives, and (x, y) the pin's centre in database units
proc macro_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set io [[$term getMTerm] getIoType]
      if {$io eq "INPUT"} {
        lappend pins [concat [list $term macro] [macro_diode_term_xy $term]]
      } elseif {$io eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst eq $inst || [[$load_inst getMaster] isBlock] || [macro_diode_is_diode $load_inst]} continue
          if {[[$load getMTerm] getIoType] ne "INPUT"} continue
          lappend pins [concat [list $load gate] [macro_diode_term_xy $load]]
        }
      }
    }
  }
  return $pins
}

# Match each pin to a diode of its own on its net: the nearest free one within reach, taking
# the closest pairs first. Gives {term kind x y distance} for each pin, with distance in um and
# -1 for a pin left without a diode.
proc macro_diode_match {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set by_net [dict create]
  foreach pin [macro_diode_pins] { dict lappend by_net [[lindex $pin 0] getNet] $pin }
  set matched {}
  set ::macro_diode_matched_names {}
  dict for {net pins} $by_net {
    set diodes {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![macro_diode_is_diode $inst]} continue
      set box [$inst getBBox]
      lappend diodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
    }
    set pairs {}
    for {set p 0} {$p < [llength $pins]} {incr p} {
      lassign [lindex $pins $p] term kind x y
      set reach [macro_diode_reach $kind]
      for {set d 0} {$d < [llength $diodes]} {incr d} {
        lassign [lindex $diodes $d] cx cy
        set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
        if {$distance <= $reach} { lappend pairs [list $distance $p $d] }
      }
    }
    set pin_distance [lrepeat [llength $pins] -1]
    set taken [dict create]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance p d
      if {[lindex $pin_distance $p] >= 0 || [dict exists $taken $d]} continue
      lset pin_distance $p $distance
      dict set taken $d 1
      lappend ::macro_diode_matched_names [lindex $diodes $d 2]
    }
    for {set p 0} {$p < [llength $pins]} {incr p} {
      lappend matched [concat [lindex $pins $p] [list [lindex $pin_distance $p]]]
    }
  }
  return $matched
}

proc macro_diode_reach {kind} {
  expr {$kind eq "macro" ? $::macro_diode_pin_reach : $::macro_diode_gate_reach}
}

# Free places for diodes
# A place is free if it lies in a row, on the site grid, and clear of every obstacle: a
# placement blockage, every diode, and an instance that the caller names by its placement status
# or name, with the site that the legalizer keeps free on each side of a cell. Obstacles are kept
# by row and by 20 um bin.
proc macro_diode_grid {statuses names} {
  global macro_diode_rows macro_diode_taken macro_diode_site macro_diode_width macro_diode_height
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set macro_diode_width [$master getWidth]
  set macro_diode_height [$master getHeight]
  array unset macro_diode_rows
  array unset macro_diode_taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    set macro_diode_site [[$row getSite] getWidth]
    lappend macro_diode_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    macro_diode_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[macro_diode_is_diode $inst]} {
      set box [$inst getBBox]
      macro_diode_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } elseif {[$inst getPlacementStatus] in $statuses || [dict exists $names [$inst getName]]} {
      set box [$inst getBBox]
      macro_diode_occupy [expr {[$box xMin] - $macro_diode_site}] [$box yMin] [expr {[$box xMax] + $macro_diode_site}] [$box yMax]
    }
  }
}

proc macro_diode_occupy {x1 y1 x2 y2} {
  global macro_diode_rows macro_diode_taken
  set bin 20000
  foreach row_y [array names macro_diode_rows] {
    if {$row_y >= $y2 || $row_y + $::macro_diode_height <= $y1} continue
    for {set b [expr {$x1 / $bin}]} {$b <= ($x2 - 1) / $bin} {incr b} {
      lappend macro_diode_taken($row_y,$b) [list $x1 $x2]
    }
  }
}

proc macro_diode_free {x row_y} {
  global macro_diode_taken
  set bin 20000
  set x2 [expr {$x + $::macro_diode_width}]
  for {set b [expr {$x / $bin}]} {$b <= ($x2 - 1) / $bin} {incr b} {
    if {![info exists macro_diode_taken($row_y,$b)]} continue
    foreach span $macro_diode_taken($row_y,$b) {
      lassign $span a1 a2
      if {$a1 < $x2 && $a2 > $x} { return 0 }
    }
  }
  return 1
}

# Nearest free place to a pin's centre (x, y), in the rows from first_y on, stepping by step (a
# signed row height) for up to eight rows, or in that row alone for a step of 0, and up to 120
# sites either way; gives {x y orient}, or "" if none is free
proc macro_diode_find {x y first_y step} {
  global macro_diode_rows
  set best ""
  set site $::macro_diode_site
  set half [expr {$::macro_diode_width / 2}]
  foreach row_y [lsort -integer [array names macro_diode_rows]] {
    if {$step == 0} {
      if {$row_y != $first_y} continue
    } elseif {$step < 0} {
      if {$row_y > $first_y || $row_y < $first_y + 8 * $step} continue
    } else {
      if {$row_y < $first_y || $row_y > $first_y + 8 * $step} continue
    }
    set dy [expr {abs($row_y + $::macro_diode_height / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    foreach segment $macro_diode_rows($row_y) {
      lassign $segment x1 x2 orient
      set origin [expr {$x1 + ($x - $half - $x1) / $site * $site}]
      for {set i 0} {$i <= 240} {incr i} {
        set cx [expr {$origin + ($i + 1) / 2 * ($i % 2 ? 1 : -1) * $site}]
        set cost [expr {$dy + abs($cx + $half - $x)}]
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        if {$cx < $x1 || $cx + $::macro_diode_width > $x2 || ![macro_diode_free $cx $row_y]} continue
        set best [list $cost $cx $row_y $orient]
      }
    }
  }
  if {$best eq ""} { return "" }
  return [lrange $best 1 end]
}

# Place for a macro pin's diode: the nearest free place in front of the pin, from the first
# row outside the halo outwards
proc macro_diode_place_at_macro {term x y} {
  global macro_diode_rows
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[$term getInst] getBBox]
  set halo [expr {round($::macro_halo * $dbu)}]
  set rows [lsort -integer [array names macro_diode_rows]]
  set first ""
  if {$y - [$box yMin] <= [$box yMax] - $y} {
    set limit [expr {[$box yMin] - $halo - $::macro_diode_height}]
    foreach row_y $rows { if {$row_y <= $limit} { set first $row_y } }
    set step [expr {-$::macro_diode_height}]
  } else {
    set limit [expr {[$box yMax] + $halo}]
    foreach row_y [lreverse $rows] { if {$row_y >= $limit} { set first $row_y } }
    set step $::macro_diode_height
  }
  if {$first eq ""} { return "" }
  macro_diode_find $x $y $first $step
}

# Place for a driven cell's diode: the nearest free place in the cell's row or the four rows on
# either side
proc macro_diode_place_at_gate {term x y} {
  set row_y [[[$term getInst] getBBox] yMin]
  set best ""
  foreach k {0 1 -1 2 -2 3 -3 4 -4} {
    set first [expr {$row_y + $k * $::macro_diode_height}]
    set found [macro_diode_find $x $y $first 0]
    if {$found eq ""} continue
    lassign $found cx cy
    set cost [expr {abs($cx + $::macro_diode_width / 2 - $x) + abs($cy + $::macro_diode_height / 2 - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [concat [list $cost] $found] }
  }
  if {$best eq ""} { return "" }
  return [lrange $best 1 end]
}

# Names of the diodes that macro_diode_match matches to a pin
proc macro_diode_match_diodes {} {
  macro_diode_match
  return $::macro_diode_matched_names
}

# Give each pin left without a diode the nearest spare diode within reach: a diode of this file
# that no pin of its net is matched to, as a repair leaves behind on the old net when it moves
# pins to a new one. The diode stays where it is and changes net. Gives the number moved.
proc macro_diode_rehome {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spare {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match macro_diode_* [$inst getName]]} continue
    set term [$inst findITerm A]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set box [$inst getBBox]
    dict set spare [$inst getName] [list $term $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # A diode matched to a pin of its net is not spare
  set matched [macro_diode_match_diodes]
  foreach name $matched { dict unset spare $name }
  set moved 0
  foreach pin [macro_diode_match] {
    lassign $pin term kind x y distance
    if {$distance >= 0} continue
    set reach [expr {[macro_diode_reach $kind] * $dbu}]
    set best ""
    dict for {name entry} $spare {
      lassign $entry diode_term net cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d <= $reach && ($best eq "" || $d < [lindex $best 1])} { set best [list $name $d] }
    }
    if {$best eq ""} continue
    set name [lindex $best 0]
    set diode_term [lindex [dict get $spare $name] 0]
    macro_diode_disconnect $diode_term
    macro_diode_connect $diode_term [$term getNet]
    dict unset spare $name
    incr moved
  }
  return $moved
}

# Add the missing diodes: first each pin without one takes a spare diode within reach
# (macro_diode_rehome, whose count ::macro_diode_rehomed keeps), and then each pin still without
# one gets a new diode at the nearest free place, set FIRM so that the caller's legalization moves
# other cells and not the diode; gives the new instances, which the caller sets PLACED once it
# has legalized.
# Mode "push": the places are clear of fixed, firm and locked cells, of the spare cells and of
# the driven cells, and the legalizer moves other cells off them. Mode "free": the places are
# clear of every placed cell, for a stage that locks the cells it does not change.
proc add_macro_diodes {{mode push}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} { error "diodes: no master $::macro_diode_master" }
  set serial 0
  foreach inst [$block getInsts] {
    if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number] && $number >= $serial} { set serial [expr {$number + 1}] }
  }
  set pins [macro_diode_match]
  set names [dict create]
  if {$mode eq "free"} {
    set statuses {PLACED FIRM LOCKED FIXED COVER}
  } elseif {$mode eq "push"} {
    set statuses {FIRM LOCKED FIXED COVER}
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} { dict set names [$inst getName] 1 }
    }
    foreach pin $pins {
      if {[lindex $pin 1] eq "gate"} { dict set names [[[lindex $pin 0] getInst] getName] 1 }
    }
  } else {
    error "diodes: unknown mode $mode"
  }
  set added {}
  set ::macro_diode_rehomed 0
  if {[lsearch -index end $pins -1] < 0} { return $added }
  set ::macro_diode_rehomed [macro_diode_rehome]
  if {$::macro_diode_rehomed > 0} { set pins [macro_diode_match] }
  if {[lsearch -index end $pins -1] < 0} { return $added }
  macro_diode_grid $statuses $names
  foreach pin $pins {
    lassign $pin term kind x y distance
    if {$distance >= 0} continue
    if {$kind eq "macro"} {
      set place [macro_diode_place_at_macro $term $x $y]
    } else {
      set place [macro_diode_place_at_gate $term $x $y]
    }
    if {$place eq ""} { error "diodes: no free place near [[$term getInst] getName]/[[$term getMTerm] getName]" }
    lassign $place dx dy orient
    set inst [odb::dbInst_create $block $master macro_diode_$serial]
    incr serial
    $inst setOrient $orient
    $inst setLocation $dx $dy
    $inst setPlacementStatus FIRM
    macro_diode_occupy $dx $dy [expr {$dx + $::macro_diode_width}] [expr {$dy + $::macro_diode_height}]
    macro_diode_connect [$inst findITerm A] [$term getNet]
    lappend added $inst
  }
  return $added
}

# Pins with no diode within reach: {pin kind distance}, distance -1 for none on the net
proc macro_diode_misses {} {
  set misses {}
  foreach pin [macro_diode_match] {
    lassign $pin term kind x y distance
    if {$distance < 0} {
      lappend misses [list [[$term getInst] getName]/[[$term getMTerm] getName] $kind]
    }
  }
  return $misses
}

# Pins of each kind, those left without a diode, and the farthest matched diode:
# dict kind {pins misses worst worst_pin}
proc macro_diode_summary {} {
  set summary [dict create macro {0 0 0.0 none} gate {0 0 0.0 none}]
  foreach pin [macro_diode_match] {
    lassign $pin term kind x y distance
    lassign [dict get $summary $kind] count misses worst worst_pin
    incr count
    if {$distance < 0} {
      incr misses
    } elseif {$distance > $worst} {
      set worst $distance
      set worst_pin [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    dict set summary $kind [list $count $misses $worst $worst_pin]
  }
  return $summary
}

# Move the diode nearest to a pin from the pin's old net to its new one, when a stage moves the
# pin to another net; gives the diode's name, or "" if the old net has none within reach
proc macro_diode_take {term old new} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [macro_diode_term_xy $term] x y
  set kind [expr {[[[$term getInst] getMaster] isBlock] ? "macro" : "gate"}]
  set best ""
  set best_distance [expr {[macro_diode_reach $kind] * $dbu}]
  foreach other [$old getITerms] {
    set inst [$other getInst]
    if {![macro_diode_is_diode $inst]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { return "" }
  macro_diode_disconnect $best
  macro_diode_connect $best $new
  return [[$best getInst] getName]
}
