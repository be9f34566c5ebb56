# Power recovery on the data paths

source flow/libraries.tcl
source flow/settings.tcl
source flow/clock_network.tcl
set back_dir $::env(BACK_DIR)
set input_db $back_dir/5_1_spares.odb
puts "recover_power: reading $input_db"
read_db $input_db
set ::clock_tree_built 1
read_sdc constraints/rbd_func.sdc
source flow/layer_rc.tcl
clock_wires_on Metal4
set_dont_use $dont_use_cells
set block [ord::get_db_block]
estimate_parasitics -placement

# Find the SRAM inputs and the pads ahead of them
# The pads are the buffers and delay cells in the chain that ends on an SRAM input pin, found by
# walking from the pin back to the first cell that is neither. The hold repair's own cells are
# named hold<N>, and the chains mix them with the placement repair's buffers, which set the hold
# as much.
set sram_inputs {}
set hold_pads [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    lappend sram_inputs [$inst getName]/[[$term getMTerm] getName]
    set net [$term getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
      if {[dict exists $hold_pads [$driver getName]]} break
      dict set hold_pads [$driver getName] $driver
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }
}
set repair_pads [llength [lsearch -all -regexp [dict keys $hold_pads] {(^|/)hold[0-9]+$}]]
puts "recover_power: [llength $sram_inputs] SRAM inputs, [dict size $hold_pads] pads ahead of them, $repair_pads of them from the hold repair"

# Report setup, hold and the SRAM input hold at both corners
proc report_slacks {label} {
  global sram_inputs
  set figures [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  foreach corner {slow fast} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -corner $corner -to [get_pins $sram_inputs] -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    if {$worst == 1e9} { error "recover_power: no hold path to an SRAM input at $corner" }
    lappend figures $worst
  }
  puts [format "recover_power: %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, SRAM input hold %.3f ns slow, %.3f ns fast" \
    $label {*}$figures]
}

# Count the masters of the data cells
proc data_masters {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

report_slacks "before recovery"
report_design_area
set before [data_masters]

# Size down cells on paths with slack, with the hold pads held
# The pads would be the first cells sized down, because their paths have the most setup slack,
# while their hold is set at the slow corner.
dict for {name inst} $hold_pads { $inst setDoNotTouch 1 }
repair_timing -recover_power 100 -verbose
report_slacks "after recovery"

# Repair setup back to the tree stage's margin
# The recovery takes no margin: in run L4 it left the worst setup slack at +0.164 ns from
# +0.321 ns. The margin is the tree stage's own, 0.3 ns at the placement estimate. In run R8 the
# tree stage's worst setup slack read +0.317 ns on the block and +0.103 ns on the grade, and
# sign-off read +0.486 ns and +0.100 ns on their layouts, so the estimate here was never more
# than 0.003 ns above sign-off.
set recovery_margin 0.3
repair_timing -setup -setup_margin $recovery_margin -repair_tns 100 -max_passes 200 -verbose
dict for {name inst} $hold_pads { $inst setDoNotTouch 0 }
report_slacks "after setup repair"

set resized 0
set after [data_masters]
dict for {name master} $before {
  if {[dict exists $after $name] && [dict get $after $name] ne $master} { incr resized }
}
puts "recover_power: $resized cells resized"

# Repair hold at both corners, then in the shift mode
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -verbose
read_sdc constraints/rbd_shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -verbose
read_sdc constraints/rbd_func.sdc
estimate_parasitics -placement

# Legalize with the clock tree held
# The tree stage moved every trunk cell clear of the supply via columns, so the tree stays.
set tree_cells {}
foreach port {core_clk fab_clk} {
  foreach inst [dict get [clock_network $port] cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend tree_cells $inst
    }
  }
}
detailed_placement
foreach inst $tree_cells { $inst setPlacementStatus PLACED }
check_placement -verbose
estimate_parasitics -placement
report_slacks "after hold repair"
report_design_area

write_db $back_dir/5_1_power.odb
