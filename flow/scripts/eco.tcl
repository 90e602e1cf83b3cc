set ::clock_tree_built 1
set ::env(STAGE_INPUT) $::env(ECO_INPUT)
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set reports $::env(FLOW_BUILD)/reports
set stage $::env(ECO_STAGE)
set output $::env(FLOW_BUILD)/$::env(ECO_OUTPUT).odb
set spef $::env(FLOW_BUILD)/$stage.spef
file delete -force $output

source $::env(RSM_ROOT)/flow/scripts/eco_extract.tcl

# timing on the routed wires
extract $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_before.rpt

# repair round
# The fillers come out so that new and resized cells can be placed. The nets whose pins or
# wires changed go through the incremental global route; then every wire is laid again.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
with_output_to_variable electrical_report { report_check_types -max_slew -max_capacitance -violators }
set electrical [regexp -all {VIOLATED} $electrical_report]
if {$setup_slack < 0.0 || $hold_slack < 0.0 || $electrical > 0} {
  set block [ord::get_db_block]
  # each cell's place and master before the round, and its nets
  set before [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
  }
  # Each routed net's wire is fingerprinted as well, so that a net whose wire the repair
  # changed without changing its pins is routed again too.
  set wires_before [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires_before [$net getName] [list [$wire length] [$wire count]]
    }
  }
  remove_fillers
  global_route -start_incremental
  # The resizer times the nets that it makes with wire-load models here (EST-0027), so it
  # took sg13g2_buf_1 for fan-out trees that then drove 0.2 to 0.43 pF once routed, at 1.4
  # to 2.7 ns of slew (runs/eco-first.rst). With sg13g2_buf_2 barred as well, it took the
  # delay cells as the weakest buffers left: eight sg13g2_dlygate4sd cells, 1 to 2 ns each,
  # on the scan enable and reset trees, and setup fell to -4.195 ns (runs/route-fourth.rst).
  # So the smallest buffer and the delay cells are barred from the electrical and setup
  # repair, as in placement; hold repair may use them again.
  set eco_barred {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use $eco_barred
  # The hold delay cells are held from the electrical repairs (do-not-touch): in the tenth
  # try one of those repairs resized hold23549, a global-route sg13g2_dlygate4sd3_1, to
  # sg13g2_buf_2, and its path then missed hold by 0.0006 ns in sign-off
  # (runs/eco-tenth.rst). Barring the delay cells as targets did not stop a delay cell
  # from being the one resized. The setup repair may still resize them.
  proc eco_hold_delay_cells {block flag} {
    set count 0
    foreach inst [$block getInsts] {
      if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $flag
        incr count
      }
    }
    puts "eco: $count delay cells do_not_touch $flag"
  }
  eco_hold_delay_cells $block 1
  repair_design
  eco_hold_delay_cells $block 0
  repair_timing -setup -repair_tns 100 -max_utilization 75
  unset_dont_use $eco_barred
  # Hold is repaired on these wires before the full reroute below, and nothing repairs it
  # after that reroute: with a margin of 0.03 ns one endpoint missed by 0.002 ns at fast in
  # sign-off (ninth try, runs/route-fourth.rst), so the margin is 0.05 ns.
  repair_timing -hold -hold_margin 0.05 -max_utilization 78
  # The hold buffers' nets are estimated here and grew in the reroute: in the ninth try
  # nine of them drove over 300 fF at slow in sign-off (hold23465/X 389.8 fF). A second
  # electrical repair with margins (the smallest buffer and the delay cells barred again)
  # leaves room for that growth, and a last hold pass mends what its resizing took.
  set_dont_use $eco_barred
  eco_hold_delay_cells $block 1
  repair_design -slew_margin 20 -cap_margin 25
  eco_hold_delay_cells $block 0
  unset_dont_use $eco_barred
  repair_timing -hold -hold_margin 0.05 -max_utilization 78

  # Only new, moved and resized cells move ('signoff help closing', ECOs): the others are
  # locked while the placer legalises, and placed again after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
        [lindex [dict get $before $name] 0] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net whose pins changed or moved are taken off, so that the router
  # connects them again; the other nets keep their routes.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master nets
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
        set now {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend now [$net getName]
          }
        }
        if {$now eq $nets} {
          dict unset before $name
          continue
        }
        foreach net_name $nets {
          dict set touched $net_name 1
        }
      }
      dict unset before $name
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  # cells that the repair removed
  dict for {name entry} $before {
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
  set changed_wires 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [list [$wire length] [$wire count]]} {
      if {![dict exists $touched $name]} {
        incr changed_wires
      }
      dict set touched $name 1
    }
  }
  puts "eco: $changed_wires nets with a changed wire but the same pins"
  set destroyed 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets touched, $destroyed routed nets to route again"
  global_route -end_incremental
  # The router cannot read its own wires back. On route.odb, with the touched nets' wires
  # off, it first joined the two far ends of a truncated end and a turn into one
  # non-orthogonal segment (DRT-1010 on 77 nets); with the wires of those 2,188 nets off as
  # well, its first pass reported 887,710 violations (shorts and minimum areas on every
  # layer) and its next two passes did not bring them down (runs/eco-first.rst). So every
  # signal and clock wire comes off, and the router lays them all again from their guides,
  # as the first route did (flow/scripts/drt.tcl).
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  puts "eco: wires of all $unrouted routed nets taken off"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route \
    -output_drc $reports/${stage}_drt_violations.rpt \
    -droute_end_iter 14 \
    -drc_report_iter_step 2 \
    -verbose 1
  # The database is written before any extraction in this session: extraction orders the
  # wires again and drops the router's minimum-area patches (147,254 in route.odb, none in a
  # final.odb written after it, and 16,383 Metal2 minimum-area misses in sign-off's routing
  # check, runs/eco-first.rst).
  write_db $output

  # Antenna round in this session, as the stock flow does after its detailed route. The
  # full reroute leaves the global route's diodes off the new wires (44 antenna nets in
  # the ninth try). The same round in a session of its own, reading eco_route.odb, rewrote
  # the clock ports' nets so that they could not be extracted ('ODB-0395 cannot order
  # clk', an empty *CONN for clk in the SPEF, which OpenSTA refused; runs/route-fourth.rst).
  # In the tenth try the round put diodes on ring_clk, an antenna net itself, so its wire
  # changes by right. The round's database is therefore written beside the first, then
  # extracted here, after both writes; it replaces eco_route.odb only if the router ended
  # with no violation and every net of the SPEF has its pins in *CONN.
  # RSM_ECO_ANTENNA_ROUND=0 leaves it out for a probe.
  set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_before.rpt]
  puts "eco: $antenna_nets antenna nets after the reroute"
  if {$antenna_nets > 0 && (![info exists ::env(RSM_ECO_ANTENNA_ROUND)] || $::env(RSM_ECO_ANTENNA_ROUND) ne "0")} {
    remove_fillers
    set inserted [repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set drc_report $reports/${stage}_antenna_drt_violations.rpt
    file delete -force $drc_report
    detailed_route \
      -output_drc $drc_report \
      -droute_end_iter 14 \
      -drc_report_iter_step 2 \
      -verbose 1
    # A missing report counts as a failed round.
    set violations "no report"
    if {[file exists $drc_report]} {
      set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
    }
    set antenna_after [check_antennas -report_file $reports/${stage}_antenna.rpt]
    puts "eco: antenna round: $violations router violations, $antenna_after antenna nets"
    set candidate $::env(FLOW_BUILD)/${stage}_antenna.odb
    file delete -force $candidate
    if {$violations eq "0"} {
      write_db $candidate
      # every net in the SPEF must list its pins, as OpenSTA needs them
      extract $::env(FLOW_BUILD)/${stage}_antenna.spef
      set empty {}
      foreach corner {slow fast} {
        foreach net [spef_nets_without_pins $::env(FLOW_BUILD)/${stage}_antenna.spef.$corner] {
          lappend empty "$corner:$net"
        }
      }
      if {[llength $empty] == 0} {
        file copy -force $candidate $output
        puts "eco: antenna round kept, its SPEF lists the pins of every net"
      } else {
        puts "eco: WARNING antenna round not kept: [llength $empty] SPEF nets without pins ([lrange $empty 0 9]); eco_route.odb is the database before it"
      }
    } else {
      puts "eco: WARNING antenna round not kept ($violations router violations); eco_route.odb is the database before it"
    }
  }
} else {
  puts "eco: no setup, hold, slew or capacitance miss on the routed wires, no repair round"
  # the input database as written, since this session's extraction reordered its wires
  file copy -force $::env(FLOW_BUILD)/$::env(ECO_INPUT).odb $output
}
if {![file exists $output]} {
  error "eco: $output was not written"
}
