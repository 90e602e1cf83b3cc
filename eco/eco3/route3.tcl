# Release 1.3: the route after the electrical fix (eco/eco3/fix2.tcl). It is eco/eco3/route2.tcl
# with up to three marker rounds after the detailed route: the route of eco3_fix2.odb with
# route2.tcl ended its 14 passes with one short between VDD and net23637 on Metal3, unchanged
# over its last four passes. A marker round takes wires off around the markers and lets the
# router of the same session lay them again, as the antenna rounds do. route2.tcl keeps its own script so that the second route's stage keeps its
# inputs. Every wire is laid again, as release 1.0.1 lays them (eco/ant/route.tcl): a
# detailed route with the clock trunks' double-width rule, a stop on any marker, then up to
# three antenna rounds, each kept only if its router ends with no marker and its extraction
# lists the pins of every net.
#
# ECO3_ROUTE_INPUT names the input database and ECO3_ROUTE_OUTPUT the output, whose name also
# prefixes the reports. The first route starts from the global route of eco/eco3/grt.tcl, whose
# input had no wire. With ECO3_ROUTE_GLOBAL=1 (the route after the fix stage) the stage takes
# every wire and filler off and runs its own full global route first, with 1.0's layer
# adjustments (flow/scripts/grt.tcl), so that the fix's new nets get guides.
set ::clock_tree_built 1
set ::env(STAGE_INPUT) $::env(ECO3_ROUTE_INPUT)
source $::env(RSM_ROOT)/flow/scripts/open.tcl
# set after open.tcl, whose procedures leave global variables of their own (a first run of
# this stage found "name" set to a layer)
set route_name $::env(ECO3_ROUTE_OUTPUT)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set reports $::env(FLOW_BUILD)/reports
set output $::env(FLOW_BUILD)/$route_name.odb
file delete -force $output
set block [ord::get_db_block]

if {[info exists ::env(ECO3_ROUTE_GLOBAL)] && $::env(ECO3_ROUTE_GLOBAL) eq "1"} {
  remove_fillers
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  puts "$route_name: wires of all $unrouted routed nets taken off"
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
  set_global_routing_layer_adjustment TopMetal1 0.3
  tee -variable route_output [list global_route \
    -congestion_iterations 20 \
    -congestion_report_file $reports/${route_name}_grt_congestion.rpt \
    -verbose]
  set dropped [lsort -unique [lmap {match net} [regexp -all -inline {Disabled NDR[^\n]*net: (\S+)} $route_output] {set net}]]
  puts "$route_name: the global router took the double-width rule off [llength $dropped] clock nets: $dropped"
}

# no net may have a wire here
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    error "$route_name: [$net getName] has a wire before the route"
  }
}
restore_clock_ndr
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route \
  -output_drc $reports/${route_name}_drt_violations.rpt \
  -droute_end_iter 14 \
  -drc_report_iter_step 2 \
  -verbose 1
# written before any extraction, which reorders the wires and drops the router's patches
write_db $output
# a missing report or a marker stops the stage
set drc_report $reports/${route_name}_drt_violations.rpt
if {![file exists $drc_report]} {
  error "$route_name: the router wrote no $drc_report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
puts "$route_name: $violations router violations after the route"
# Round N takes off the wires of the nets that the markers name and of every signal net with a
# pin on a cell within a box around each marker, 10, 25 and 50 um on each side in rounds 1
# to 3, so that the router may lay the neighbourhood again rather than the named net alone,
# which it laid onto the same short (a first form of this stage, runs/eco3-release.rst).
set reach {10 25 50}
for {set round 1} {$round <= 3 && $violations != 0} {incr round} {
  set text [read [open $drc_report]]
  set names {}
  foreach {match net_name} [regexp -all -inline {net:(\S+)} $text] {
    if {$net_name in {VDD VSS} || $net_name in $names} continue
    lappend names $net_name
  }
  set units [$block getDbUnitsPerMicron]
  set margin [expr {[lindex $reach [expr {$round - 1}]] * $units}]
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set bx1 [expr {round($x1 * $units) - $margin}]
    set by1 [expr {round($y1 * $units) - $margin}]
    set bx2 [expr {round($x2 * $units) + $margin}]
    set by2 [expr {round($y2 * $units) + $margin}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
    }
  }
  set taken {}
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
      error "$route_name: marker round $round: no net $net_name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend taken $net_name
    }
  }
  puts "$route_name: marker round $round: wires of [llength $taken] nets taken off within [lindex $reach [expr {$round - 1}]] um of the markers: [lrange $taken 0 19]"
  if {[llength $taken] == 0} break
  set drc_report $reports/${route_name}_marker${round}_drt_violations.rpt
  file delete -force $drc_report
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 20 \
    -drc_report_iter_step 2 \
    -verbose 1
  if {![file exists $drc_report]} {
    error "$route_name: the router wrote no $drc_report"
  }
  set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
  puts "$route_name: marker round $round: $violations router violations"
  write_db $output
}
if {$violations != 0} {
  file rename -force $output $::env(FLOW_BUILD)/${route_name}_markers.odb
  error "$route_name: $violations router violations, database kept as ${route_name}_markers.odb"
}

# antenna rounds, as in 1.0's ECO stage; a round is kept only if its router ends clean
set antenna_nets [check_antennas -report_file $reports/${route_name}_antenna_before.rpt]
puts "$route_name: $antenna_nets antenna nets after the route"
set kept 0
for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -diode_only -ratio_margin [expr {$round == 1 ? 10 : 20}]
  restore_clock_ndr
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set drc_report $reports/${route_name}_antenna${round}_drt_violations.rpt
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
  set antenna_after [check_antennas -report_file $reports/${route_name}_antenna${round}.rpt]
  puts "$route_name: antenna round $round: $violations router violations, $antenna_after antenna nets"
  if {$violations ne "0"} {
    puts "$route_name: WARNING antenna round $round not kept ($violations router violations)"
    break
  }
  set kept $round
  write_db $::env(FLOW_BUILD)/${route_name}_antenna$round.odb
  set antenna_nets $antenna_after
}
if {$kept > 0} {
  # The SPEF of the kept round must list the pins of every net, since a round once rewrote
  # the clock ports' nets so that they could not be extracted (flow/scripts/eco_antenna.tcl).
  source $::env(RSM_ROOT)/flow/scripts/eco_extract.tcl
  extract $::env(FLOW_BUILD)/${route_name}_antenna.spef
  set empty {}
  foreach corner {slow fast} {
    foreach net [spef_nets_without_pins $::env(FLOW_BUILD)/${route_name}_antenna.spef.$corner] {
      lappend empty "$corner:$net"
    }
  }
  if {[llength $empty] == 0} {
    file copy -force $::env(FLOW_BUILD)/${route_name}_antenna$kept.odb $output
    puts "$route_name: antenna round $kept kept, its SPEF lists the pins of every net"
  } else {
    puts "$route_name: WARNING antenna rounds not kept: [llength $empty] SPEF nets without pins ([lrange $empty 0 9])"
  }
}
if {![file exists $output]} {
  error "$route_name: $output was not written"
}
