source $::env(RSM_ROOT)/flow/scripts/views.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design rsm
# The clock gate stays in the list: the RTL instantiates it by name, and the resizer must
# neither add nor resize one.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_sdc $::env(RSM_ROOT)/constraints/rsm.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
remove_buffers

# outline
# The outline is that of the frozen design, so that every netlist is placed in the same
# core. The utilization it gives is reported; tie cells count once for every pin that
# they will drive after the fanout repair.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set cell_area [expr {$cell_area + $area * $loads}]
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78
set core_width 2688.0
set core_height [expr {508 * $row_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# tracks
# The kit's own tracks miss the cell pin grid. These pitches match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

# tie cells
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# macro rows
# Rows are placed from the north and south edges inward, with the core band between rows
# N and S taking what height is left. A macro in R0 has its pins on its south edge, and
# in MX on its north edge, so every row faces the tile channel or the core band.
set tile_master RM_IHPSG13_1P_512x64_c2_bm_bist
set meas_master RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_master RM_IHPSG13_2P_512x16_c2_bm_bist
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $tile_master && [regexp {g_tile\\?\[(\d)\\?\]} $name -> index]} {
    dict set macros T$index $inst
  } elseif {$master eq $meas_master && [regexp {g_meas\\?\[(\d)\\?\]} $name -> index]} {
    dict set macros M$index $inst
  } elseif {$master eq $bank_master && [regexp {g_bank\\?\[(\d)\\?\]} $name -> index]} {
    dict set macros P$index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the rows"
  }
}
if {[dict size $macros] != 14} {
  error "floorplan: found [dict size $macros] of the 14 macros"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set tile_height [lindex [macro_size [dict get $macros T0]] 1]
set bank_height [lindex [macro_size [dict get $macros P0]] 1]
set row_a_y [expr {$core_ury - $tile_height}]
# The tile channel is 140 um high, because a lower one overflowed on Metal3 and Metal5 and
# global routing took the double-width rule off the clock nets there.
set row_b_y [expr {$row_a_y - 140.0 - $tile_height}]
set row_n_y [expr {$row_b_y - 30.0 - $bank_height}]
set row_s_y $core_lly
set band_height [expr {$row_n_y - $row_s_y - $bank_height}]
puts [format "core band: %.1f um high" $band_height]
if {$band_height < 400.0} {
  error "floorplan: core band of $band_height um is too low for the logic"
}

# Each row is a list of macros and the channels that follow them, west to east. The
# 60 um channel after M1 in row B and after P4 in row N is the feed-through that carries
# tile and map read data down to the core band, so P4 is set back to end where M1 ends.
set meas_width [lindex [macro_size [dict get $macros M0]] 0]
set bank_width [lindex [macro_size [dict get $macros P0]] 0]
set rows [dict create \
  A [list $row_a_y R0 0.0 {M0 40 T0 40 T1 0}] \
  B [list $row_b_y MX 0.0 {M1 60 T2 40 T3 0}] \
  N [list $row_n_y R0 [expr {$meas_width - $bank_width}] {P4 60 P5 40 P6 40 P7 0}] \
  S [list $row_s_y MX 0.0 {P0 40 P1 100 P2 40 P3 0}]]

set channels {}
dict for {row spec} $rows {
  lassign $spec y orientation start sequence
  set x [expr {$core_llx + $start}]
  foreach {label channel} $sequence {
    set inst [dict get $macros $label]
    lassign [macro_size $inst] width height
    set snapped_x [expr {ceil($x / 0.48 - 1e-6) * 0.48}]
    set snapped_y [expr {floor($y / 0.42) * 0.42}]
    place_macro -macro_name [$inst getName] -location [list $snapped_x $snapped_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$snapped_x + $width}]
    if {$channel > 0} {
      lappend channels [list $x $snapped_y [expr {$x + $channel}] [expr {$snapped_y + $height}]]
    }
    set x [expr {$x + $channel}]
  }
}

# keep-outs
# A 10 um halo keeps cells off the macro edges and leaves pin access to the router.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Row pieces narrower than the TopMetal1 strap pitch (about 106 um) are left only in the
# channels between macros of a row and in the clock gap of row S. A strap pair is not sure
# to cross them, so they are removed, and those channels carry wires only.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 110 * $dbu} {
    odb::dbRow_destroy $row
  }
}

dict for {label inst} $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - int($halo * $dbu)}] [expr {[$box yMin] - int($halo * $dbu)}] \
    [expr {[$box xMax] + int($halo * $dbu)}] [expr {[$box yMax] + int($halo * $dbu)}] $inst
}

# Soft blockages over the channels between macros of a row and over the gap between rows
# B and N keep the global placer out of the channel mouths, where routing would overflow.
# Repair and clock buffers may still be placed there.
set row_b_box [[dict get $macros T3] getBBox]
set row_n_box [[dict get $macros P4] getBBox]
lappend channels [list $core_llx [expr {double([$row_n_box yMax]) / $dbu}] \
  [expr {double([$row_b_box xMax]) / $dbu}] [expr {double([$row_b_box yMin]) / $dbu}]]
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] \
    [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]]
  $blockage setSoft
}

# pins
source $::env(RSM_ROOT)/flow/scripts/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $::env(FLOW_BUILD)/floorplan.odb
