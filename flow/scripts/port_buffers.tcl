# what counts as a buffer
proc port_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                $master eq "sg13g2_antennanp"}]
}

# one output of a net that reaches several: a buffer from the net to the port on a new net
proc port_split_output {block net bterm cell index} {
  set db [ord::get_db]
  set core [$block getCoreArea]
  set margin 5000
  set buffer [odb::dbInst_create $block [$db findMaster $cell] "port_buffer_$index"]
  set outer [odb::dbNet_create $block "port_net_$index"]
  $outer setSigType [$net getSigType]
  $bterm disconnect
  $bterm connect $outer
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $outer
  set box [$bterm getBBox]
  set x [expr {max([$core xMin] + $margin, min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - $margin))}]
  set y [expr {max([$core yMin] + $margin, min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - $margin))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The port keeps its net and the logic moves behind the buffer, so that port names stay
# in the netlist, the SDC and the LEF.
proc buffer_ports {block input_cell output_cell} {
  set db [ord::get_db]
  set core [$block getCoreArea]
  set margin 5000
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    # each clock port meets the tree's first buffer
    if {[$bterm getName] in {clk ring_clk}} continue
    set io [$bterm getIoType]
    if {$io ni {INPUT OUTPUT}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set bare 0
    foreach iterm $iterms {
      if {![port_is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set cell [expr {$io eq "INPUT" ? $input_cell : $output_cell}]
    # Scan chain 7 ends on a ring output register, whose net then reaches two outputs.
    # Each output of such a net gets a buffer of its own, with the port on a new net. The
    # port that shares the net's name stays on it, because a port moved off a net of its own
    # name leaves that name on the other port's net, and the written netlist then joins the
    # two buffers' outputs.
    if {$io eq "OUTPUT" && [llength [$net getBTerms]] > 1 && [$bterm getName] eq [$net getName]} {
      foreach other [$net getBTerms] {
        if {[$other getName] ne [$bterm getName]} {
          port_split_output $block $net $other $output_cell $added
          incr added
        }
      }
      set iterms [$net getITerms]
    }
    if {[llength [$net getBTerms]] > 1} {
      if {$io ne "OUTPUT"} {
        error "buffer_ports: input net [$net getName] joins [llength [$net getBTerms]] ports"
      }
      port_split_output $block $net $bterm $cell $added
      incr added
      continue
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "buffer_ports: no master $cell"
    }
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    set inner [odb::dbNet_create $block "port_net_$added"]
    $inner setSigType [$net getSigType]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$io eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $margin, min($x, [$core xMax] - $margin))}]
    set y [expr {max([$core yMin] + $margin, min($y, [$core yMax] - $margin))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "port buffers added: $added"
  return $added
}
