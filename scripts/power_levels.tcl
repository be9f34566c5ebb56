# Clock tree levels for the power breakdown

source flow/clock_network.tcl

proc fail {reason} {
  puts "power_levels: FAIL $reason"
  exit 1
}

foreach name {CHECK_DATABASE LEVELS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "input: $name is not set" }
}
set database $::env(CHECK_DATABASE)
if {![file exists $database]} { fail "input: $database is missing" }
puts "power_levels: reading $database"
read_db $database

# Give the output net of a clock cell
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return "NULL"
}

# Give the clock cells that a cell's output net feeds, and its other loads
proc loads_of {inst clock_of} {
  set cells {}
  set sinks 0
  set net [output_net $inst]
  if {$net eq "NULL"} { return [list $cells $sinks] }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set load [$term getInst]
    if {[dict exists $clock_of [$load getName]]} {
      lappend cells [$load getName]
    } elseif {[[$load getMaster] isBlock] || [has_output $load]} {
      incr sinks
    }
  }
  return [list $cells $sinks]
}

# Walk both clocks
set clock_of [dict create]
set cell_of [dict create]
foreach port {core_clk fab_clk} {
  set network [clock_network $port]
  if {![llength [dict get $network cells]]} { fail "walk: $port reaches no clock cell" }
  foreach inst [dict get $network cells] {
    set name [$inst getName]
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $port} { fail "walk: $name is on both core_clk and fab_clk" }
    dict set clock_of $name $port
    dict set cell_of $name $inst
  }
  puts "power_levels: $port has [llength [lsort -unique [dict get $network cells]]] clock cells and [llength [dict get $network sinks]] sinks"
}

# Name the levels that the clock tree stage places by name
# The trunk names are those of the tree stage, and the skew ECO's stages count as delay stages.
# Every clock gate other than a plane's own is a bank gate, whatever its name.
set level_of [dict create]
dict for {name inst} $cell_of {
  set master [[$inst getMaster] getName]
  set base [lindex [split $name /] end]
  if {[string match sg13g2_*lgcp_* $master]} {
    if {[regexp {^u_plane_[a-z]+/u_clock_gate/u_cell$} $name]} {
      dict set level_of $name plane_gate
    } else {
      dict set level_of $name bank_gate
    }
  } elseif {[regexp {^(clock_root|fab_clock_root|clock_south|clock_north|clock_free_[a-z]+|clock_branch_\w+|\w+_tap\d+)$} $name]} {
    dict set level_of $name trunk
  } elseif {[regexp {^(clock|skew)_delay\d+$} $base]} {
    dict set level_of $name delay
  } elseif {[regexp {^clock_split\d+$} $base]} {
    dict set level_of $name split
  }
}

# Find the leaf buffers
# A leaf buffer is a tree builder's buffer (clkbuf_*) or a bank gate's own leaf buffer
# (clock_bank_leaf*) whose output net feeds register or macro clock pins and no clock cell.
dict for {name inst} $cell_of {
  if {[dict exists $level_of $name] || ![regexp {^(clkbuf_|clock_bank_leaf)} $name]} continue
  lassign [loads_of $inst $clock_of] cells sinks
  if {![llength $cells] && $sinks} { dict set level_of $name leaf }
}

# Find the level above the leaves
# It is every other tree builder's buffer whose output net feeds at least one leaf buffer,
# whatever else that net feeds.
dict for {name inst} $cell_of {
  if {[dict exists $level_of $name] || ![regexp {^(clkbuf_|clock_bank_leaf)} $name]} continue
  lassign [loads_of $inst $clock_of] cells sinks
  foreach load $cells {
    if {[dict exists $level_of $load] && [dict get $level_of $load] eq "leaf"} {
      dict set level_of $name above_leaf
      break
    }
  }
}

# Put the other tree builder's buffers inside the taps, and fail on any other cell
set unclassified {}
dict for {name inst} $cell_of {
  if {[dict exists $level_of $name]} continue
  if {[string match clkbuf_* $name]} {
    dict set level_of $name tree
  } else {
    lappend unclassified "$name ([[$inst getMaster] getName])"
  }
}
if {[llength $unclassified]} {
  foreach item [lrange [lsort $unclassified] 0 9] { puts "power_levels: no level for $item" }
  fail "levels: no level fits [llength $unclassified] of the clock cells"
}

# Write the table and count each level
# Names lose the escapes of the database, as sign-off's power table writes them.
set counts [dict create]
set output [open $::env(LEVELS_FILE) w]
puts $output "instance\tclock\tlevel"
foreach name [lsort [dict keys $level_of]] {
  set level [dict get $level_of $name]
  set clock [dict get $clock_of $name]
  puts $output "[string map {\\ {}} $name]\t$clock\t$level"
  dict incr counts "$clock $level"
}
close $output
foreach key [lsort [dict keys $counts]] {
  puts [format "power_levels: %-8s %-10s %5d" {*}$key [dict get $counts $key]]
}
puts "power_levels: wrote [dict size $level_of] clock cells to $::env(LEVELS_FILE)"
