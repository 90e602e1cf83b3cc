set ::clock_tree_built 1
set ::env(STAGE_INPUT) $::env(ECO_INPUT)
source $::env(RSM_ROOT)/flow/scripts/open.tcl
read_sdc $::env(RSM_ROOT)/eco/rsm_eco1.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set stage $::env(ECO_OUTPUT)
set output $::env(FLOW_BUILD)/$stage.odb
file delete -force $output $::env(FLOW_BUILD)/$stage.result

# same resources as the first global route
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.3

# guides for every net
# The incremental global route plans only the nets that change inside its window, and a net
# that an earlier session made (the patch's new nets, the repair's hold buffers) has no wire
# and no guide, so the detailed router left such nets unrouted until sign-off's parasitics
# check found them. A full global route first gives every net a guide. The wires that stay
# are read as they are.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] > 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unwired
  }
}
puts "eco_route: $unwired nets without a wire"
# trunks beside the changed nets' pins, laid again (hold_trunks.tcl)
# Their wires come off before the full global route, which gives them guides. Taken off inside
# the incremental global route, as at 436bf54, 73 such trunks of the second route got no
# guide and were never laid.
set near_trunks {}
if {[info exists ::env(ECO_HOLD_TRUNKS)] && $::env(ECO_HOLD_TRUNKS) eq "1" && $::env(ECO_NETS) ne "all"} {
  source $::env(RSM_ROOT)/eco/scripts/hold_trunks.tcl
  set changed [split [string trim [read [open $::env(FLOW_BUILD)/$::env(ECO_NETS)]]] \n]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      lappend changed [$net getName]
    }
  }
  set near_trunks [trunks_near_pins $block $changed 0.6]
  foreach name $near_trunks {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts "eco_route: wires of [llength $near_trunks] trunks beside the changed nets' pins taken off"
  # trunks of the list lose their wires here too, for the same reason
  set listed_trunks 0
  foreach name [split [string trim [read [open $::env(FLOW_BUILD)/$::env(ECO_NETS)]]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr listed_trunks
    }
  }
  puts "eco_route: wires of $listed_trunks trunks of the list taken off"
}
global_route

# wires off the changed nets, or off every net
# ECO_NETS names a list of changed nets, or is "all" for the full reroute, in which every
# signal and clock wire is taken off and laid again from the guides, as in 1.0's ECO stage.
# No parasitics are extracted in this session, because extraction reorders every wire and
# drops the router's minimum-area patches before the router reads them back.
global_route -start_incremental
set unrouted 0
if {$::env(ECO_NETS) eq "all"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  puts "eco_route: full reroute, wires of all $unrouted routed nets taken off"
} else {
  set listing [split [string trim [read [open $::env(FLOW_BUILD)/$::env(ECO_NETS)]]] \n]
  if {[llength $listing] == 0} {
    puts "eco_route: no changed net, $::env(ECO_INPUT).odb is kept"
    global_route -end_incremental
    file copy $::env(FLOW_BUILD)/$::env(ECO_INPUT).odb $output
    set result [open $::env(FLOW_BUILD)/$stage.result w]
    puts $result "violations 0 antenna 0 rounds 0"
    close $result
    exit
  }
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
}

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

# 1.0's trunks held (hold_trunks.tcl)
# hold_keep lists the nets that are not held: the changed nets, the clock port nets, the
# trunks beside the changed nets' pins and, from the rounds, the nets around the markers.
set held {}
set hold_on [expr {[info exists ::env(ECO_HOLD_TRUNKS)] && $::env(ECO_HOLD_TRUNKS) eq "1" && $::env(ECO_NETS) ne "all"}]
if {$hold_on} {
  set hold_keep [concat $listing $port_nets $near_trunks]
  set hold_spacing [expr {[info exists ::env(ECO_HOLD_SPACING)] ? $::env(ECO_HOLD_SPACING) : 1}]
  set held [hold_trunks $block $hold_keep $::env(FLOW_BUILD)/$::env(ECO_INPUT).odb $hold_spacing]
}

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

# markers' box: the union of the markers' boxes of a report, supplies aside, in database units
proc marker_box {report margin} {
  set box {}
  foreach {line x1 y1 x2 y2} [regexp -all -inline -line \
      {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read [open $report]]] {
    if {$box eq {}} {
      set box [list $x1 $y1 $x2 $y2]
    } else {
      lassign $box a b c d
      set box [list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
    }
  }
  if {$box eq {}} {
    return {}
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $box a b c d
  return [list [expr {round(($a - $margin) * $units)}] [expr {round(($b - $margin) * $units)}] \
    [expr {round(($c + $margin) * $units)}] [expr {round(($d + $margin) * $units)}]]
}

# nets to route again around the markers: the nets that the markers name, every signal or
# clock net with a pin on a cell inside the markers' box and, where trunks are held
# (hold_trunks.tcl), every trunk with a wire shape in the box, since a held trunk and its
# obstructions can leave a marker that no pass of its neighbours clears (a short between VDD
# and net23637 through round 1 of the route of b33d82e). The rounds lay the nets again and
# leave the trunks (DRT-0053 below).
proc knot_nets {report margin} {
  set block [ord::get_db_block]
  set names [marker_nets $report]
  set box [marker_box $report $margin]
  if {$box ne {}} {
    lassign $box x1 y1 x2 y2
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $x1 || [$bbox xMin] > $x2 || [$bbox yMax] < $y1 || [$bbox yMin] > $y2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
    if {$::hold_on} {
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        if {[$net getName] in $names} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin [$net getWire]
        set hit 0
        while {!$hit && [$iterator getNextPath $path]} {
          while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
              set hit 1
              break
            }
          }
        }
        $iterator -delete
        if {$hit} {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}

# repair rounds
# The router's markers left after the route, and antenna nets, get up to four more rounds in
# this session: diodes where the ratio is broken, and, from the first round on, the wires of
# the nets around the markers taken off (the nets that the markers name and every net with a
# pin inside their box, widened by ECO_KNOT_MARGIN um) and laid again from new guides. Each
# round has ECO_ROUND_PASSES passes, and its box grows by the margin each round. The rounds stop
# as soon as a round ends with more than 20 markers and no fewer than the round before, because
# the late passes of the second release run stayed on the same 27 markers for 13 passes; a few
# markers at one pin get every round, because the release run of fd0f9e9 went from 2 markers
# to 4 in its first round, at the pins of two cells beside a clock trunk. A round that read the wires back from disk would first
# see false spacing markers on every trunk with the double-width rule, so the rounds stay in
# this session.
set round_passes [expr {[info exists ::env(ECO_ROUND_PASSES)] ? $::env(ECO_ROUND_PASSES) : 10}]
set knot_margin [expr {[info exists ::env(ECO_KNOT_MARGIN)] ? $::env(ECO_KNOT_MARGIN) : 5.0}]
set last_report $reports/${stage}_drt_violations.rpt
set violations [router_violations $last_report]
set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_before.rpt]
set counts [list $violations]
puts "eco_route: $violations router violations and $antenna_nets antenna nets after the route"
# laid nets closer than the rule's spacing to a held trunk (hold_trunks.tcl)
# The obstructions keep new wires the rule's spacing from the held trunks, except where one is
# cut beside another net's pin. The stage counts the trunk and net pairs that come closer than
# that, after the route and after each round, and eco2-trunk-spacing judges the result. They
# are not laid again here: the detailed router stops with DRT-0053 ("updateGCWorker cannot find
# frNet in DRWorker") when it lays a net in a later call of the same session that was a held
# special net in an earlier one (at 233ba36, and in the development runs of 96473b5), and a
# session of its own on the route's database stopped with signal 11 as the router wrote its
# access points (odb::dbITerm::setAccessPoint), in the development run of this change.
proc held_spacing {block held keep} {
  if {[llength $held] == 0} {
    return {}
  }
  set misses [spacing_misses $block $keep]
  puts "eco_route: [llength $misses] trunk and net pairs closer than the rule's spacing: [lrange $misses 0 9]"
  return $misses
}
# The nets that an earlier route of the ECO laid count too: those whose wire in this route's
# input is not the wire of 1.0's database (ECO_START), entry for entry.
set laid_before {}
if {$hold_on && [info exists ::env(ECO_START)]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(ECO_START)
  set start_block [[$start_db getChip] getBlock]
  set input_db [odb::dbDatabase_create]
  odb::read_db $input_db $::env(FLOW_BUILD)/$::env(ECO_INPUT).odb
  foreach net [[[$input_db getChip] getBlock] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set start_net [$start_block findNet [$net getName]]
    set same 0
    if {$start_net ne "NULL" && [$start_net getWire] ne "NULL"} {
      set start_wire [$start_net getWire]
      set count [$wire count]
      set same [expr {$count == [$start_wire count] && [$wire length] == [$start_wire length]}]
      for {set index 0} {$same && $index < $count} {incr index} {
        if {[$wire getData $index] != [$start_wire getData $index] || \
            [$wire getOpcode $index] != [$start_wire getOpcode $index]} {
          set same 0
        }
      }
    }
    if {!$same} {
      lappend laid_before [$net getName]
    }
  }
  odb::dbDatabase_destroy $start_db
  odb::dbDatabase_destroy $input_db
  puts "eco_route: [llength $laid_before] nets of the input have a wire that is not 1.0's"
}
set misses [held_spacing $block $held [expr {$hold_on ? [concat $hold_keep $laid_before] : {}}]]
set spacing_counts [list [llength $misses]]
set rounds 0
set relay_trunks {}
for {set round 1} {$round <= 4 && ($violations ne "0" || $antenna_nets > 0)} {incr round} {
  set rounds $round
  # The held trunks get their wires back for the round's edits: the placement check of the
  # antenna repair counts every cell under a special wire as blocked (DPL-0010, 10,337 cells
  # in the first try), and a trunk that a marker names is laid again like its neighbours.
  set given_back {}
  if {[llength $held] > 0} {
    give_back_trunks $held
    foreach net $held {
      lappend given_back [$net getName]
    }
    set held {}
  }
  if {$antenna_nets > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -diode_only -ratio_margin [expr {$round == 1 ? 10 : 20}]
    restore_clock_ndr
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
  }
  set knot {}
  if {$violations ne "0"} {
    if {![file exists $last_report]} {
      error "eco_route: no marker report $last_report"
    }
    set knot [knot_nets $last_report [expr {$knot_margin * $round}]]
    puts "eco_route: round $round: [llength $knot] nets around the markers\
      (box [marker_box $last_report [expr {$knot_margin * $round}]] in database units)"
  }
  # a trunk around the markers is not laid again in this session (DRT-0053 above)
  if {$hold_on} {
    set nets_only {}
    foreach name $knot {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        if {$name ni $relay_trunks} {
          lappend relay_trunks $name
        }
      } else {
        lappend nets_only $name
      }
    }
    set knot $nets_only
  }
  if {[llength $knot] > 0} {
    global_route -start_incremental
    set ripped 0
    foreach name $knot {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    global_route -end_incremental
    restore_clock_ndr
    puts "eco_route: round $round takes the wires of $ripped nets around the markers off"
    if {$hold_on} {
      set hold_keep [concat $hold_keep $knot]
    }
  }
  set drc_report $reports/${stage}_round${round}_drt_violations.rpt
  file delete -force $drc_report
  if {$hold_on} {
    set rewire {}
    foreach name $given_back {
      if {$name ni $hold_keep} {
        lappend rewire $name
      }
    }
    rewire_from_input $block $rewire
    set held [hold_trunks $block $hold_keep $::env(FLOW_BUILD)/$::env(ECO_INPUT).odb $hold_spacing]
  }
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $round_passes \
    -drc_report_iter_step 2 \
    -verbose 1
  set before $violations
  set violations [router_violations $drc_report]
  set last_report $drc_report
  lappend counts $violations
  set antenna_nets [check_antennas -report_file $reports/${stage}_round$round.rpt]
  set misses [held_spacing $block $held [expr {$hold_on ? [concat $hold_keep $laid_before] : {}}]]
  lappend spacing_counts [llength $misses]
  puts "eco_route: round $round: $violations router violations, $antenna_nets antenna nets,\
    [llength $misses] spacing pairs"
  if {$violations ne "0" && ($violations eq "no report" || $before eq "no report" || ($violations >= $before && $violations > 20))} {
    puts "eco_route: round $round ended with more than 20 markers and no fewer than the round before, no more rounds"
    break
  }
}
if {[llength $relay_trunks] > 0} {
  puts "eco_route: [llength $relay_trunks] trunks around markers were not laid again in this session: $relay_trunks"
}
# held trunks given back, and the antenna count taken again with them
if {[llength $held] > 0} {
  give_back_trunks $held
  set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_after.rpt]
  puts "eco_route: $antenna_nets antenna nets with the held trunks back"
}
# nets that are still without a wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] > 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
write_db $output
if {[llength $open_nets] > 0} {
  error "eco_route: [llength $open_nets] nets with two pins or more have no wire: [lrange $open_nets 0 9]"
}
set result [open $::env(FLOW_BUILD)/$stage.result w]
puts $result "violations $violations antenna $antenna_nets rounds $rounds counts [join $counts ,] spacing [join $spacing_counts ,]"
close $result
puts "eco_route: markers after the route and each round: [join $counts {, }];\
  trunk and net pairs under the rule's spacing: [join $spacing_counts {, }]"
if {$violations ne "0"} {
  if {[info exists ::env(ECO_MARKERS_OK)] && $::env(ECO_MARKERS_OK) eq "1"} {
    puts "eco_route: written [file tail $output] with $violations router violations left"
    exit
  }
  error "eco_route: $violations router violations left"
}
puts "eco_route: written [file tail $output] with $antenna_nets antenna nets"
