set ::clock_tree_built 1
set eco $::env(ECO)
set ::env(STAGE_INPUT) ${eco}_routed
source $::env(RSM_ROOT)/flow/scripts/open.tcl
read_sdc $::env(RSM_ROOT)/eco/rsm_eco1.sdc
set block [ord::get_db_block]
set output $::env(FLOW_BUILD)/${eco}_repair.odb
file delete -force $output

# timing on the routed wires, from the extraction of its own session
# No estimate source is set, so a cell that a repair resizes keeps its nets' extracted
# parasitics, which stay right because resizing moves no wire. A placement source would
# replace the SPEF of every net that the repair looks at by a Steiner estimate: on the first
# route of ba61c2e such a repair read +0.311 ns and left -0.396 ns on its own wires.
read_spef -corner slow $::env(FLOW_BUILD)/${eco}_routed.spef.slow
read_spef -corner fast $::env(FLOW_BUILD)/${eco}_routed.spef.fast
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
with_output_to_variable electrical_report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [regexp -all {VIOLATED} $electrical_report]
puts "eco_repair: setup [sta::format_time $setup_slack 3] ns, hold [sta::format_time $hold_slack 3] ns, $electrical electrical misses"

if {$setup_slack >= 0.3 && $hold_slack >= 0.0 && $electrical == 0} {
  puts "eco_repair: no repair"
  file copy $::env(FLOW_BUILD)/${eco}_routed.odb $output
  exit
}

# repair with the routed cells held
# The routed cells are locked, so that only the new buffers are placed. Hold repair only
# adds buffers; a cell that another repair resizes is let go before the legalization.
remove_fillers
set held {}
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
    lappend masters [[$inst getMaster] getName]
  }
}

# electrical and setup repair
# Only the ECO's nets may be buffered for slew, capacitance and fanout, setup repair only
# resizes, and a start cell that a repair resizes keeps its place or goes back to its size,
# because resized start cells moved in legalization and a fanout repair of 1.0's scan enable
# tree cost its paths 0.4 ns.
set new_cells [dict create]
set file [open $::env(FLOW_BUILD)/${eco}_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set new_cells $name 1
}
close $file
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set start_cells {}
set start_masters {}
foreach inst $held master $masters {
  if {![dict exists $new_cells [$inst getName]]} {
    lappend start_cells $inst
    lappend start_masters $master
  }
}
puts "eco_repair: [dict size $new_cells] ECO cells, [llength $held_nets] nets held"
source $::env(RSM_ROOT)/eco/scripts/settle.tcl
set barred {sg13g2_buf_1}
set_dont_use $barred
# The ECO's nets are buffered at half the slew limit and 30% of the capacitance limit. Its
# read paths run through cells that have no larger size (nand3_1, nand4_1) driving 80 to
# 160 fF of routed wire, and setup repair cannot buffer them: a buffer that splits a net
# leaves the driver with the whole SPEF wire, so the repair sees no gain in it. On the first
# route of ba61c2e, resizing alone reached +0.027 ns; with these margins the repair buffered
# 114 of the ECO's nets.
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design -max_wire_length 1250 -slew_margin 50 -cap_margin 70
settle_resized $start_cells $start_masters
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# 1.0's nets with a slew or capacitance miss
# A rerouted neighbour can put one of 1.0's nets over its limit (a bank output reached 302.8 fF
# of 300 in the run of 503f3bb). Those nets are let go for one more electrical repair, alone,
# with repeaters every 150 um: that net is a scan branch of 484 um whose routed wire carries
# about 0.6 fF per um, and repair_design, which judges capacitance on its own wire model,
# left it as it was in the run of 46a6fa6 (300.4 fF at sign-off). Fanout alone does not
# count, because antenna diodes raise it on 1.0's nets where sign-off does not.
with_output_to_variable electrical_report { report_check_types -max_slew -max_capacitance -violators }
set missed {}
foreach line [split $electrical_report "\n"] {
  if {![regexp {^(\S+)/([A-Za-z0-9_]+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $missed} {
    $net setDoNotTouch 0
    lappend missed $net
  }
}
puts "eco_repair: [llength $missed] of 1.0's nets with a slew or capacitance miss let go"
if {[llength $missed] > 0} {
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || $net in $missed} continue
    $net setDoNotTouch 1
    lappend others $net
  }
  set count [llength [$block getInsts]]
  repair_design -max_wire_length 150
  settle_resized $start_cells $start_masters
  foreach net $others {
    $net setDoNotTouch 0
  }
  puts "eco_repair: [expr {[llength [$block getInsts]] - $count}] cells added on 1.0's nets with a miss"
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
# Setup repair resizes only, so that every net that it touches keeps its extracted
# parasitics. A swapped pin is not where its net's SPEF puts it, and the repair reads that
# net without its wire: with pin swaps, the run of ba61c2e read +0.300 ns after this repair,
# and -0.083 ns on its first route's own wires. The nets that the electrical repair split keep
# their whole wire in this view, which is pessimistic.
for {set round 1} {$round <= 3 && [sta::worst_slack_cmd max] < 0.3} {incr round} {
  repair_timing -setup -setup_margin 0.3 -max_utilization 78 -skip_buffering -skip_pin_swap \
    -skip_gate_cloning
  settle_resized $start_cells $start_masters
}
report_worst_slack -max -digits 3
unset_dont_use $barred
# Hold gets the margin of 1.0's repairs, because rerouting the buffered nets moves them. Its
# buffers may not take setup below 0.2 ns, so that they leave the setup repair's margin to
# the second route where it is there.
if {$hold_slack < 0.0} {
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.2 -max_utilization 78
  settle_resized $start_cells $start_masters
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# the repaired design on the first route's wires, with each net of a new cell estimated from
# its placement, for the record: the routed wire of a split net lies between the two views
read_spef -corner slow $::env(FLOW_BUILD)/${eco}_routed.spef.slow
read_spef -corner fast $::env(FLOW_BUILD)/${eco}_routed.spef.fast
set estimated {}
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $estimated [$net getName]]} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "eco_repair: net [$net getName] of a new cell is not in the timer"
    }
    est::estimate_parasitic_net $sta_net
    dict set estimated [$net getName] 1
  }
}
puts "eco_repair: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns and hold\
  [sta::format_time [sta::worst_slack_cmd min] 3] ns on the first route's SPEF, [dict size $estimated] nets of new cells estimated"
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
# resized ECO cells may move, start cells stay
set still {}
foreach inst $held master $masters {
  if {[[$inst getMaster] getName] ne $master && [dict exists $new_cells [$inst getName]]} {
    puts "eco_repair: ECO cell [$inst getName] resized from $master to [[$inst getMaster] getName]"
    $inst setPlacementStatus PLACED
  } else {
    lappend still $inst
  }
}
detailed_placement
foreach inst $still {
  $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $output
