set ::clock_tree_built 1
set eco $::env(ECO)
set ::env(STAGE_INPUT) $::env(ECO_INPUT)
source $::env(RSM_ROOT)/flow/scripts/open.tcl
read_sdc $::env(RSM_ROOT)/eco/rsm_eco1.sdc
set block [ord::get_db_block]
set output $::env(FLOW_BUILD)/$::env(ECO_OUTPUT).odb
file delete -force $output

# Setup fix on the routed database, from the parasitics of its own extraction
#
# The repair stage works on the first route's parasitics, and the second route lays the nets
# that it changed again, so its view and the second route's can differ by tenths of a
# nanosecond (-0.369 ns in the repair's record view, -0.561 ns on the extraction after the
# second route, in the probe of 7b8d5e0). This stage reads the extraction of the second
# route. Its failing paths are long chains of cells with no larger size (nand4_1, a221oi_1)
# or with one (nor4_2, a21oi_2) driving 30 to 170 fF of routed wire, with slews of 0.57 to
# 1.00 ns; the repair stage's resizing cannot shorten them, and its buffering judged each split
# net with the whole wire still on the driver. Here a buffer goes at the output of each such
# driver on a path within the margin: the driver then loads only the buffer's pin beside it,
# and the buffer drives the wire. The nets that a buffer splits are estimated from their
# placement in this view, the rest keep their extracted parasitics. The stage after routes
# the changed nets again, and the final extraction judges the result.
#
# ECO_FIX_MARGIN (ns): paths with less setup slack are worked on. ECO_FIX_SLEW (ns): a driver
# on such a path whose output slew at the slow corner is above it gets a buffer.
set margin [expr {[info exists ::env(ECO_FIX_MARGIN)] ? $::env(ECO_FIX_MARGIN) : 0.15}]
set slew_limit [expr {[info exists ::env(ECO_FIX_SLEW)] ? $::env(ECO_FIX_SLEW) : 0.45}]
read_spef -corner slow $::env(FLOW_BUILD)/$::env(ECO_INPUT).spef.slow
read_spef -corner fast $::env(FLOW_BUILD)/$::env(ECO_INPUT).spef.fast
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts "eco_fix: setup [sta::format_time $setup_slack 3] ns, hold [sta::format_time $hold_slack 3] ns\
  on the extraction of $::env(ECO_INPUT), margin $margin ns"
report_tns -digits 3
if {$setup_slack >= $margin} {
  puts "eco_fix: no fix"
  file copy $::env(FLOW_BUILD)/$::env(ECO_INPUT).odb $output
  exit
}

# driver pins on the paths within the margin, from report_checks: a driver line has the
# capacitance, slew, delay and time columns, then the edge, the pin and the cell
# (with_output_to_variable runs its body inside a procedure of its own, so the margin goes
# into the command as a value)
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

# The global-route guides stay: the route's full global route plans only the nets without a
# wire, so a kept net without its guide cannot be laid again when the detailed router or a
# repair round takes its wire off (runs/eco2-fetch.rst).
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set units [$block getDbUnitsPerMicron]
set count 0
set buffered [dict create]
# Up to three passes: each takes the paths within the margin again on the view with the
# buffers of the passes before, and buffers the drivers above the slew limit that have none.
for {set pass 1} {$pass <= 3 && [sta::worst_slack_cmd max] < $margin} {incr pass} {
  lassign [path_drivers $margin] paths drivers
  set chosen [dict create]
  foreach entry $drivers {
    lassign $entry pin cell cap slew
    if {$slew <= $slew_limit || [dict exists $chosen $pin] || [dict exists $buffered $pin]} continue
    dict set chosen $pin [list $cell $cap $slew]
  }
  puts "eco_fix: pass $pass: $paths paths within the margin, [dict size $chosen] new drivers with a slew above $slew_limit ns on them"
  if {[dict size $chosen] == 0} break
  set split_nets {}
  dict for {pin info} $chosen {
    dict set buffered $pin 1
    lassign $info cell cap slew
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      error "eco_fix: cannot read the pin $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_fix: no instance $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
      puts "eco_fix: $pin left alone: its net is a trunk, a supply or has none"
      continue
    }
    set buffer [expr {$cap < 0.08 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    incr count
    set name ${eco}_fix$count
    insert_buffer -net [$net getName] -buffer_cell $buffer -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set driver_net [$iterm getNet]
    lappend split_nets $net $driver_net
    puts "eco_fix: $buffer after $pin ($cell, [format %.3f $cap] pF, slew [format %.3f $slew] ns),\
      driver net [$driver_net getName], load net [$net getName]"
  }
  # the split nets estimated from their placement
  foreach net $split_nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  puts "eco_fix: pass $pass: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns after $count buffers,\
    with the split nets estimated"
}
# No resizing here: repair_timing on the second route's database stopped with signal 11 in the
# global router's callback (grt::GlobalRouter::addDirtyNet from dbInst::swapMaster), with or
# without the guides, and release 1.1's record shows the same stop.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "eco_fix: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns and hold\
  [sta::format_time [sta::worst_slack_cmd min] 3] ns with $count buffers"
report_checks -path_delay max -fields {slew cap} -digits 3

# legalization: the new buffers move, every other cell stays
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
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $output
puts "eco_fix: written [file tail $output] with $count buffers"
