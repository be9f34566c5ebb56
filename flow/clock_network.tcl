# Clock network walk

# Tell whether a cell has a signal output
# Antenna diodes have none, and are neither clock cells nor sinks.
proc has_output {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { return 1 }
  }
  return 0
}

# Tell whether the clock passes through a cell
# Buffers, inverters and clock gates pass it on. Registers and macros are its sinks.
proc passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![has_output $inst]} { return 0 }
  if {[string match sg13g2_*lgcp_* [$master getName]]} { return 1 }
  return [expr {![$master isSequential]}]
}

# Walk a clock from its port down to the sinks
# Gives a dict: trunk (nets that feed a clock cell), leaf (nets that feed only sinks), cells,
# and sinks as {instance/pin group}, where group is the nearest tap above the sink.
proc clock_network {port_name} {
  set block [ord::get_db_block]
  set port_net [$block findNet $port_name]
  if {$port_net eq "NULL"} { error "clock network: no net on port $port_name" }
  set trunk {}
  set leaf {}
  set cells {}
  set sinks {}
  set frontier [list [list $port_net $port_name]]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net group
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set feeds_cell 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[passes_clock $inst]} {
          set feeds_cell 1
          lappend cells $inst
          set below $group
          if {[regexp {_tap\d+$} [$inst getName]] || $group eq $port_name} { set below [$inst getName] }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] $below] }
          }
        } elseif {[[$inst getMaster] isBlock] || [has_output $inst]} {
          lappend sinks [list [$inst getName]/[[$term getMTerm] getName] $group]
        }
      }
      if {$feeds_cell} { lappend trunk $net } else { lappend leaf $net }
    }
    set frontier $next
  }
  return [dict create trunk $trunk leaf $leaf cells $cells sinks $sinks]
}
