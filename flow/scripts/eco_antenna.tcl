set ::clock_tree_built 1
set ::env(STAGE_INPUT) eco2_route
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set reports $::env(FLOW_BUILD)/reports
set final $::env(FLOW_BUILD)/final.odb
file delete -force $final
set timed 0

set antenna_nets [check_antennas -report_file $reports/eco_antenna_before.rpt]
puts "eco_antenna: $antenna_nets nets over the antenna ratio on the ECO's wires"
# The diode round is off, because on the rerouted wires it rewrote the clock ports' nets so
# that they could not be extracted (ODB-0395). RSM_ECO_ANTENNA=1 runs it for a probe.
set antenna_round [expr {[info exists ::env(RSM_ECO_ANTENNA)] && $::env(RSM_ECO_ANTENNA) eq "1"}]
if {!$antenna_round && $antenna_nets > 0} {
  puts "eco_antenna: round off, $antenna_nets antenna nets stay (listed in signoff/pending)"
}
if {$antenna_round && $antenna_nets > 0} {
  remove_fillers
  set inserted [repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10]
  restore_clock_ndr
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
  # router markers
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
    # keep the database without the diodes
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

# timing on extracted wires
# Extraction comes only after final.odb is written, because it drops the router's patches.
if {$timed} {
  source $::env(RSM_ROOT)/flow/scripts/eco_extract.tcl
  extract $::env(FLOW_BUILD)/eco.spef
  # OpenSTA and sign-off refuse a net whose *CONN section lists no pin (STA-1670).
  foreach corner {slow fast} {
    set empty [spef_nets_without_pins $::env(FLOW_BUILD)/eco.spef.$corner]
    if {[llength $empty] > 0} {
      error "eco_antenna: [llength $empty] SPEF nets without pins at $corner: [lrange $empty 0 9]"
    }
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt
} else {
  puts "eco_antenna: the session holds the rejected round, so final.odb is not timed here"
}
