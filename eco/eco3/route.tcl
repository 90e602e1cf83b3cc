# Release 1.3: every wire laid again from the global route of eco/eco3/grt.tcl, as release
# 1.0.1 lays them (eco/ant/route.tcl): a detailed route with the clock trunks' double-width
# rule, a stop on any marker, then up to three antenna rounds, each kept only if its router
# ends with no marker and its extraction lists the pins of every net.
set ::clock_tree_built 1
set ::env(STAGE_INPUT) eco3_grt
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set reports $::env(FLOW_BUILD)/reports
set output $::env(FLOW_BUILD)/eco3_route.odb
file delete -force $output
set block [ord::get_db_block]

# the global route's input had no wire, so no net may have one here
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    error "eco3_route: [$net getName] has a wire before the route"
  }
}
restore_clock_ndr
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route \
  -output_drc $reports/eco3_drt_violations.rpt \
  -droute_end_iter 14 \
  -drc_report_iter_step 2 \
  -verbose 1
# written before any extraction, which reorders the wires and drops the router's patches
write_db $output
# a missing report or a marker stops the stage
set drc_report $reports/eco3_drt_violations.rpt
if {![file exists $drc_report]} {
  error "eco3_route: the router wrote no $drc_report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
puts "eco3_route: $violations router violations after the route"
if {$violations != 0} {
  file rename -force $output $::env(FLOW_BUILD)/eco3_route_markers.odb
  error "eco3_route: $violations router violations, database kept as eco3_route_markers.odb"
}

# antenna rounds, as in 1.0's ECO stage; a round is kept only if its router ends clean
set antenna_nets [check_antennas -report_file $reports/eco3_antenna_before.rpt]
puts "eco3_route: $antenna_nets antenna nets after the route"
set kept 0
for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -diode_only -ratio_margin [expr {$round == 1 ? 10 : 20}]
  restore_clock_ndr
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set drc_report $reports/eco3_antenna${round}_drt_violations.rpt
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
  set antenna_after [check_antennas -report_file $reports/eco3_antenna${round}.rpt]
  puts "eco3_route: antenna round $round: $violations router violations, $antenna_after antenna nets"
  if {$violations ne "0"} {
    puts "eco3_route: WARNING antenna round $round not kept ($violations router violations)"
    break
  }
  set kept $round
  write_db $::env(FLOW_BUILD)/eco3_antenna$round.odb
  set antenna_nets $antenna_after
}
if {$kept > 0} {
  # The SPEF of the kept round must list the pins of every net, since a round once rewrote
  # the clock ports' nets so that they could not be extracted (flow/scripts/eco_antenna.tcl).
  source $::env(RSM_ROOT)/flow/scripts/eco_extract.tcl
  extract $::env(FLOW_BUILD)/eco3_antenna.spef
  set empty {}
  foreach corner {slow fast} {
    foreach net [spef_nets_without_pins $::env(FLOW_BUILD)/eco3_antenna.spef.$corner] {
      lappend empty "$corner:$net"
    }
  }
  if {[llength $empty] == 0} {
    file copy -force $::env(FLOW_BUILD)/eco3_antenna$kept.odb $output
    puts "eco3_route: antenna round $kept kept, its SPEF lists the pins of every net"
  } else {
    puts "eco3_route: WARNING antenna rounds not kept: [llength $empty] SPEF nets without pins ([lrange $empty 0 9])"
  }
}
if {![file exists $output]} {
  error "eco3_route: $output was not written"
}
