# Port buffers of the ECO stage.
#
# Sign-off's electrical check wants a buffer or pad between every digital port and the
# logic. The ninth ECO try had 166 ports that met logic directly (map_last, map_ready,
# map_valid, pose_data[*] and more; runs/route-fourth.rst), since no stage buffered ports.
# buffer_ports would buffer every port, those that already meet only buffers too, so this
# puts one buffer on each port whose net reaches a cell that is not a buffer (or a delay
# cell, or an antenna diode). The port
# keeps its net, so that its name in the netlist, the SDC and the LEF stays; the logic
# moves to a new net behind the buffer. The buffer stands at the port, inside the core,
# and the ECO's detailed placement legalises it; its repair sizes it.
#
# Skipped: the clock ports (each meets the tree's first buffer), supply ports, inouts,
# and ports whose net reaches no cell.

# Buffers here are the cells whose function is a buffer: sg13g2_buf_* and the delay cells
# that hold repair puts on input ports. Antenna diodes are no logic.
proc eco_port_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                $master eq "sg13g2_antennanp"}]
}

proc eco_buffer_ports {block input_cell output_cell} {
  set db [ord::get_db]
  set core [$block getCoreArea]
  set margin 5000
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk ring_clk}} continue
    set io [$bterm getIoType]
    if {$io ni {INPUT OUTPUT}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set bare 0
    foreach iterm $iterms {
      if {![eco_port_is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    if {[llength [$net getBTerms]] != 1} {
      error "eco_buffer_ports: net [$net getName] joins [llength [$net getBTerms]] ports"
    }
    set cell [expr {$io eq "INPUT" ? $input_cell : $output_cell}]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "eco_buffer_ports: no master $cell"
    }
    set name "eco_portbuf_$added"
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block "eco_portnet_$added"]
    $inner setSigType [$net getSigType]
    # every cell pin of the port's net goes to the inner net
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
    # at the port, pulled inside the core
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $margin, min($x, [$core xMax] - $margin))}]
    set y [expr {max([$core yMin] + $margin, min($y, [$core yMax] - $margin))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "eco: $added port buffers added"
  return $added
}
