# Long-life set-up

# Locate the kit's slow views
set kit_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_libs [list \
  $kit_lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_lib_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# Read the kit's default slew limits
set kit_max_transition {}
foreach lib_file $kit_libs {
  set stream [open $lib_file r]
  set text [read $stream]
  close $stream
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
    error "long-life set-up: no default_max_transition in $lib_file"
  }
  lappend kit_max_transition $limit
}
set kit_max_transition [tcl::mathfunc::min {*}$kit_max_transition]
puts "long-life set-up: kit slew limit $kit_max_transition ns"

# Derate cells and nets
# Late cell delay carries 5% OCV plus 7% aging; early cell delay gets the OCV alone,
# because aging only slows devices and must not be credited to hold.
set ocv 0.05
set aging 0.07
set_timing_derate -late -cell_delay [expr {1.0 + $ocv + $aging}]
set_timing_derate -early -cell_delay [expr {1.0 - $ocv}]
set_timing_derate -late -net_delay [expr {1.0 + $ocv}]
set_timing_derate -early -net_delay [expr {1.0 - $ocv}]

# Clock uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Slew limits, never looser than the kit's
set_max_transition [expr {min(1.0, $kit_max_transition)}] [current_design]
set_max_transition [expr {min(0.5, $kit_max_transition)}] -clock_path [all_clocks]
