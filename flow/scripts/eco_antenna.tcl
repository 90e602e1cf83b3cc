# Antenna round on the ECO's routed database
# The ECO lays every wire again from the guides, so the diodes that the global-route stage
# placed no longer match the wires: the seventh ECO try ended with 73 antenna nets in
# sign-off (runs/eco-first.rst). As the stock flow does after its detailed route, diodes are
# added on the routed wires and the router connects them. Fillers come out for the diodes
# and go back before the router runs. This session reads the ECO's database and extracts
# only after writing final.odb (extraction drops the router's patches).
set ::clock_tree_built 1
set ::env(STAGE_INPUT) eco2_route
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set reports $::env(FLOW_BUILD)/reports
set final $::env(FLOW_BUILD)/final.odb
file delete -force $final
set timed 0

set antenna_nets [check_antennas -report_file $reports/eco_antenna_before.rpt]
puts "eco_antenna: $antenna_nets nets over the antenna ratio on the ECO's wires"
# The round is off. In route-fourth.rst it added 67 diodes on 45 nets and the router ended
# with no violation and 8 antenna nets, but it had laid the wires of the clock ports' nets
# (clk, ring_clk) again so that extraction could not order them ('ODB-0395 cannot order
# clk', 'RCX-0114 Net clk does not start from an iterm or a bterm'), and the SPEF written
# then had an empty *CONN for clk, which OpenSTA refused (STA-1670). The ECO's database
# extracts without those warnings. RSM_ECO_ANTENNA=1 runs the round for a probe.
set antenna_round [expr {[info exists ::env(RSM_ECO_ANTENNA)] && $::env(RSM_ECO_ANTENNA) eq "1"}]
if {!$antenna_round && $antenna_nets > 0} {
  puts "eco_antenna: round off, $antenna_nets antenna nets stay (listed in signoff/pending)"
}
if {$antenna_round && $antenna_nets > 0} {
  remove_fillers
  set inserted [repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set drc_report $reports/eco_antenna_drt_violations.rpt
  file delete -force $drc_report
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 14 \
    -drc_report_iter_step 2 \
    -verbose 1
  # the router's last report: one 'violation type' entry a marker
  # A missing report counts as a failed round.
  set violations "no report"
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
  }
  set antenna_after [check_antennas -report_file $reports/eco_antenna.rpt]
  puts "eco_antenna: after the diodes, $violations router violations, $antenna_after antenna nets"
  if {$violations eq "0"} {
    write_db $final
    set timed 1
  } else {
    # The ECO's database without the diodes stays the final one, and the misses are listed.
    puts "eco_antenna: WARNING the round left $violations router violations; final.odb is the ECO's database"
    file copy -force $::env(FLOW_BUILD)/eco2_route.odb $final
  }
} else {
  file copy -force $::env(FLOW_BUILD)/eco2_route.odb $final
  set timed 1
}
if {![file exists $final]} {
  error "eco_antenna: final.odb was not written"
}

# timing of final.odb on its extracted wires, at each corner as the views take them
if {$timed} {
  source $::env(RSM_ROOT)/flow/scripts/eco_extract.tcl
  extract $::env(FLOW_BUILD)/eco.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt
} else {
  puts "eco_antenna: the session holds the rejected round, so final.odb is not timed here"
}
