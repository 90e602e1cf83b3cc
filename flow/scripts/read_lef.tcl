set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set views $::env(VIEWS_DIR)
set logs $::env(VIEWS_READ_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
read_lef $views/rsm.lef

# chip stand-in
# A top with one instance of the abstract shows that the macro links and places as
# the chip will use it. Only the clock is connected.
set top $logs/rsm_top.v
set file [open $top w]
puts $file "module rsm_top (input clk);\n  rsm u_rsm (.clk(clk));\nendmodule"
close $file
read_verilog $top
link_design rsm_top
initialize_floorplan -die_area {0 0 3000 2300} -core_area {100 100 2900 2200} -site CoreSite

set block [ord::get_db_block]
set inst [$block findInst u_rsm]
$inst setOrigin 200000 200000
$inst setPlacementStatus FIRM
set master [$inst getMaster]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
puts "lef: master rsm, class [$master getType], size $width x $height um, [llength [$master getMTerms]] pins"
set box [$inst getBBox]
puts "lef: u_rsm placed at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) to ([expr {[$box xMax] / 1000.0}], [expr {[$box yMax] / 1000.0}]) um"

# pins by edge
set edges {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / 1000.0}]
      set y0 [expr {[$box yMin] / 1000.0}]
      set x1 [expr {[$box xMax] / 1000.0}]
      set y1 [expr {[$box yMax] / 1000.0}]
      if {$x0 == 0} {
        set edge west
      } elseif {$x1 == $width} {
        set edge east
      } elseif {$y0 == 0} {
        set edge south
      } elseif {$y1 == $height} {
        set edge north
      } else {
        set edge inside
      }
      regsub {\[.*} $name {} port
      regsub {_.*} $port {} group
      dict lappend edges "[$mterm getSigType] $edge $layer $group" $port
    }
  }
}
dict for {key ports} $edges {
  puts "lef: [format %-24s $key] [format %4d [llength $ports]] shapes, ports [lsort -unique $ports]"
}

# obstructions
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    "[expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {[dict exists $obstructions $name]} {
    puts "lef: obstruction $name [dict get $obstructions $name]"
  } else {
    puts "lef: obstruction $name none"
  }
}

# supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  set iterms [[$block findNet $net] getITerms]
  puts "lef: $net joins [llength $iterms] pin of [[[lindex $iterms 0] getInst] getName]"
}
