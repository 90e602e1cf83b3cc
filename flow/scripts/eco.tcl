set ::clock_tree_built 1
set ::env(STAGE_INPUT) $::env(ECO_INPUT)
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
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
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
with_output_to_variable electrical_report { report_check_types -max_slew -max_capacitance -violators }
set electrical [regexp -all {VIOLATED} $electrical_report]
if {$setup_slack < 0.0 || $hold_slack < 0.0 || $electrical > 0} {
  set block [ord::get_db_block]
  # cells before the repair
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
  # wire fingerprints
  set wires_before [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires_before [$net getName] [list [$wire length] [$wire count]]
    }
  }
  remove_fillers
  global_route -start_incremental
  # The smallest buffer and the delay cells are barred from electrical and setup repair,
  # because the resizer times its new nets with wire-load models here (EST-0027) and picks
  # cells too weak for the routed loads. Hold repair may use them again.
  set eco_barred {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use $eco_barred
  # Delay cells are set do-not-touch around electrical repair, because barring them as
  # targets does not stop the repair from resizing an existing one. Setup repair still may.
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
  repair_design -max_wire_length 1250
  eco_hold_delay_cells $block 0
  # Setup keeps a 0.25 ns margin, because the full reroute below moves weakly driven paths by
  # about 0.2 ns.
  repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_utilization 75
  unset_dont_use $eco_barred
  # Hold gets a 0.05 ns margin, because nothing repairs it after the full reroute below.
  repair_timing -hold -hold_margin 0.05 -max_utilization 78
  # A second electrical repair with margins leaves room for the hold buffers' nets to grow
  # in the reroute. The last hold pass mends what its resizing took.
  set_dont_use $eco_barred
  eco_hold_delay_cells $block 1
  # The pass is a margin only, so a failure (RSZ-0074 on a net that hold repair has just
  # buffered, runs/closure-third.rst) is logged and the round goes on.
  if {[catch {repair_design -slew_margin 20 -cap_margin 25 -max_wire_length 1250} message]} {
    puts "eco: WARNING the electrical repair with margins stopped: $message"
  }
  eco_hold_delay_cells $block 0
  unset_dont_use $eco_barred
  repair_timing -hold -hold_margin 0.05 -max_utilization 78

  # legalise changed cells only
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

  # nets touched by the repair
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
  restore_clock_ndr
  # Every signal and clock wire is taken off and laid again from the guides, because the
  # router cannot continue from its own wires after a partial rip-up.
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
  # The database is written before any extraction, because extraction reorders the wires
  # and drops the router's minimum-area patches.
  write_db $output

  # antenna rounds
  # The rounds run in this session, because in a session of its own the router rewrote the
  # clock ports' nets so that they could not be extracted. Each round's router may lengthen
  # other wires past the ratio, so up to three rounds run while antenna nets remain. A round
  # is kept only if its router ends clean; after the last kept round every SPEF net must
  # list its pins. RSM_ECO_ANTENNA_ROUND=0 skips them for a probe.
  set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_before.rpt]
  puts "eco: $antenna_nets antenna nets after the reroute"
  set kept 0
  set clean 1
  for {set round 1} {$round <= 3 && $antenna_nets > 0 &&
       (![info exists ::env(RSM_ECO_ANTENNA_ROUND)] || $::env(RSM_ECO_ANTENNA_ROUND) ne "0")} {incr round} {
    remove_fillers
    set inserted [repair_antennas sg13g2_antennanp -diode_only -ratio_margin [expr {$round == 1 ? 10 : 20}]]
    restore_clock_ndr
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set drc_report $reports/${stage}_antenna${round}_drt_violations.rpt
    file delete -force $drc_report
    # A round's router works only around the new diodes, so its late passes are short and
    # it gets 30 of them.
    detailed_route \
      -output_drc $drc_report \
      -droute_end_iter 30 \
      -drc_report_iter_step 2 \
      -verbose 1
    # A missing report counts as a failed round.
    set violations "no report"
    if {[file exists $drc_report]} {
      set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
    }
    set antenna_after [check_antennas -report_file $reports/${stage}_antenna${round}.rpt]
    puts "eco: antenna round $round: $violations router violations, $antenna_after antenna nets"
    if {$violations ne "0"} {
      puts "eco: WARNING antenna round $round not kept ($violations router violations)"
      set clean 0
      break
    }
    set kept $round
    write_db $::env(FLOW_BUILD)/${stage}_antenna$round.odb
    set antenna_nets $antenna_after
  }
  if {$kept > 0 && $clean} {
    # SPEF pin check of the last round, in this session
    extract $::env(FLOW_BUILD)/${stage}_antenna.spef
    set empty {}
    foreach corner {slow fast} {
      foreach net [spef_nets_without_pins $::env(FLOW_BUILD)/${stage}_antenna.spef.$corner] {
        lappend empty "$corner:$net"
      }
    }
    if {[llength $empty] == 0} {
      file copy -force $::env(FLOW_BUILD)/${stage}_antenna$kept.odb $output
      puts "eco: antenna round $kept kept, its SPEF lists the pins of every net"
    } else {
      puts "eco: WARNING antenna rounds not kept: [llength $empty] SPEF nets without pins ([lrange $empty 0 9]); $::env(ECO_OUTPUT).odb is the database before them"
    }
  } elseif {$kept > 0} {
    # The session holds the rejected round, so the kept round's SPEF check is left to the
    # final stage, which extracts its input and stops on a net without pins.
    file copy -force $::env(FLOW_BUILD)/${stage}_antenna$kept.odb $output
    puts "eco: antenna round $kept kept, its SPEF is checked in the final stage"
  }
} else {
  puts "eco: no setup, hold, slew or capacitance miss on the routed wires, no repair round"
  # The input database is copied, because this session's extraction reordered its wires.
  file copy -force $::env(FLOW_BUILD)/$::env(ECO_INPUT).odb $output
}
if {![file exists $output]} {
  error "eco: $output was not written"
}
