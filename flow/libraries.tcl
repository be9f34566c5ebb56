# Libraries at the slow and fast corners

set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set loaded_corners {slow fast}
define_corners {*}$loaded_corners
read_liberty -corner slow $platform_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_lib_dir/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib_dir/${master}_fast_1p32V_m55C.lib
}
set_thread_count $::env(NUM_CORES)
