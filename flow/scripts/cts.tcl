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

proc half_perimeter {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

proc split_by_location {iterms limit} {
  if {[llength $iterms] <= 1 || [half_perimeter $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_by_location $low $limit] [split_by_location $high $limit]]
}

# groups of pins between which no pin lies for 150 um in y, so that no group spans a
# macro row (each is at least 191 um high)
proc split_by_rows {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm $y]
  }
  set groups {}
  set group {}
  set last {}
  foreach point [lsort -integer -index 1 $points] {
    lassign $point iterm y
    if {$last ne "" && $y - $last > 150000} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
    set last $y
  }
  lappend groups $group
  return $groups
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

# gate cloning
# A clock gate whose flops spread over more than 900 um (half-perimeter) gets one clone
# for each group of its flops within 900 um, placed at the group's centre. No group spans
# a macro row, because no clock layer runs north-south over the macros.
set clone_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 64 || [half_perimeter $sinks] <= 900.0} continue
  set groups {}
  foreach part [split_by_rows $sinks] {
    lappend groups {*}[split_by_location $part 900.0]
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [centre_of $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clone_count
  }
  lassign [centre_of [lindex $groups 0]] x y
  $inst setLocation $x $y
  puts [format "gate cloning: %s, %d flops in %d groups" [$inst getName] [llength $sinks] [llength $groups]]
}
puts "gate clones added: $clone_count"
detailed_placement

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

# mixed nets
# The tree builder hangs some flops straight on a branch net beside its buffers, which can
# run hundreds of micrometres and break the clock-pin slew limit (runs/closure-third.rst).
# The flops of such a net are put behind a buffer of their own, one for each group within
# 250 um (half-perimeter), at the group's centre, so that a net above a leaf buffer drives
# only tree cells and carries the double-width rule. The tree builder's dummy loads (an
# inverter with no output net) are not tree cells.
proc tree_load {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  if {[string match sg13g2_buf_* $master]} {
    return [expr {[[$inst findITerm X] getNet] ne "NULL"}]
  }
  return 0
}
set mixed_master [[ord::get_db] findMaster sg13g2_buf_8]
set mixed_nets 0
set mixed_buffers 0
foreach port {clk ring_clk} {
  foreach net [clock_nets $port] {
    set tree 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_clock_sink $iterm]} {
        lappend sinks $iterm
      } elseif {[tree_load $iterm]} {
        incr tree
      }
    }
    if {$tree == 0 || [llength $sinks] == 0} continue
    foreach group [split_by_location $sinks 250.0] {
      set name "mixed_leaf_$mixed_buffers"
      set buffer [odb::dbInst_create $block $mixed_master $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      lassign [centre_of $group] x y
      set box [$buffer getBBox]
      $buffer setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
      $buffer setPlacementStatus PLACED
      incr mixed_buffers
    }
    incr mixed_nets
  }
}
puts "mixed nets: $mixed_nets branch nets with clock pins, $mixed_buffers leaf buffers added"

# leaf split
# A leaf whose registers lie far apart gets one buffer for each group of registers within
# 250 um (half-perimeter), each at its group's centre and fed from the leaf's input.
proc leaf_driver_loads {net} {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {![is_clock_sink $iterm]} {
        return {}
      }
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    return {}
  }
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [list $driver $loads]
}

set dbu [$block getDbUnitsPerMicron]
set split_leaves 0
set added_leaves 0
foreach port {clk ring_clk} {
  foreach net [clock_nets $port] {
    set leaf [leaf_driver_loads $net]
    if {[llength $leaf] == 0} continue
    lassign $leaf driver loads
    set groups [split_by_location $loads 250.0]
    if {[llength $groups] <= 1} continue
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    set parent_loads 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr parent_loads
      }
    }
    if {$parent_loads + [llength $groups] - 1 > 8} {
      puts "leaf split: [$inst getName] left whole, its parent net drives $parent_loads pins"
      continue
    }
    foreach group [lrange $groups 1 end] {
      set name "leaf_split_$added_leaves"
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm X] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      lassign [centre_of $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added_leaves
    }
    incr split_leaves
  }
}
puts "leaf split: $split_leaves leaves split, $added_leaves buffers added"

# leaf placement
# A buffer that drives only clock pins is put at the centre of them when it lies more
# than 50 um off, and legalised.
set moved 0
set worst_offset 0.0
foreach port {clk ring_clk} {
  foreach net [clock_nets $port] {
    set leaf [leaf_driver_loads $net]
    if {[llength $leaf] == 0} continue
    lassign $leaf driver loads
    set inst [$driver getInst]
    lassign [centre_of $loads] centre_x centre_y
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# late branches
# The tree's aim at the slow corner is a latest arrival of 2.8 ns and a skew of 0.4 ns,
# which leaves routing 0.2 ns below the 3.0 ns insertion limit and 0.2 ns below the 0.6 ns
# skew limit (routing takes the earliest sinks about 0.16 ns earlier). Where every sink
# below a tree cell (a buffer or a clock gate) arrives later than 2.35 ns and some later
# than 2.8 ns, that cell's input is moved up the tree, within its own gated domain, to the
# first net with fewer than eight loads that brings its latest sink to 2.8 ns or less, as
# long as its earliest stays above 2.35 ns and the new driver lies within 700 um. This
# catches the tree builder's long-wire branches.
set tree_late 2.8
set tree_early 2.35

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

proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  if {[string match sg13g2_buf_* $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm X]
}

# earliest and latest sink arrival below a tree cell
proc subtree_window {inst} {
  global window_cache
  set name [$inst getName]
  if {[info exists window_cache($name)]} {
    return $window_cache($name)
  }
  set low 1e9
  set high -1e9
  set output [tree_output $inst]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  # the tree builder's dummy loads drive nothing
  if {$net eq "NULL"} {
    set window_cache($name) [list $low $high]
    return [list $low $high]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_sink $iterm]} {
      set value [arrival $iterm]
      set low [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
    } elseif {[tree_input $load] ne "NULL" && [[tree_input $load] getName] eq [$iterm getName]} {
      lassign [subtree_window $load] below_low below_high
      set low [expr {min($low, $below_low)}]
      set high [expr {max($high, $below_high)}]
    }
  }
  set window_cache($name) [list $low $high]
  return [list $low $high]
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc remove_unloaded_chain {net} {
  while {$net ne "NULL"} {
    if {[input_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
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
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc advance_late_branches {block late early} {
  global window_cache
  array unset window_cache
  set dbu [$block getDbUnitsPerMicron]
  # the topmost cells whose sinks are all late
  set cells {}
  foreach net [clock_nets clk] {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[tree_input $inst] eq "NULL"} continue
    lassign [subtree_window $inst] low high
    if {$high <= $late || $low < $early} continue
    set parent_net [[tree_input $inst] getNet]
    set parent [driver_iterm $parent_net]
    if {$parent ne "NULL" && [tree_input [$parent getInst]] ne "NULL"} {
      lassign [subtree_window [$parent getInst]] parent_low parent_high
      if {$parent_high > $late && $parent_low >= $early} continue
    }
    lappend cells $inst
  }
  set moved 0
  foreach inst $cells {
    set name [$inst getName]
    lassign [subtree_window $inst] low high
    set pin [tree_input $inst]
    set pin_arrival [arrival $pin]
    set box [$inst getBBox]
    set chosen NULL
    set net [$pin getNet]
    while {1} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      # a gate's clock input belongs to the domain above it
      if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
      set net [[$driver_inst findITerm A] getNet]
      set upstream [driver_iterm $net]
      if {$upstream eq "NULL"} break
      set shift [expr {$pin_arrival - [arrival [$driver_inst findITerm A]]}]
      if {$low - $shift < $early} break
      set other [$upstream getInst]
      set other_box [$other getBBox]
      set distance [expr {(abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])) / double($dbu)}]
      if {[input_loads $net] < 8 && $distance <= 700.0} {
        set chosen $net
        if {$high - $shift <= $late} break
      }
    }
    # A padding buffer of the tree builder with no earlier net in reach comes out, if its
    # input net has room for its loads.
    if {$chosen eq "NULL" && [string match *delaybuf* [$inst getName]]} {
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm X] getNet]
      if {[input_loads $input_net] - 1 + [input_loads $output_net] <= 8} {
        foreach iterm [$output_net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        puts [format "late branches: %s (%.3f to %.3f ns) taken out" $name $low $high]
        incr moved
        continue
      }
    }
    if {$chosen eq "NULL"} {
      puts [format "late branches: %s (%.3f to %.3f ns) has no earlier net in reach" [$inst getName] $low $high]
      continue
    }
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $chosen
    remove_unloaded_chain $old_net
    puts [format "late branches: %s (%.3f to %.3f ns) moved to %s" [$inst getName] $low $high [$chosen getName]]
    incr moved
  }
  return $moved
}

for {set round 0} {$round < 3} {incr round} {
  if {[advance_late_branches $block $tree_late $tree_early] == 0} break
  estimate_parasitics -placement
}

# skew balance
# A gate whose earliest sink lies more than 0.4 ns before the aim of 2.8 ns (or before the
# latest sink of its clock, if that is earlier) gets buffers ahead of its clock pin, about
# 0.1 ns each at the slow corner, as far as its own latest sink allows.
set tree_window 0.4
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

set delay_count 0
foreach port {clk ring_clk} {
  set groups [clock_groups $port]
  set latest 0.0
  dict for {group arrivals} $groups {
    set latest [tcl::mathfunc::max $latest {*}$arrivals]
  }
  set window_start [expr {min($latest, $tree_late) - $tree_window}]
  dict for {group arrivals} $groups {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$group eq "root" || $earliest >= $window_start} continue
    set count [expr {int(ceil(($window_start - $earliest) / 0.1))}]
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

# double width and spacing above the leaves
# Every clock net that drives no flop or macro clock pin directly carries the trunk current.
create_ndr -name clock_double -width {Metal2:TopMetal1 *2} -spacing {Metal2:TopMetal1 *2}
set ndr [$block findNonDefaultRule clock_double]
set trunk_count 0
set trunk_names {}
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
    lappend trunk_names [$net getName]
    incr trunk_count
  }
}
puts "clock nets at double width and spacing: $trunk_count"
set trunk_file [open $::env(FLOW_BUILD)/reports/clock_ndr_nets.txt w]
puts $trunk_file [join $trunk_names \n]
close $trunk_file

global_connect
write_db $::env(FLOW_BUILD)/cts.odb
