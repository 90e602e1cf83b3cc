set ::clock_tree_built 1
set ::env(STAGE_INPUT) $::env(ECO_INPUT)
source $::env(RSM_ROOT)/flow/scripts/open.tcl
read_sdc $::env(RSM_ROOT)/eco/rsm_eco1.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set stage $::env(ECO_OUTPUT)
set output $::env(FLOW_BUILD)/$stage.odb
file delete -force $output

# same resources as the first global route
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.3

# wires off the changed nets only
# No parasitics are extracted in this session, because extraction reorders every wire and
# drops the router's minimum-area patches before the router reads them back.
set listing [split [string trim [read [open $::env(FLOW_BUILD)/$::env(ECO_NETS)]]] \n]
if {[llength $listing] == 0} {
  puts "eco_route: no changed net, $::env(ECO_INPUT).odb is kept"
  file copy $::env(FLOW_BUILD)/$::env(ECO_INPUT).odb $output
  exit
}
global_route -start_incremental
set unrouted 0
foreach name $listing {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name of the list is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco_route: [llength $listing] changed nets, wires of $unrouted taken off"

# clock port nets
# Nets that join a port and carry the double-width rule lose their wires too, because a
# router that reads such a wire back from disk and reroutes it drops the stub to the port
# pin, and extraction then gives the net no pin (clk and ring_clk on the development run).
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend port_nets [$net getName]
  }
}
puts "eco_route: wires of the clock port nets taken off: $port_nets"
global_route -end_incremental -congestion_report_file $reports/${stage}_grt_congestion.rpt
restore_clock_ndr

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "eco_route: $routed nets keep their wires"
file delete -force $reports/${stage}_drt_violations.rpt
detailed_route \
  -output_drc $reports/${stage}_drt_violations.rpt \
  -droute_end_iter 14 \
  -drc_report_iter_step 2 \
  -verbose 1
write_db $::env(FLOW_BUILD)/${stage}_detailed.odb

# router markers
# A missing report counts as markers left.
proc router_violations {report} {
  if {![file exists $report]} {
    return "no report"
  }
  return [regexp -all -line {^\s*violation type:} [read [open $report]]]
}

# nets named by the markers of a report, supplies aside
proc marker_nets {report} {
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read [open $report]]] {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# repair rounds
# The router's markers left after the route, and antenna nets, get up to three more rounds
# in this session: diodes where the ratio is broken, then the router's late passes around
# the markers. From the second round on, the nets at the markers left by the round before
# lose their wires first, because the late passes stopped on the same markers. A round that
# read the wires back from disk would first see false spacing markers on every trunk with
# the double-width rule.
set last_report $reports/${stage}_drt_violations.rpt
set violations [router_violations $last_report]
set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_before.rpt]
puts "eco_route: $violations router violations and $antenna_nets antenna nets after the route"
for {set round 1} {$round <= 3 && ($violations ne "0" || $antenna_nets > 0)} {incr round} {
  if {$antenna_nets > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -diode_only -ratio_margin [expr {$round == 1 ? 10 : 20}]
    restore_clock_ndr
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
  }
  if {$round > 1 && $violations ne "0" && [file exists $last_report]} {
    set ripped 0
    foreach name [marker_nets $last_report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    puts "eco_route: round $round takes the wires of $ripped nets at the markers off"
  }
  set drc_report $reports/${stage}_round${round}_drt_violations.rpt
  file delete -force $drc_report
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 30 \
    -drc_report_iter_step 2 \
    -verbose 1
  set violations [router_violations $drc_report]
  set last_report $drc_report
  set antenna_nets [check_antennas -report_file $reports/${stage}_round$round.rpt]
  puts "eco_route: round $round: $violations router violations, $antenna_nets antenna nets"
}
write_db $output
if {$violations ne "0"} {
  error "eco_route: $violations router violations left"
}
puts "eco_route: written [file tail $output] with $antenna_nets antenna nets"
