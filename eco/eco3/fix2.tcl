# Release 1.3: electrical fix with margins on the second route, from the parasitics of its own
# extraction (ECO3_FIX_INPUT's SPEF)
#
# Each full route lays 1.0's long nets at the SRAMs a little differently, and
# the diodes' branches lengthen the nets at the macro inputs, so slews and loads near their
# limits move over them from one route to the next: the first route left two BIST address
# inputs over the slew limit, the second a BIST write enable, two buffer inputs and three
# driver loads over theirs (runs/eco3-release.rst). This stage mends every pin within a margin
# of its limit, not only those over it, so that the next route does not put them over again:
#
# - a driver whose load is within ECO3_FIX2_CAP of its capacitance limit (a share of the
#   limit), or whose net has a load pin within ECO3_FIX2_SLEW of its slew limit, gets a
#   buffer beside it that takes its whole load (sg13g2_buf_8); the driver then loads only the
#   buffer's pin;
# - where that driver is a macro output, the buffer's input gets a diode of its own, since
#   every cell input that a macro output drives has one (eco/ant/diodes.tcl), and the buffer is
#   sg13g2_buf_4;
# - where the driver is already an sg13g2_buf_8 or sg13g2_buf_16, each load pin over the margin
#   gets a buffer in front of it instead, and a macro input takes its diode along.
#
# No cell is resized. The nets that a buffer splits are estimated from their placement, the
# others keep their extracted parasitics, and the new cells are legalised with every other
# cell locked; the next stage lays every wire again.
set ::clock_tree_built 1
set input $::env(ECO3_FIX_INPUT)
set ::env(STAGE_INPUT) $input
source $::env(RSM_ROOT)/flow/scripts/open.tcl
read_sdc $::env(RSM_ROOT)/eco/rsm_eco1.sdc
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set prefix $::env(ECO3_FIX_OUTPUT)
set output $::env(FLOW_BUILD)/$prefix.odb
file delete -force $output
set slew_share $::env(ECO3_FIX2_SLEW)
set cap_share $::env(ECO3_FIX2_CAP)
read_spef -corner slow $::env(FLOW_BUILD)/$input.spef.slow
read_spef -corner fast $::env(FLOW_BUILD)/$input.spef.fast
puts "eco3_fix2: on the extraction of $input, slew margin $slew_share and capacitance margin $cap_share of the limit"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set units [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# the diodes beside the pins (eco/ant/diodes.tcl's report, names without escapes)
set diode_of [dict create]
set file [open $reports/eco3_diodes.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 3} continue
  dict set diode_of [string map {\\ {}} [lindex $line 2]] [lindex $line 0]
}
close $file

# pins within the margin: "name limit value slack" lines of report_check_types
proc near_limit {check share} {
  with_output_to_variable text [list report_check_types $check -max_count 5000 -digits 4]
  set pins {}
  set lines 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/([A-Za-z0-9_\[\]]+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> inst term limit value slack]} continue
    incr lines
    if {$slack < $share * $limit} {
      lappend pins [list $inst $term $limit $value]
    }
  }
  if {$lines == 0} {
    error "eco3_fix2: no pin read from report_check_types $check"
  }
  return $pins
}

set drivers [dict create]
set front [dict create]
set slew_pins [near_limit -max_slew $slew_share]
set cap_pins [near_limit -max_capacitance $cap_share]
puts "eco3_fix2: [llength $slew_pins] pins within the slew margin, [llength $cap_pins] drivers within the capacitance margin"
foreach entry [concat $slew_pins $cap_pins] {
  lassign $entry inst_name term limit value
  set inst [find_inst $block $inst_name]
  if {$inst eq "NULL"} {
    error "eco3_fix2: no instance $inst_name"
  }
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    puts "eco3_fix2: $inst_name/$term left alone: its net is a trunk, a supply or has none"
    continue
  }
  # the net's driver
  set driver "NULL"
  foreach other [$net getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    puts "eco3_fix2: $inst_name/$term left alone: its net [$net getName] has no cell driver"
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master getName] in {sg13g2_buf_8 sg13g2_buf_16} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
    dict set front "[$inst getName]/$term" [list $iterm $limit $value]
  } else {
    dict set drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [list $driver "$inst_name/$term $value of $limit"]
  }
}

set count 0
set split_nets {}
# buffers after drivers
dict for {pin info} $drivers {
  lassign $info driver reason
  set net [$driver getNet]
  set macro [[[$driver getInst] getMaster] isBlock]
  set buffer [expr {$macro ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  incr count
  set name ${prefix}_$count
  insert_buffer -net [$net getName] -buffer_cell $buffer -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set driver_net [$driver getNet]
  lappend split_nets $net $driver_net
  puts "eco3_fix2: $buffer $name after $pin ($reason)"
  if {$macro} {
    set diode [odb::dbInst_create $block $diode_master ${name}_diode]
    [$diode findITerm A] connect $driver_net
    $diode setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $diode setPlacementStatus PLACED
    puts "eco3_fix2: diode ${name}_diode at the input of $name, which the macro output $pin drives"
  }
}
# buffers in front of loads of strong drivers
dict for {pin info} $front {
  lassign $info iterm limit value
  set net [$iterm getNet]
  set wanted [list [string map {\\ {}} $pin]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set key [string map {\\ {}} $pin]
    if {![dict exists $diode_of $key]} {
      error "eco3_fix2: macro input $pin has no diode in $reports/eco3_diodes.rpt"
    }
    lappend wanted [string map {\\ {}} [dict get $diode_of $key]/A]
  }
  set loads {}
  foreach sta_pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[string map {\\ {}} [get_full_name $sta_pin]] in $wanted} {
      lappend loads $sta_pin
    }
  }
  if {[llength $loads] != [llength $wanted]} {
    error "eco3_fix2: found [llength $loads] of the pins $wanted on [$net getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  incr count
  set name ${prefix}_$count
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net -load_pins $loads
  lappend split_nets $net [$iterm getNet]
  puts "eco3_fix2: sg13g2_buf_4 $name in front of $wanted (slew $value of $limit)"
}
foreach net $split_nets {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
report_check_types -max_slew -max_count 10 -digits 3
report_check_types -max_capacitance -max_count 10 -digits 3
puts "eco3_fix2: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns and hold\
  [sta::format_time [sta::worst_slack_cmd min] 3] ns with $count buffers"

# legalisation: the new cells move, every other cell stays
set still {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend still $inst
}
detailed_placement
foreach inst $still {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $output
puts "eco3_fix2: written [file tail $output] with $count buffers"
