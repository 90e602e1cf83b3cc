# openroad -exit -no_init scripts/count_cells.tcl, with PLATFORM_DIR and SYNTH_NETLIST set
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
suppress_message ORD 2011
read_verilog $::env(SYNTH_NETLIST)
link_design rsm

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^sg13g2_(buf_|tiehi|tielo)} $master_name]} continue

  # Small units are flattened into the top by synthesis but keep their instance name as a
  # prefix. Generate indices are folded, so the lanes and the bank units count together.
  if {[regexp {^((?:g_\w+\\?\[\d+\\?\]\.)?u_\w+)} [$inst getName] -> copy]} {
    regsub -all {\\?\[[0-9]+\\?\]} $copy {[*]} unit
  } else {
    set copy rsm
    set unit rsm
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set flop [expr {[regexp {^sg13g2_s?df} $master_name] ? 1 : 0}]
  dict update units $unit entry {
    if {![info exists entry]} {
      set entry {0 0.0 0 {}}
    }
    lassign $entry count total flops copies
    set entry [list [incr count] [expr {$total + $area}] [expr {$flops + $flop}] [lsort -unique [concat $copies [list $copy]]]]
  }
}

set all_cells 0
set all_area 0.0
set all_flops 0
puts [format "%-24s %6s %9s %7s %12s" unit copies cells flops "area um2"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count total flops copies
  puts [format "%-24s %6d %9d %7d %12.0f" $unit [llength $copies] $count $flops $total]
  incr all_cells $count
  incr all_flops $flops
  set all_area [expr {$all_area + $total}]
}
puts [format "%-24s %6s %9d %7d %12.0f" total "" $all_cells $all_flops $all_area]

# Only the lane count changes with LANES, so the other counts hold for 1, 2 and 4 lanes.
set lane_unit {g_lane[*].u_lane}
if {[dict exists $units $lane_unit]} {
  lassign [dict get $units $lane_unit] lane_cells - - lane_copies
  set per_lane [expr {$lane_cells / [llength $lane_copies]}]
  foreach lanes {1 2 4} {
    puts [format "LANES %d: about %d logic cells" $lanes [expr {$all_cells - $lane_cells + $lanes * $per_lane}]]
  }
}
