# Clock-tree corrections of the ECO stage, on the routed and extracted database.
#
# The tree is built before routing, and two things show only on the extracted wires
# (runs/route-second.rst, clock tree):
# - a few leaf buffers stand far from their registers (clkbuf_5_15__f_u_mbist/fail_clk
#   drove three fail registers 600 um away over 1.9 mm of wire, 0.556 ns of slew at the
#   slow corner), and
# - some branches arrive late, over the 3.0 ns insertion target: behind buffers that the
#   tree's skew balancing put ahead of a clock gate (skew_*, delaybuf_*), or behind a
#   buffer that the long-wire repair put on a tree net (wire*) between a tree buffer and
#   a leaf buffer that the leaf placement had moved to its registers.
# eco_clock_leaves moves such leaf buffers onto their registers, or buffers a register hung
# far off on a tree net; eco_clock_trim takes the balancing buffers out ahead of late
# registers. The long-wire buffers stay (see eco_clock_trim). Both print what they change.

# Instances that drive a net: the sinks of a clock net that are register or macro clock
# pins, and the tree builder's dummy loads.
proc eco_clock_loads {net driver} {
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver || ![$iterm isInputSignal]} continue
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $dummies]
}

proc eco_is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set pin [get_pins [$iterm getName /]]
  set cell [get_cells -of_objects $pin]
  return [expr {[get_property $pin is_register_clock] && ![get_property $cell is_clock_gate]}]
}

# Registers that see more than slew_limit at the slow corner. Behind a leaf buffer (a
# clock buffer that drives only registers and macros), the buffer goes to the centre of
# its registers and its dummy loads go. A register hung straight on a tree net among leaf
# buffers gets a buffer of its own beside it, on that net.
proc eco_clock_leaves {block slew_limit} {
  set db [ord::get_db]
  set moved 0
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "" || $out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    lassign [eco_clock_loads $out $inst] sinks dummies
    if {[llength $sinks] == 0} continue
    set leaf 1
    set worst 0.0
    set slow {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      if {![eco_is_register_clock $iterm]} {
        set leaf 0
        continue
      }
      set slew [get_property [get_pins [$iterm getName /]] slew_max_rise]
      if {[string is double -strict $slew] && $slew > $slew_limit} {
        lappend slow $iterm
      }
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    if {[llength $slow] == 0} continue
    if {$leaf} {
      set count [llength $sinks]
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      lassign [$inst getLocation] old_x old_y
      foreach dummy $dummies {
        foreach iterm [$dummy getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
          }
        }
        odb::dbInst_destroy $dummy
      }
      $inst setLocation $x $y
      puts [format "eco: clock leaf %s moved %.0f um to its %d registers (%.3f ns slew), %d dummy loads removed" \
        [$inst getName] [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}] $count $worst [llength $dummies]]
      incr moved
      continue
    }
    foreach iterm $slow {
      set register [$iterm getInst]
      set name "eco_clkbuf_$added"
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
      set net [odb::dbNet_create $block "eco_clknet_$added"]
      $net setSigType CLOCK
      lassign [$register getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $out
      [$buffer findITerm X] connect $net
      puts [format "eco: clock buffer %s added beside %s, fed by %s (%.3f ns slew)" \
        $name [$register getName] [$inst getName] $worst]
      incr added
    }
  }
  return [expr {$moved + $added}]
}

# The cells between a clock net and the clock port, nearest first, cached by net name.
proc eco_clock_chain {net} {
  global eco_chain_cache
  set name [$net getName]
  if {[info exists eco_chain_cache($name)]} {
    return $eco_chain_cache($name)
  }
  set chain {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set master_name [[$driver getMaster] getName]
    set input ""
    if {[string match sg13g2_*lgcp* $master_name]} {
      set input CLK
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
      set input A
    }
    set chain [list $driver]
    if {$input ne "" && [[$driver findITerm $input] getNet] ne "NULL"} {
      set chain [concat $chain [eco_clock_chain [[$driver findITerm $input] getNet]]]
    }
  }
  set eco_chain_cache($name) $chain
  return $chain
}

proc eco_arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

# Registers of clk that arrive later than target at the slow corner get earlier: the
# buffers that the tree's balancing put on their way (skew_*, delaybuf_*) come out,
# nearest the register first, as long as no register behind
# such a buffer then arrives earlier than the earliest register of the tree does now.
# Registers whose clock slew is over slew_limit are left out: eco_clock_leaves moves their
# leaf buffer.
proc eco_clock_trim {block target slew_limit} {
  global eco_chain_cache
  array unset eco_chain_cache
  set earliest 1e9
  set arrival [dict create]
  set chains [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} continue
    set earliest [expr {min($earliest, $value)}]
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $slew_limit} continue
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set name [get_full_name $pin]
    dict set arrival $name $value
    dict set chains $name [eco_clock_chain $net]
  }
  # the registers behind each removable buffer
  set behind [dict create]
  dict for {name chain} $chains {
    foreach cell $chain {
      set cell_name [$cell getName]
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
      # The long-wire repair's buffers (wire*) stay. In the ninth try, taking out
      # wire21823 left clkbuf_6_49__f_u_geometry/gclk driving 0.359 pF of wire, so that
      # the leaf behind it arrived at 3.014 ns and u_geometry/lit19, hung on that net,
      # saw 0.476 ns of clock slew at slow (361 ps at typical), both misses in sign-off.
      if {![string match *skew_* $cell_name] && ![string match *delaybuf_* $cell_name]} continue
      dict lappend behind $cell_name $name
    }
  }
  set removed {}
  set late {}
  dict for {name value} $arrival {
    if {$value > $target} {
      lappend late [list $name $value]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $late] {
    set name [lindex $entry 0]
    foreach cell [dict get $chains $name] {
      if {[dict get $arrival $name] <= $target} break
      set cell_name [$cell getName]
      if {![dict exists $behind $cell_name] || $cell_name in $removed} continue
      set delay [expr {[eco_arrival [$cell findITerm X]] - [eco_arrival [$cell findITerm A]]}]
      set low 1e9
      foreach other [dict get $behind $cell_name] {
        set low [expr {min($low, [dict get $arrival $other])}]
      }
      if {$low - $delay < $earliest} continue
      foreach other [dict get $behind $cell_name] {
        dict set arrival $other [expr {[dict get $arrival $other] - $delay}]
      }
      lappend removed $cell_name
      puts [format "eco: clock buffer %s comes out, %.3f ns earlier at %d registers (latest %s)" \
        $cell_name $delay [llength [dict get $behind $cell_name]] $name]
    }
    if {[dict get $arrival $name] > $target} {
      puts [format "eco: clock pin %s still arrives at %.3f ns, no buffer left to take out" \
        $name [dict get $arrival $name]]
    }
  }
  foreach cell_name $removed {
    set buffer [$block findInst $cell_name]
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
  }
  puts [format "eco: %d clock buffers taken out; earliest register at %.3f ns" [llength $removed] $earliest]
  return [llength $removed]
}
