# Libraries of one corner

set corner_name $::env(CORNER)
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
switch $corner_name {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_suffix slow_1p08V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_suffix fast_1p32V_m55C
  }
  typ {
    set cell_lib sg13g2_stdcell_typ_1p20V_25C
    set sram_suffix typ_1p20V_25C
  }
  default { error "corner: unknown corner $corner_name" }
}

# Read one corner only
# With several corners loaded, a view or a latency mixes them.
set loaded_corners [list $corner_name]
define_corners $corner_name
read_liberty -corner $corner_name $platform_lib_dir/$cell_lib.lib
foreach master $sram_masters {
  read_liberty -corner $corner_name $sram_lib_dir/${master}_$sram_suffix.lib
}

# Set the threads, in openroad or in sta, which names the command only in its namespace
if {[info commands ::ord::get_db] ne ""} {
  set_thread_count $::env(NUM_CORES)
} else {
  sta::set_thread_count $::env(NUM_CORES)
}
