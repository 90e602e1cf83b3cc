set ::clock_tree_built 1
set ::env(STAGE_INPUT) post_cts
source $::env(RSM_ROOT)/flow/scripts/open.tcl

# Signals and clocks may cross the macros on TopMetal1 between the straps, because rows N
# and B leave only narrow channels between the tile channel and the core band. Held to
# Metal5, one clock net of the tree that crossed a tile macro overflowed its gcells by 198.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# routing resources
# Metal2 and Metal3 are kept lightly used, because pin access on them sets the detailed
# router's run time. Metal5 and TopMetal1 lose tracks to the grid straps instead.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.3

# The tile channel takes no region adjustment. The router applies one on top of the layer's,
# and in the gcells on the region's edge it takes away most of the tracks inside the region.
# With 0.1 on Metal3 over the channel, one channel gcell kept an overflow of one track.

# After 20 rounds the router drops the double-width rule from clock nets in its way
# (GRT-0273). Those nets are listed in grt_ndr_dropped.txt, and the rule is put back on
# them before the database is written.
tee -variable route_output [list global_route \
  -congestion_iterations 20 \
  -congestion_report_file $::env(FLOW_BUILD)/reports/grt_congestion.rpt \
  -verbose]
set dropped [regexp -all -inline {Disabled NDR[^\n]*net: (\S+)} $route_output]

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
# same barred buffer and margins as placement
set_dont_use sg13g2_buf_1
repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 1250
unset_dont_use sg13g2_buf_1
repair_timing -setup -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 78
detailed_placement
tee -variable route_output [list global_route -end_incremental \
  -congestion_report_file $::env(FLOW_BUILD)/reports/grt_incremental_congestion.rpt]
lappend dropped {*}[regexp -all -inline {Disabled NDR[^\n]*net: (\S+)} $route_output]

# antennas
# Diodes only, with congestion allowed, because the reroute after the repair stopped on
# GRT-0232 with jumpers and on GRT-0183 without -allow_congestion. The detailed router
# takes the overflow that is left.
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

restore_clock_ndr
write_db $::env(FLOW_BUILD)/grt.odb

set dropped_nets [lsort -unique [lmap {match net} $dropped {set net}]]
set dropped_file [open $::env(FLOW_BUILD)/reports/grt_ndr_dropped.txt w]
puts $dropped_file [join $dropped_nets \n]
close $dropped_file
puts "grt: WARNING the router took the double-width rule off [llength $dropped_nets] clock nets: $dropped_nets"
