# Antenna diodes at the SRAM macros (release 1.0.1)
#
# The metal and gates inside a macro are not in the router's antenna model, so a net that
# crosses a macro's edge can break the kit's antenna rule in the GDS while check_antennas
# passes. Each input pin of a macro gets an sg13g2_antennanp beside it, and so does each
# standard-cell input that a macro output drives. A diode is put at its pin and legalised
# later; the macro halo keeps it at least 10 um from a macro pin.
#
# ant_insert_diodes returns a dict: diode name -> {net pin target_x target_y}, in DBU.
proc ant_insert_diodes {block} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "ant_insert_diodes: no sg13g2_antennanp in the libraries"
  }
  set width [$master getWidth]
  set diodes [dict create]
  set index 0
  set counts [dict create macros 0 inputs 0 unconnected 0 outputs 0 sinks 0 skipped_sinks 0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict incr counts macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$net eq "NULL"} {
        if {$direction eq "INPUT"} { dict incr counts unconnected }
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$direction eq "INPUT"} {
        dict incr counts inputs
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set diodes [ant_diode $block $master $net $x $y index] [list [$net getName] $pin $x $y]
      } elseif {$direction eq "OUTPUT"} {
        dict incr counts outputs
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if {$cell eq $inst} continue
          if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
          set sink_master [$cell getMaster]
          if {[$sink_master isBlock] || [$sink_master getType] eq "CORE_ANTENNACELL"} {
            # a macro input gets its own diode above; an existing diode needs none
            dict incr counts skipped_sinks
            continue
          }
          dict incr counts sinks
          set box [$sink getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
          set y [lindex [$cell getLocation] 1]
          set sink_pin "[$cell getName]/[[$sink getMTerm] getName]"
          dict set diodes [ant_diode $block $master $net $x $y index] [list [$net getName] $sink_pin $x $y]
        }
      }
    }
  }
  puts "ant_insert_diodes: [dict get $counts macros] macros, [dict get $counts inputs] connected inputs\
 ([dict get $counts unconnected] unconnected), [dict get $counts outputs] connected outputs driving\
 [dict get $counts sinks] cell inputs ([dict get $counts skipped_sinks] macro or diode inputs skipped);\
 [dict size $diodes] diodes"
  return $diodes
}

proc ant_diode {block master net x y index_var} {
  upvar $index_var index
  set name "ant_macro_$index"
  incr index
  if {[$block findInst $name] ne "NULL"} {
    error "ant_insert_diodes: $name exists already"
  }
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $name
}

# One line a diode: name, net, pin it serves, distance from that pin after legalisation (um).
# Returns the largest distance.
proc ant_report_diodes {block diodes file} {
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out "# diode net pin distance_um (Manhattan, from the point where it was put to where it was legalised)"
  set worst 0.0
  set total 0.0
  dict for {name entry} $diodes {
    lassign $entry net pin x y
    set inst [$block findInst $name]
    lassign [$inst getLocation] lx ly
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    set total [expr {$total + $distance}]
    if {$distance > $worst} { set worst $distance }
    puts $out [format "%s %s %s %.2f" $name $net $pin $distance]
  }
  close $out
  puts [format "ant_report_diodes: %d diodes, mean distance %.2f um, largest %.2f um" \
    [dict size $diodes] [expr {[dict size $diodes] ? $total / [dict size $diodes] : 0}] $worst]
  return $worst
}
