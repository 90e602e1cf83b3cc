set rule_name clock_double
set rule_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set clock_ports {clk ring_clk}
if {[info exists ::env(CLOCK_PORTS)]} {
  set clock_ports $::env(CLOCK_PORTS)
}

# Taper at pins. The detailed router narrows a net with a non-default rule to the default
# width inside a taper box around each instance pin (OpenROAD detailed router, routeNet_prep
# and splitPathSeg): the box of the pin's access points grown by three track pitches and
# snapped outward to the routing grid, on the pin's layer and, for a Metal1 pin, on Metal2;
# a wire that leaves the box stays narrow up to the next grid line. The box is taken here as
# the pin's box grown by five Metal2 pitches (three, one for the snap, one for the last grid
# step) and half the default width for the wire end. A narrow piece wholly inside it is
# counted as taper and listed apart; any other narrow piece fails.
# A piece between two pins of the net is narrow along its whole length when the taper boxes
# of its ends touch: the router writes a path piece by piece (routeNet_postAstarWritePath),
# narrows it up to one grid step past the first box (splitPathSeg), and narrows the rest as
# well if that point lies in the second box. A piece that the union of the net's taper boxes
# on its layer covers from end to end is therefore taper too, and is counted apart; a piece
# with a gap between the boxes fails.
set taper_pitches 5
set taper_grid_layer Metal2

proc fail {message} {
  puts "clock trunks: FAIL $message"
  exit 1
}

set db_file $::env(CHECK_DB)
if {![file readable $db_file]} {
  fail "cannot read $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# the rule itself
set ndr [$block findNonDefaultRule $rule_name]
if {$ndr eq "NULL"} {
  fail "no non-default rule $rule_name in $db_file"
}
set minimum_width [dict create]
foreach layer_name $rule_layers {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$ndr getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    fail "$rule_name has no $layer_name entry"
  }
  set width [$layer getWidth]
  if {[$layer_rule getWidth] < 2 * $width || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
    fail [format "%s on %s is %.3f um wide at %.3f um spacing, not twice %.3f and %.3f" $rule_name $layer_name \
      [expr {double([$layer_rule getWidth]) / $dbu}] [expr {double([$layer_rule getSpacing]) / $dbu}] \
      [expr {double($width) / $dbu}] [expr {double([$layer getSpacing]) / $dbu}]]
  }
  dict set minimum_width $layer_name [expr {2 * $width}]
}

# tree walk
# A net is a trunk when none of its loads is a flop, latch or macro clock pin. Buffers,
# inverters and delay cells pass the walk on, and so does a clock gate from CLK to GCLK.
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin_name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match *CLK $pin_name] ? "sink" : "other"}]
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [expr {$pin_name eq "CLK" ? "gate" : "other"}]
  }
  if {$inputs == 1 && $outputs == 1} {
    return buffer
  }
  if {$pin_name in {CLK GATE GATE_N}} {
    return sink
  }
  return other
}

set trunks {}
set leaves 0
set others {}
set visited [dict create]
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
  }
  lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [load_kind $iterm]
    switch $kind {
      sink {
        incr sinks
      }
      other {
        lappend others [$iterm getName /]
      }
      default {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {$sinks > 0} {
    incr leaves
  } else {
    lappend trunks $net
  }
}
puts "clock nets: [llength $trunks] trunks above [dict size $visited] nets in the trees, $leaves leaf nets"
if {[llength $others] > 0} {
  puts "  loads that are neither buffer, clock gate nor clock pin: [llength $others], first [lrange $others 0 4]"
}
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  if {[lsearch -exact $trunks $net] < 0} {
    fail "$port drives clock pins directly, so its net is not a trunk"
  }
}

# rule and wires on every trunk
set grid_layer [$tech findLayer $taper_grid_layer]
set metal1 [$tech findLayer Metal1]
set taper_reach [expr {$taper_pitches * [$grid_layer getPitch] + [$grid_layer getWidth] / 2}]
set without_rule {}
set unrouted {}
set narrow {}
set segments 0
set wide_count 0
set wide_length 0
set access_count 0
set access_length 0
set between_count 0
set between_length 0

# whether the union of the taper boxes on the piece's layer covers it from end to end: along
# its long side, the boxes that hold its whole short side give intervals, which must join
proc covered_by_boxes {piece pins} {
  lassign $piece layer_name x0 y0 x1 y1 width length
  set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
  set intervals {}
  foreach pin $pins {
    lassign $pin layers a0 b0 a1 b1
    if {$layer_name ni $layers} continue
    if {$vertical} {
      if {$x0 < $a0 || $x1 > $a1 || $b1 < $y0 || $b0 > $y1} continue
      lappend intervals [list [expr {max($b0, $y0)}] [expr {min($b1, $y1)}]]
    } else {
      if {$y0 < $b0 || $y1 > $b1 || $a1 < $x0 || $a0 > $x1} continue
      lappend intervals [list [expr {max($a0, $x0)}] [expr {min($a1, $x1)}]]
    }
  }
  set reach [expr {$vertical ? $y0 : $x0}]
  set end [expr {$vertical ? $y1 : $x1}]
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    if {$from > $reach} {
      return 0
    }
    set reach [expr {max($reach, $to)}]
  }
  return [expr {$reach >= $end}]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunks {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule eq "NULL" || [$net_rule getName] ne $rule_name} {
    lappend without_rule [$net getName]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  # taper boxes of the instance pins: box and the layers on which the router narrows
  set pins {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL"} continue
        lappend layers [$layer getName]
        if {[$layer getName] eq [$metal1 getName]} {
          lappend layers [$grid_layer getName]
        }
      }
    }
    set box [$iterm getBBox]
    lappend pins [list [lsort -unique $layers] [expr {[$box xMin] - $taper_reach}] [expr {[$box yMin] - $taper_reach}] \
      [expr {[$box xMax] + $taper_reach}] [expr {[$box yMax] + $taper_reach}]]
  }
  # narrow pieces of this net: layer, box and length
  set pieces {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer_name [[$shape getTechLayer] getName]
      if {![dict exists $minimum_width $layer_name]} continue
      incr segments
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
      if {$width >= [dict get $minimum_width $layer_name]} {
        incr wide_count
        incr wide_length $length
        continue
      }
      lappend pieces [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $width $length]
    }
  }
  $iterator -delete
  # taper: a piece wholly inside a taper box of one of the net's instance pins, on its layers,
  # or covered from end to end by the union of such boxes
  set kinds {}
  foreach piece $pieces {
    lassign $piece layer_name x0 y0 x1 y1 width length
    set kind narrow
    foreach pin $pins {
      lassign $pin layers a0 b0 a1 b1
      if {$layer_name in $layers && $x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
        set kind access
        break
      }
    }
    if {$kind eq "narrow" && [covered_by_boxes $piece $pins]} {
      set kind between
    }
    lappend kinds $kind
  }
  foreach piece $pieces kind $kinds {
    lassign $piece layer_name x0 y0 x1 y1 width length
    if {$kind eq "access"} {
      incr access_count
      incr access_length $length
      continue
    }
    if {$kind eq "between"} {
      incr between_count
      incr between_length $length
      continue
    }
    lappend narrow [format "%s %s %.3f um wide, %.2f um long at (%.2f, %.2f)" [$net getName] $layer_name \
      [expr {double($width) / $dbu}] [expr {double($length) / $dbu}] \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  }
}

set extra 0
foreach net [$block getNets] {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule ne "NULL" && [$net_rule getName] eq $rule_name && [lsearch -exact $trunks $net] < 0} {
    incr extra
  }
}
puts "  nets with $rule_name that are not trunks: $extra"
puts "trunk segments on [join $rule_layers {, }]: $segments, of which $wide_count ([format %.1f [expr {double($wide_length) / $dbu}]] um) at double width"
puts "  taper at pins at default width (inside a pin's box grown by [format %.2f [expr {double($taper_reach) / $dbu}]] um, on its layer or Metal2 above Metal1): $access_count segments, [format %.1f [expr {double($access_length) / $dbu}]] um"
puts "  taper between two pins at default width (covered by the union of their boxes): $between_count segments, [format %.1f [expr {double($between_length) / $dbu}]] um"
set failed {}
if {[llength $without_rule] > 0} {
  puts "  without $rule_name: [lrange $without_rule 0 9]"
  lappend failed "[llength $without_rule] trunks without $rule_name"
}
if {[llength $unrouted] > 0} {
  puts "  not routed: [lrange $unrouted 0 9]"
  lappend failed "[llength $unrouted] of [llength $trunks] trunks not routed"
}
if {[llength $narrow] > 0} {
  foreach line [lrange $narrow 0 9] {
    puts "  narrow: $line"
  }
  lappend failed "[llength $narrow] trunk segments under double width"
}
if {[llength $failed] > 0} {
  fail "[join $failed {, }]"
}
puts "clock trunks: PASS [llength $trunks] trunks with $rule_name, $wide_count segments at double width, $access_count taper at pins, $between_count taper between pins"
