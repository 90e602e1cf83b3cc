# Release 1.3: diodes, the port buffers' nets and a global route with repair, on the
# placement of release 1.2's new cells (eco2_place.odb in this release's folder).
#
# Every wire of the input is taken off: the detailed route after this stage lays every net
# again, as release 1.0.1's route does (eco/ant/route.tcl), because a router that continues
# from wires read back from disk takes the clock trunks at the default width and keeps no
# double spacing from them (runs/eco2-fetch.rst). The global route here is therefore a full
# one, with 1.0's layer adjustments (flow/scripts/grt.tcl).
#
# No cell of 1.0 moves. The diodes, and the buffers that the repair adds, are legalised with
# every other cell locked; a cell of 1.0 that a repair resizes keeps its place if the new size
# fits there and goes back to its size if not (eco/scripts/settle.tcl).
set ::clock_tree_built 1
set ::env(STAGE_INPUT) eco2_place
source $::env(RSM_ROOT)/flow/scripts/open.tcl
read_sdc $::env(RSM_ROOT)/eco/rsm_eco1.sdc
source $::env(RSM_ROOT)/eco/ant/diodes.tcl
source $::env(RSM_ROOT)/eco/scripts/settle.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set reports $::env(FLOW_BUILD)/reports
set output $::env(FLOW_BUILD)/eco3_grt.odb
file delete -force $output
set block [ord::get_db_block]

# the ECO's cells: those that 1.0's final database lacks (eco/scripts/new_cells.py)
set eco_cells [dict create]
set file [open $::env(FLOW_BUILD)/eco3_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set eco_cells $name 1
}
close $file
puts "eco3_grt: [dict size $eco_cells] cells of the ECO"

remove_fillers
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "eco3_grt: wires of all $unrouted routed nets taken off"

# Ports meet only their port buffers
# 1.0 puts a buffer behind every input port and in front of every output port
# (flow/scripts/port_buffers.tcl). The patch joins a new cell to the net of the same name,
# which for an input is the port's own net, in front of its buffer: in release 1.2 the patched
# ring node's logic met ring_in_valid with no buffer between. Each cell input on an input
# port's net other than its buffer moves to the buffer's output, which carries the same value.
# An output port's net must be driven by a buffer of 1.0.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # antenna diodes that 1.0's routes put on a port's net stay there
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $eco_cells [$inst getName]]} {
        lappend buffers $inst
      } else {
        lappend others $iterm
      }
    }
    if {[llength $others] == 0} continue
    if {[llength $buffers] != 1} {
      # clock ports and ports that 1.0 leaves without a buffer are not changed here
      foreach iterm $others {
        if {[dict exists $eco_cells [[$iterm getInst] getName]]} {
          error "eco3_grt: input port [$bterm getName] reaches [[$iterm getInst] getName], a cell of the ECO,\
            and has [llength $buffers] port buffers"
        }
      }
      continue
    }
    set buffer [lindex $buffers 0]
    set buffered_net [[$buffer findITerm X] getNet]
    foreach iterm $others {
      set inst [$iterm getInst]
      if {![dict exists $eco_cells [$inst getName]]} {
        error "eco3_grt: input port [$bterm getName] reaches [$inst getName], a cell of 1.0, beside its buffer"
      }
      $iterm disconnect
      $iterm connect $buffered_net
      incr moved
      puts "eco3_grt: [$inst getName]/[[$iterm getMTerm] getName] moved from the port [$bterm getName] to [$buffered_net getName] behind [$buffer getName]"
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $eco_cells [$inst getName]]} {
        error "eco3_grt: output port [$bterm getName] is driven by [$inst getName], a cell of the ECO"
      }
    }
  }
}
puts "eco3_grt: $moved cell inputs moved from input ports to their buffers' outputs"

# diodes beside every macro input and every cell input that a macro output drives
set diodes [ant_insert_diodes $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
ant_report_diodes $block $diodes $reports/eco3_diodes.rpt

# global route, as in 1.0's grt stage
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.3
tee -variable route_output [list global_route \
  -congestion_iterations 20 \
  -congestion_report_file $reports/eco3_grt_congestion.rpt \
  -verbose]
set dropped [regexp -all -inline {Disabled NDR[^\n]*net: (\S+)} $route_output]
estimate_parasitics -global_routing
puts "eco3_grt: on the global routes before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -fields {slew cap} -digits 3

# repair on the global routes
# Only the nets that reach a cell of the ECO may be buffered for slew and capacitance, as in
# release 1.2's repair stage (eco/scripts/repair.tcl), with its margins: the ECO's read-back
# paths run through cells with no larger size driving long wires. Setup repair may buffer
# and resize anywhere but removes no buffer, hold repair adds buffers; the cells of 1.0 stay
# where they are, and the diodes stay beside their pins.
global_route -start_incremental
set held {}
set held_names [dict create]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $diodes [$inst getName]]} {
    $inst setDoNotTouch 1
  } elseif {![dict exists $eco_cells [$inst getName]]} {
    lappend held $inst
    dict set held_names [$inst getName] 1
    lappend masters [[$inst getMaster] getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $eco_cells [[$iterm getInst] getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco3_grt: [llength $held_nets] nets held in the electrical repair"
set barred {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $barred
repair_design -max_wire_length 1250 -slew_margin 50 -cap_margin 70
foreach net $held_nets {
  $net setDoNotTouch 0
}
set reverted [settle_resized $held $masters]
foreach inst $reverted {
  $inst setDoNotTouch 0
}
# No buffer of 1.0 is taken out.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 78 -skip_buffer_removal
set reverted [settle_resized $held $masters]
foreach inst $reverted {
  $inst setDoNotTouch 0
}
unset_dont_use $barred
repair_timing -hold -hold_margin 0.05 -max_utilization 80
set reverted [settle_resized $held $masters]
foreach inst $reverted {
  $inst setDoNotTouch 0
}
dict for {name entry} $diodes {
  [$block findInst $name] setDoNotTouch 0
}

# the repair's buffers placed, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $diodes $name] || [dict exists $held_names $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco3_grt: [llength $locked] cells locked for the legalisation of the repair's cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
tee -variable route_output [list global_route -end_incremental \
  -congestion_report_file $reports/eco3_grt_incremental_congestion.rpt]
lappend dropped {*}[regexp -all -inline {Disabled NDR[^\n]*net: (\S+)} $route_output]

estimate_parasitics -global_routing
puts "eco3_grt: on the global routes after the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -fields {slew cap} -digits 3

restore_clock_ndr
set dropped_nets [lsort -unique [lmap {match net} $dropped {set net}]]
puts "eco3_grt: the router took the double-width rule off [llength $dropped_nets] clock nets, put back: $dropped_nets"
write_db $output
