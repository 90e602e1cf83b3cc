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

# The tile channel between rows A and B carries the tile read data, the BIST fail vectors
# and the capture registers, and its gcells overflowed on Metal3 and Metal5 by a track or
# two at the stock adjustments. It holds few standard cells, so pin access there needs
# little of the horizontal layers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# row A (tiles 0 and 1) lies north of the channel, row B (tiles 2 and 3) south of it
set north {}
set south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^g_tile\\?\[(\d)\\?\]} [$inst getName] -> index]} continue
  if {$index in {0 1}} {
    lappend north [[$inst getBBox] yMin]
  } else {
    lappend south [[$inst getBBox] yMax]
  }
}
set channel_low [tcl::mathfunc::max {*}$south]
set channel_high [tcl::mathfunc::min {*}$north]
set core [$block getCoreArea]
set channel [list [expr {double([$core xMin]) / $dbu}] [expr {double($channel_low) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double($channel_high) / $dbu}]]
puts "grt: tile channel $channel"
set_global_routing_region_adjustment $channel -layer Metal3 -adjustment 0.1
set_global_routing_region_adjustment $channel -layer Metal5 -adjustment 0.05

# After 20 rounds the router takes the double-width rule off clock nets in the way
# (GRT-0273). A trunk without it is a miss: the nets are listed in grt_ndr_dropped.txt,
# and the trunk check fails on them.
tee -variable route_output [list global_route \
  -congestion_iterations 20 \
  -congestion_report_file $::env(FLOW_BUILD)/reports/grt_congestion.rpt \
  -verbose]
set dropped [regexp -all -inline {Disabled NDR[^\n]*net: (\S+)} $route_output]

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
tee -variable route_output [list global_route -end_incremental \
  -congestion_report_file $::env(FLOW_BUILD)/reports/grt_incremental_congestion.rpt]
lappend dropped {*}[regexp -all -inline {Disabled NDR[^\n]*net: (\S+)} $route_output]

# antennas
# Diodes only: with jumpers allowed, the repair put 247 jumpers on 187 nets, and the
# incremental route after its diodes stopped on GRT-0232 (congestion too high). With diodes
# only, its reroute stopped on GRT-0183 (heap underflow) on a tile's capture clock net.
# With -allow_congestion it ended at 0 antenna nets in four rounds (442, 15 and 1 diodes),
# and the detailed router takes what overflow is left (runs/route-fourth.rst).
tee -variable route_output [list repair_antennas sg13g2_antennanp -diode_only -allow_congestion \
  -iterations 5 -ratio_margin 20]
lappend dropped {*}[regexp -all -inline {Disabled NDR[^\n]*net: (\S+)} $route_output]
global_connect
check_placement -verbose

# timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_BUILD)/grt.odb

set dropped_nets [lsort -unique [lmap {match net} $dropped {set net}]]
set dropped_file [open $::env(FLOW_BUILD)/reports/grt_ndr_dropped.txt w]
puts $dropped_file [join $dropped_nets \n]
close $dropped_file
puts "grt: WARNING the double-width rule was taken off [llength $dropped_nets] clock nets: $dropped_nets"
