set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

set_thread_count $::env(THREADS)

# timing views
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
