set ::env(STAGE_INPUT) floorplan
source $::env(RSM_ROOT)/flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Flops are replaced by scan flops here, because scan_replace crashes once the grid exists.
scan_replace
set scan_enable [$block findNet scan_en]
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
    incr flops
  }
}
puts "scan flops: $flops"

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "pdn: [llength $floating] supply pins without a net: [lrange $floating 0 9]"
}

# strap positions
# TopMetal1 straps come in VDD and VSS pairs, 25 across the core in five groups. The middle
# pair of every group is a trunk that runs to the north and south edges.
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set strap_pitch [expr {floor($core_width / 25.0 / 0.48) * 0.48}]
set strap_width 6.0
set trunk_width 20.0
set group_start [expr {($core_width - 25 * $strap_pitch) / 2.0 + $strap_pitch / 4.0 - $strap_width / 2.0}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps lie midway between two Metal1 rails, because a strap within about 1 um of
# a rail blocks that rail's via stacks to TopMetal1 along the whole row. The rails share
# the sideways current to the trunks, so the straps are 1.2 um wide every four rows to
# keep the rails beside the trunks inside the electromigration limit.
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 15.12 -spacing 6.36 -offset 16.41
for {set group 0} {$group < 5} {incr group} {
  foreach {first count} {0 2 3 2} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
      -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -number_of_straps $count \
      -offset [expr {$group_start + (5 * $group + $first) * $strap_pitch}]
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $trunk_width}] -number_of_straps 1 -extend_to_boundary \
    -offset [expr {$group_start + (5 * $group + 2) * $strap_pitch - ($trunk_width - $strap_width) / 2.0}]
}
# east tie of the tile rows
# The VSS grids of rows A and B met the core straps east of them only through the tile
# channel, whose rails then carried the north-east current to the trunk at 1.1 of the
# electromigration limit. One more VSS strap, 12 um inside the east edge of row B, crosses
# the east tile's VSS Metal5 and ties it, the channel and the east strip of row A together.
# The grid generator drops it when it lies closer to the VDD strap just west of it.
set tile_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_tile\\?\[[23]\\?\]} [$inst getName]]} {
    set tile_east [expr {max($tile_east, [[$inst getBBox] xMax])}]
  }
}
if {$tile_east == 0} {
  error "pdn: no tile macro of row B"
}
set tie_left [expr {double($tile_east) / $dbu - 12.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -nets VSS -number_of_straps 1 \
  -pitch $strap_pitch -offset [expr {$tie_left + $strap_width / 2.0 - double([$core xMin]) / $dbu}]

# Rail via stacks are limited to 14 columns, as wide as under a 6 um strap, because full
# stacks under a 20 um trunk left the cells between them no room to route.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 14
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grids
# The SRAM supply pins run north-south on Metal4. Metal5 straps cross them over the whole
# macro and join the core grid on TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.2 -spacing 10.6 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply pins
# pdngen gives a block pin to each strap that reaches the die edge, and only the trunks
# do, so each net has its pins at the ten trunk ends where the chip straps cross.
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal1]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set ends 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $top_metal && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
          incr ends
        }
      }
    }
  }
  if {$ends != 10} {
    error "pdn: $net_name has $ends pins at the trunk ends, not 10"
  }
}

# grid checks
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -error_file $::env(FLOW_BUILD)/pdn_$net_name.rpt
}

write_db $::env(FLOW_BUILD)/pdn.odb
