set ::clock_tree_built 1
set ::env(STAGE_INPUT) route
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set reports $::env(FLOW_BUILD)/reports
set spef $::env(FLOW_BUILD)/eco.spef

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# timing on the routed wires
extract $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt

# repair round
# The fillers come out so that new and resized cells can be placed, and only the nets whose
# pins changed are routed again.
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
  # Each routed net's wire is fingerprinted as well. The resizer can insert a buffer on a
  # routed net and take it out again, which leaves the net's pins as they were but its wire
  # cut short, with a non-orthogonal segment that stops the router (DRT-1010 on
  # pose_data[78] in route-second.rst).
  set wires_before [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires_before [$net getName] [list [$wire length] [$wire count]]
    }
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100 -max_utilization 75
  repair_timing -hold -hold_margin 0.03 -max_utilization 78

  # Only new and resized cells move ('signoff help closing', ECOs): the others are locked
  # while the placer legalises, and placed again after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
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
  # The router reads back some of its own wires as non-orthogonal (DRT-1010 on 56 nets, among
  # them pose_data[78], whose wire in route.odb has a 0.42 um Metal3 jog and which the repair
  # leaves untouched, route-second.rst). Those nets lose their wires and the route starts
  # again, five times at most.
  for {set attempt 0} {1} {incr attempt} {
    set route_output ""
    if {![catch {
      tee -variable route_output {
        detailed_route \
          -output_drc $reports/eco_drt_violations.rpt \
          -droute_end_iter 20 \
          -verbose 1
      }
    } message]} {
      break
    }
    set names {}
    foreach {match net_name} [regexp -all -inline {non-orthogonal wire [^\n]* on net (\S+)} $route_output] {
      lappend names $net_name
    }
    if {$attempt >= 5 || [llength $names] == 0} {
      error $message
    }
    foreach net_name [lsort -unique $names] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: cannot take the wire off $net_name after: $message"
      }
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires of [llength [lsort -unique $names]] nets taken off after DRT-1010, routing again"
  }
  # Rerouted long nets can break the antenna rule again: diodes and one more route.
  if {[check_antennas -report_file $reports/eco_antenna_first.rpt] > 0} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    global_connect
    detailed_route \
      -output_drc $reports/eco_drt_violations.rpt \
      -droute_end_iter 20 \
      -verbose 1
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  extract $spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt
} else {
  puts "eco: no setup, hold, slew or capacitance miss on the routed wires, no repair round"
}
check_placement -verbose
check_antennas -report_file $reports/eco_antenna.rpt

write_db $::env(FLOW_BUILD)/final.odb
