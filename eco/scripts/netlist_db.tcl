# a synthesized netlist as a database, with the names that the flow gives its cells
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
read_verilog $::env(NETLIST)
link_design rsm
write_db $::env(NETLIST_DB)
