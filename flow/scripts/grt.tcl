set ::clock_tree_built 1
set ::env(STAGE_INPUT) post_cts
source $::env(RSM_ROOT)/flow/scripts/open.tcl

# Rows N and B leave only narrow channels for the wires between the tile channel and the core
# band, so signals may also cross the macros north-south on TopMetal1, between the straps.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# routing resources
# Metal2 and Metal3 are kept lightly used, because pin access on them sets the detailed
# router's run time. Metal5 and TopMetal1 lose tracks to the grid straps instead. At 0.5 and
# 0.35 the second global route left Metal4 and Metal5 at 14% of their tracks against 45% and
# 49% on Metal2 and Metal3 (grt.log of drt-first.rst), and the detailed route took 2 h 9 min,
# so more of the wiring goes up ('signoff help closing', IHP at size: 0.65, 0.5, 0.15).
# With 0.65, 0.5 and 0.15, six gcells of the tile channel overflowed by one horizontal
# track each after 120 rounds (route-second.rst), so the layers keep the settings of the
# route of drt-first.rst, which had no overflow.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.3

# After 20 rounds the router takes the double width off the few clock nets in the way, which
# the trunk check then lists. With 100 rounds it spent 25 minutes before doing so.
# On a clock net with its double-width rule the maze router can stop with a heap underflow
# (GRT-0183, on u_mbist's fail clock in route-second.rst). The rule then comes off that net,
# which the trunk check lists, and the route starts again, three times at most.
set ndr_removed {}
for {set attempt 0} {1} {incr attempt} {
  set route_output ""
  if {![catch {
    # tee takes its command as words, without substitution, so the report path is put in
    # first: the router kept '$::env(FLOW_BUILD)' literally and stopped on ODB-0269 when the
    # incremental route after repair wrote its markers there.
    tee -variable route_output [list global_route \
      -congestion_iterations 20 \
      -congestion_report_file $::env(FLOW_BUILD)/reports/grt_congestion.rpt \
      -verbose]
  } message]} {
    break
  }
  if {$attempt >= 3 || ![regexp {Net (\S+): heap underflow} $route_output -> net_name]} {
    error $message
  }
  set net [[ord::get_db_block] findNet [string map {\\ {}} $net_name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $net_name]
  }
  if {$net eq "NULL"} {
    error "grt: cannot find $net_name after: $message"
  }
  $net setNonDefaultRule NULL
  lappend ndr_removed $net_name
  puts "grt: double-width rule taken off $net_name after GRT-0183, routing again"
}
puts "grt: double-width rule taken off after GRT-0183: [llength $ndr_removed] nets $ndr_removed"

# repair on global routes
# The routed wires are longer than the placement estimate, mostly where nets go round the
# macro rows, so slew, setup and hold are repaired again before the antennas.
estimate_parasitics -global_routing
global_route -start_incremental
# the same barred buffer and margins as in placement (place.tcl)
set_dont_use sg13g2_buf_1
repair_design -slew_margin 40 -cap_margin 20
unset_dont_use sg13g2_buf_1
repair_timing -setup -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 78
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/grt_incremental_congestion.rpt

# antennas
# Diodes only: with jumpers allowed, the repair put 247 jumpers on 187 nets, and the
# incremental route after its diodes stopped on GRT-0232 (congestion too high). With diodes
# only, its reroute stopped on GRT-0183 (heap underflow) on a tile's capture clock net.
# With -allow_congestion it ended at 0 antenna nets in four rounds (442, 15 and 1 diodes),
# and the detailed router takes what overflow is left (runs/route-fourth.rst).
repair_antennas sg13g2_antennanp -diode_only -allow_congestion -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose

# timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_BUILD)/grt.odb
