# Release 1.0.1: antenna diodes at the SRAM macros on release 1.0's final database, then every
# wire laid again, as 1.0's ECO stage lays them (flow/scripts/eco.tcl).
#
# No cell of 1.0 moves: the diodes are legalised with every other cell locked, in the room
# that the removed fillers leave. Every signal and clock wire is taken off and laid again from
# the guides, with the clock trunks' double-width rule, because a router that continues from
# wires read back from disk takes them at the default width and keeps no double spacing from
# them (runs/eco2-fetch.rst). Up to three antenna rounds follow, as in 1.0's ECO stage.
set ::clock_tree_built 1
set ::env(STAGE_INPUT) start
source $::env(RSM_ROOT)/flow/scripts/open.tcl
source $::env(RSM_ROOT)/eco/ant/diodes.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set reports $::env(FLOW_BUILD)/reports
set output $::env(FLOW_BUILD)/ant_route.odb
file delete -force $output
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental
set diodes [ant_insert_diodes $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
ant_report_diodes $block $diodes $reports/ant_diodes.rpt
global_route -end_incremental
restore_clock_ndr

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "ant_route: wires of all $unrouted routed nets taken off"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route \
  -output_drc $reports/ant_drt_violations.rpt \
  -droute_end_iter 14 \
  -drc_report_iter_step 2 \
  -verbose 1
# written before any extraction, which reorders the wires and drops the router's patches
write_db $output
# a missing report or a marker stops the stage
set drc_report $reports/ant_drt_violations.rpt
if {![file exists $drc_report]} {
  error "ant_route: the router wrote no $drc_report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
puts "ant_route: $violations router violations after the route"
if {$violations != 0} {
  file rename -force $output $::env(FLOW_BUILD)/ant_route_markers.odb
  error "ant_route: $violations router violations, database kept as ant_route_markers.odb"
}

# antenna rounds, as in 1.0's ECO stage; a round is kept only if its router ends clean
set antenna_nets [check_antennas -report_file $reports/ant_antenna_before.rpt]
puts "ant_route: $antenna_nets antenna nets after the route"
set kept 0
for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -diode_only -ratio_margin [expr {$round == 1 ? 10 : 20}]
  restore_clock_ndr
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set drc_report $reports/ant_antenna${round}_drt_violations.rpt
  file delete -force $drc_report
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 30 \
    -drc_report_iter_step 2 \
    -verbose 1
  # a missing report counts as a failed round
  set violations "no report"
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
  }
  set antenna_after [check_antennas -report_file $reports/ant_antenna${round}.rpt]
  puts "ant_route: antenna round $round: $violations router violations, $antenna_after antenna nets"
  if {$violations ne "0"} {
    puts "ant_route: WARNING antenna round $round not kept ($violations router violations)"
    break
  }
  set kept $round
  write_db $::env(FLOW_BUILD)/ant_antenna$round.odb
  set antenna_nets $antenna_after
}
if {$kept > 0} {
  # The SPEF of the kept round must list the pins of every net, since a round once rewrote
  # the clock ports' nets so that they could not be extracted (flow/scripts/eco_antenna.tcl).
  source $::env(RSM_ROOT)/flow/scripts/eco_extract.tcl
  extract $::env(FLOW_BUILD)/ant_antenna.spef
  set empty {}
  foreach corner {slow fast} {
    foreach net [spef_nets_without_pins $::env(FLOW_BUILD)/ant_antenna.spef.$corner] {
      lappend empty "$corner:$net"
    }
  }
  if {[llength $empty] == 0} {
    file copy -force $::env(FLOW_BUILD)/ant_antenna$kept.odb $output
    puts "ant_route: antenna round $kept kept, its SPEF lists the pins of every net"
  } else {
    puts "ant_route: WARNING antenna rounds not kept: [llength $empty] SPEF nets without pins ([lrange $empty 0 9])"
  }
}
if {![file exists $output]} {
  error "ant_route: $output was not written"
}
