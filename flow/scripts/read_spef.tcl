set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# cell models of the corner
if {$corner eq "slow"} {
  set stdcell_lib sg13g2_stdcell_slow_1p08V_125C
  set sram_lib slow_1p08V_125C
} else {
  set stdcell_lib sg13g2_stdcell_fast_1p32V_m40C
  set sram_lib fast_1p32V_m55C
}
read_liberty $platform_dir/lib/$stdcell_lib.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$sram_lib.lib
}

read_verilog $views/rsm.v
link_design rsm
read_spef $views/rsm_$corner.spef
report_parasitic_annotation
read_sdc $views/rsm_func.sdc

# insertion delay to the registers and macros, with the OCV derate
report_clock_latency -digits 3
report_clock_skew -digits 3

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# worst slack at the ports of each link
foreach {link inputs outputs} {
  map {map_valid map_data[*] map_last map_frame[*]} {map_ready}
  tile {tile_valid tile_data[*] tile_last tile_frame[*]} {tile_ready}
  filter {start_valid start_data[*] pose_ready} {start_ready pose_valid pose_data[*] pose_last}
  ring {ring_in_valid ring_in_data[*]} {ring_out_valid ring_out_data[*]}
} {
  foreach {direction ports} [list in $inputs out $outputs] {
    foreach delay {max min} {
      if {$direction eq "in"} {
        set paths [find_timing_paths -from [get_ports $ports] -path_delay $delay]
      } else {
        set paths [find_timing_paths -to [get_ports $ports] -path_delay $delay]
      }
      set path [lindex $paths 0]
      set pin [get_full_name [[$path path] pin]]
      if {$direction eq "in"} {
        set pin [get_full_name [[[$path path] start_path] pin]]
      }
      puts "spef: $corner $link $direction $delay slack [sta::format_time [$path slack] 3] at $pin"
    }
  }
}

# insertion delay without the OCV derate, for comparison with the timing model
unset_timing_derate
report_clock_latency -digits 3
