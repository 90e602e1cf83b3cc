set ::env(STAGE_INPUT) place
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]

proc is_clock_sink {iterm} {
  set mterm [$iterm getMTerm]
  set master [$mterm getMaster]
  if {[$master isBlock]} {
    return [string match *CLK [$mterm getName]]
  }
  return [expr {[$mterm getName] in {CLK GATE_N}}]
}

# clock wires
# Trunks and branches run on Metal4 and Metal5, leaves mostly on Metal2 and Metal3.
rsm_clock_wire_rc Metal4
estimate_parasitics -placement

# tree
# IHP's fanout limit of 8 holds on clock pins too, so clusters are at most eight sinks.
# Buffers stay off the macros, and the root buffer sits by the clk pin in the row S gap.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers 400 \
  -balance_levels \
  -obstruction_aware \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# leaf buffers
# A clock gate drives its own flops only up to five. Behind a gate with more, one or more
# buffers take the flops, eight at most each, so the gate output stays under 35 fF.
set leaf_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= 5} continue
  set group 0
  while {[llength $sinks] > 0} {
    set part [lrange $sinks 0 7]
    set sinks [lrange $sinks 8 end]
    set pins {}
    foreach iterm $part {
      lappend pins [get_pins [$iterm getName /]]
    }
    set name "leaf_[$inst getName]_$group"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name $name -net_name "${name}_net"
    incr group
    incr leaf_count
  }
}
puts "leaf buffers added: $leaf_count"
detailed_placement

# fanout of the tree
# The tree builder lets the root buffer of some gated groups drive 16 or 32 branches, over
# the kit's fanout limit of 8. Every branch of such a buffer is put behind a new buffer,
# eight branches at most each and sorted by x, so the group stays balanced.
proc clock_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

set split_count 0
foreach port {clk ring_clk} {
  foreach net [clock_nets $port] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm [lindex [$iterm getAvgXY] 1]]
      }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 $loads]
    set parts [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      set pins {}
      foreach entry [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
        lappend pins [get_pins [[lindex $entry 0] getName /]]
      }
      set name "split_[$net getId]_$part"
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name $name -net_name ${name}_net
      incr split_count
    }
  }
}
puts "fanout split buffers added: $split_count"

# leaf placement
# Some leaf buffers end far from their flops: one fed four u_mbist fail registers 1 mm away
# across the core band, and their clock pins saw 471 ps of slew at the typical corner
# (signoff-first.rst). A buffer that drives only clock pins is put at the centre of them
# when it lies more than 50 um off, and legalised.
set moved 0
set worst_offset 0.0
set dbu [$block getDbUnitsPerMicron]
foreach port {clk ring_clk} {
  foreach net [clock_nets $port] {
    set driver NULL
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {![is_clock_sink $iterm]} {
          set leaf 0
        }
        lappend loads $iterm
      }
    }
    if {!$leaf || $driver eq "NULL" || [llength $loads] == 0} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] inst_x inst_y
    set box [$inst getBBox]
    set offset [expr {(abs($centre_x - ([$box xMin] + [$box xMax]) / 2.0) + abs($centre_y - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
    set worst_offset [expr {max($worst_offset, $offset)}]
    if {$offset <= 50.0} continue
    $inst setLocation [expr {int($centre_x - [$box getDX] / 2)}] [expr {int($centre_y - [$box getDY] / 2)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts [format "leaf placement: %d buffers moved to their flops, largest offset %.0f um" $moved $worst_offset]
detailed_placement
detailed_placement

# skew balance
# The tree builder pads the short branches only roughly, and the large gated groups come
# out early. A gate whose earliest sink lies more than 0.5 ns before the latest sink of its
# clock gets buffers ahead of its clock pin, about 0.1 ns each at the slow corner.
proc clock_groups {port} {
  set block [ord::get_db_block]
  set groups [dict create]
  set pending [list [list [[$block findBTerm $port] getNet] root]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net group
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_slgcp_1"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        }
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend pending [list [[$inst findITerm X] getNet] $group]
      } elseif {[is_clock_sink $iterm]} {
        dict lappend groups $group [get_property [get_pins [$iterm getName /]] arrival_max_rise]
      }
    }
  }
  return $groups
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_count 0
foreach port {clk ring_clk} {
  set groups [clock_groups $port]
  set latest 0.0
  dict for {group arrivals} $groups {
    set latest [tcl::mathfunc::max $latest {*}$arrivals]
  }
  set window_start [expr {$latest - 0.5}]
  dict for {group arrivals} $groups {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$group eq "root" || $earliest >= $window_start} continue
    set count [expr {int(ceil(($window_start - $earliest) / 0.1))}]
    # One buffer of the headroom is kept back: with all of it, u_mbist's fail gate took three
    # and its registers became the latest of the tree once routed (signoff-first.rst).
    set headroom [expr {int(floor(($latest - [tcl::mathfunc::max {*}$arrivals]) / 0.1)) - 1}]
    set count [expr {min($count, $headroom)}]
    if {$count <= 0} continue
    for {set index 0} {$index < $count} {incr index} {
      set name "skew_[string map {/ _ . _ \\ {} \[ _ \] _} $group]_$index"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $group/CLK] -buffer_name $name -net_name ${name}_net
      incr delay_count
    }
    puts [format "skew balance: %s earliest %.3f ns, %d buffers" $group $earliest $count]
  }
}
puts "skew buffers added: $delay_count"
detailed_placement
estimate_parasitics -placement
foreach port {clk ring_clk} {
  set all {}
  dict for {group arrivals} [clock_groups $port] {
    lappend all {*}$arrivals
  }
  puts [format "%s sinks %d, arrival %.3f to %.3f ns at the slow corner" $port [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

proc clock_groups_of {gate} {
  set arrivals {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[is_clock_sink $iterm]} {
        lappend arrivals [get_property [get_pins [$iterm getName /]] arrival_max_rise]
      }
    }
  }
  return [dict create arrivals $arrivals]
}

# macro clock advance
# Each macro hangs on the gate of its wrapper. The gate's clock pin is moved up the tree to
# the stage whose arrival puts the macro pins 0.3 ns ahead of the register mean, which gives
# the read path margin and saves hold buffers on the macro inputs. The pins stay within
# 0.55 ns of the latest register, so the skew target still holds, and a stage that already
# drives eight pins is passed over.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

# A gate moved up the tree can leave the skew buffers that fed it with no load; they and
# their nets are removed, or the parasitics and the trunk check find dangling clock nets.
proc remove_unloaded_chain {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    puts "macro clock advance: removed unloaded [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set registers {}
dict for {group arrivals} [clock_groups clk] {
  if {![string match *u_macro_gate* $group]} {
    lappend registers {*}$arrivals
  }
}
set register_sum 0.0
foreach value $registers {
  set register_sum [expr {$register_sum + $value}]
}
set register_mean [expr {$register_sum / [llength $registers]}]
set register_latest [tcl::mathfunc::max {*}$registers]
set macro_floor [expr {$register_latest - 0.55}]
set macro_target [expr {max($register_mean - 0.3, $macro_floor)}]
puts [format "macro clock target %.3f ns, register mean %.3f ns" $macro_target $register_mean]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *u_macro_gate* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set macro_arrival [tcl::mathfunc::max {*}[dict get [clock_groups_of $inst] arrivals]]
  set advance [expr {$macro_arrival - $macro_target}]
  if {$advance < 0.05} continue
  set gate_arrival [arrival $clock_pin]
  set chosen NULL
  set net [$clock_pin getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set upstream [driver_iterm $net]
    if {$upstream eq "NULL"} break
    set predicted [expr {$macro_arrival - $gate_arrival + [arrival $upstream]}]
    if {$predicted < $macro_floor} break
    if {[llength [$net getITerms]] - 1 < 8} {
      set chosen $net
      if {$predicted <= $macro_target} break
    }
  }
  if {$chosen eq "NULL"} continue
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $chosen
  remove_unloaded_chain $old_net
  puts [format "macro clock advance: %s from %.3f ns, moved to %s" [$inst getName] $macro_arrival [$chosen getName]]
}
estimate_parasitics -placement

# double width and spacing above the leaves
# Every clock net that drives no flop or macro clock pin directly carries the trunk current.
create_ndr -name clock_double -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set ndr [$block findNonDefaultRule clock_double]
set trunk_count 0
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
      }
    } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {$output eq "NULL"} {
        set output [[$iterm getInst] findITerm Y]
      }
      lappend pending [$output getNet]
    } elseif {[is_clock_sink $iterm]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $ndr
    incr trunk_count
  }
}
puts "clock nets at double width and spacing: $trunk_count"

global_connect
write_db $::env(FLOW_BUILD)/cts.odb
