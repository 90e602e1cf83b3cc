# Release 1.3: setup and slew fix on the routed database, from the parasitics of its own
# extraction (the final stage's SPEF of ECO3_FIX_INPUT)
#
# The first route's extraction misses setup only on the ECO's table read-back paths
# (u_geometry/select20 and u_regfile/rdata), whose chains of cells with no larger size drive
# long routed wires; the global routes read them about 0.4 ns better than the routed wires.
# As in release 1.2's fix stage (eco/scripts/fix.tcl), each driver with an output slew above
# ECO3_FIX_SLEW on a path within ECO3_FIX_MARGIN of zero gets a buffer beside it that takes
# its whole load. A macro input over its slew limit gets a buffer beside it that drives only
# that pin and its diode. The nets that a buffer splits are estimated from their placement,
# the others keep their extracted parasitics. No cell is resized: repair_timing on a routed
# database stopped with signal 11 in the global router's callback (runs/eco2-fetch.rst).
# The new buffers are legalised with every other cell locked; the next stage lays every
# wire again.
set ::clock_tree_built 1
set input $::env(ECO3_FIX_INPUT)
set ::env(STAGE_INPUT) $input
source $::env(RSM_ROOT)/flow/scripts/open.tcl
read_sdc $::env(RSM_ROOT)/eco/rsm_eco1.sdc
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set output $::env(FLOW_BUILD)/$::env(ECO3_FIX_OUTPUT).odb
set prefix $::env(ECO3_FIX_OUTPUT)
file delete -force $output
set margin $::env(ECO3_FIX_MARGIN)
set slew_limit $::env(ECO3_FIX_SLEW)
read_spef -corner slow $::env(FLOW_BUILD)/$input.spef.slow
read_spef -corner fast $::env(FLOW_BUILD)/$input.spef.fast
puts "eco3_fix: on the extraction of $input, margin $margin ns, slew $slew_limit ns"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set units [$block getDbUnitsPerMicron]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set count 0

# an instance by the name that the timing reports print, whose brackets the database escapes
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# the diode of each macro input (eco/ant/diodes.tcl's report)
set diode_of [dict create]
set file [open $reports/eco3_diodes.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 3} continue
  dict set diode_of [string map {\\ {}} [lindex $line 2]] [lindex $line 0]
}
close $file

# macro inputs over their slew limit
with_output_to_variable slew_report { report_check_types -max_slew -violators -digits 3 }
set split_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)/([A-Za-z0-9_\[\]]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name term_name]} continue
  set inst [find_inst $block $inst_name]
  if {$inst eq "NULL"} {
    error "eco3_fix: no instance $inst_name in the slew report"
  }
  if {![[$inst getMaster] isBlock]} {
    error "eco3_fix: $inst_name/$term_name is over its slew limit and is not a macro input; this stage mends only those"
  }
  set iterm [$inst findITerm $term_name]
  set net [$iterm getNet]
  set pin_name [string map {\\ {}} [$inst getName]/$term_name]
  if {![dict exists $diode_of $pin_name]} {
    error "eco3_fix: $pin_name has no diode in $reports/eco3_diodes.rpt"
  }
  set diode [$block findInst [dict get $diode_of $pin_name]]
  if {[[$diode findITerm A] getNet] ne $net} {
    error "eco3_fix: the diode of $pin_name is not on its net"
  }
  # the timing pins of the macro input and its diode, matched by name without escapes
  set wanted [list $pin_name [string map {\\ {}} [$diode getName]/A]]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[string map {\\ {}} [get_full_name $pin]] in $wanted} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 2} {
    error "eco3_fix: found [llength $loads] of the pins $wanted on [$net getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  incr count
  set name ${prefix}_$count
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net -load_pins $loads
  lappend split_nets $net [$iterm getNet]
  puts "eco3_fix: sg13g2_buf_4 $name in front of $wanted, on [$net getName]"
}
foreach net $split_nets {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}

# driver pins on the paths within the margin, from report_checks: a driver line has the
# capacitance, slew, delay and time columns, then the edge, the pin and the cell
proc path_drivers {margin} {
  with_output_to_variable path_text [list report_checks -path_delay max -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $margin -fields {slew cap} -digits 3]
  set drivers {}
  set paths 0
  set clock_part 1
  foreach line [split $path_text "\n"] {
    if {[string match "Startpoint:*" $line]} {
      incr paths
      set clock_part 1
      continue
    }
    if {[regexp {clock network delay} $line]} {
      set clock_part 0
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set clock_part 1
      continue
    }
    if {$clock_part} continue
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} \
        $line -> cap slew delay time pin cell]} {
      lappend drivers [list $pin $cell $cap $slew]
    }
  }
  return [list $paths $drivers]
}

# up to three passes, each on the view with the buffers of the passes before
set buffered [dict create]
for {set pass 1} {$pass <= 3 && [sta::worst_slack_cmd max] < $margin} {incr pass} {
  lassign [path_drivers $margin] paths drivers
  set chosen [dict create]
  foreach entry $drivers {
    lassign $entry pin cell cap slew
    if {$slew <= $slew_limit || [dict exists $chosen $pin] || [dict exists $buffered $pin]} continue
    dict set chosen $pin [list $cell $cap $slew]
  }
  puts "eco3_fix: pass $pass: $paths paths within the margin, [dict size $chosen] new drivers with a slew above $slew_limit ns on them"
  if {[dict size $chosen] == 0} break
  set split_nets {}
  dict for {pin info} $chosen {
    dict set buffered $pin 1
    lassign $info cell cap slew
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      error "eco3_fix: cannot read the pin $pin"
    }
    set inst [find_inst $block $inst_name]
    if {$inst eq "NULL"} {
      error "eco3_fix: no instance $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
      puts "eco3_fix: $pin left alone: its net is a trunk, a supply or has none"
      continue
    }
    set buffer [expr {$cap < 0.08 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    incr count
    set name ${prefix}_$count
    insert_buffer -net [$net getName] -buffer_cell $buffer -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set driver_net [$iterm getNet]
    lappend split_nets $net $driver_net
    puts "eco3_fix: $buffer $name after $pin ($cell, [format %.3f $cap] pF, slew [format %.3f $slew] ns)"
  }
  foreach net $split_nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  puts "eco3_fix: pass $pass: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns after $count buffers,\
    with the split nets estimated"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
puts "eco3_fix: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns and hold\
  [sta::format_time [sta::worst_slack_cmd min] 3] ns with $count buffers"
report_checks -path_delay max -fields {slew cap} -digits 3

# legalisation: the new buffers move, every other cell stays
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
puts "eco3_fix: written [file tail $output] with $count buffers"
