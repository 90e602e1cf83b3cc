set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc um {value} {
  return [expr {double($value) / 1000.0}]
}

proc open_block {path} {
  if {![file exists $path]} {
    fail "no database $path"
    return NULL
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc core_utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
}

proc find_macro {block array index} {
  set pattern [format {^g_%s\\?\[%d\\?\]} $array $index]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# the clock port that reaches a clock pin through clock gates and buffers
# The trace goes up to 64 cells deep, because the tree builder's delay and skew buffers put
# more than 20 cells ahead of some registers.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set floorplan [open_block $::env(FLOORPLAN_DB)]
set placed [open_block $::env(PLACED_DB)]
if {$floorplan eq "NULL" || $placed eq "NULL"} {
  puts "check_floorplan: $failures failed"
  exit 1
}

# utilization and outline
set utilization [core_utilization $floorplan]
check {abs($utilization - 53.0) <= 2.0} [format "utilization %.1f%% at the first floorplan (53 +-2)" $utilization]
set cell_area 0.0
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$placed getCoreArea]
puts [format "info utilization %.1f%% of the core in %s, fillers aside" \
  [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}] [file tail $::env(PLACED_DB)]]
set ratio [expr {double([$core dx]) / [$core dy]}]
check {abs($ratio - 1.4) <= 0.05} [format "core %.0f x %.0f um, ratio %.3f (1.4 +-0.05)" [um [$core dx]] [um [$core dy]] $ratio]

# macro rows, west to east, with orientation and edge
set rows {
  A R0 top {meas 0 tile 0 tile 1}
  B MX {} {meas 1 tile 2 tile 3}
  N R0 {} {bank 4 bank 5 bank 6 bank 7}
  S MX bottom {bank 0 bank 1 bank 2 bank 3}
}
set row_y {}
foreach {row orientation edge members} $rows {
  set previous ""
  foreach {array index} $members {
    set inst [find_macro $placed $array $index]
    if {$inst eq "NULL"} {
      fail "row $row: no macro g_$array\[$index\]"
      continue
    }
    set box [$inst getBBox]
    set label "row $row: [$inst getName]"
    check {[$inst getOrient] eq $orientation} "$label in [$inst getOrient] (wanted $orientation)"
    check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$label fixed"
    if {![dict exists $row_y $row]} {
      dict set row_y $row [$box yMin]
    }
    check {abs([$box yMin] - [dict get $row_y $row]) <= 500} "$label on the row line"
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      check {$channel >= 39.9} [format "$label %.1f um east of its neighbour (at least 40)" $channel]
    }
    if {$edge eq "top"} {
      check {[$core yMax] - [$box yMax] <= 500} "$label at the north edge"
    } elseif {$edge eq "bottom"} {
      check {[$box yMin] - [$core yMin] <= 500} "$label at the south edge"
    }
    set previous $box
  }
}
if {[dict size $row_y] == 4} {
  check {[dict get $row_y A] > [dict get $row_y B] && [dict get $row_y B] > [dict get $row_y N] && [dict get $row_y N] > [dict get $row_y S]} \
    "rows A, B, N and S from north to south"
}

# legal macros
set macros {}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 14} "[llength $macros] macros (14)"
set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
    set legal 0
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    fail "[$inst getName] is off the 5 nm grid"
    set legal 0
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
      set legal 0
    }
  }
}
check {$legal} "macros inside the core, on grid and apart"

# keep-outs
set halos 0
set soft 0
foreach blockage [$placed getBlockages] {
  set owner [$blockage getInstance]
  if {$owner ne "NULL" && [[$owner getMaster] isBlock]} {
    set box [$blockage getBBox]
    set inner [$owner getBBox]
    if {[$inner xMin] - [$box xMin] >= 9990 && [$box xMax] - [$inner xMax] >= 9990 && [$inner yMin] - [$box yMin] >= 9990 && [$box yMax] - [$inner yMax] >= 9990} {
      incr halos
    }
  } elseif {[$blockage isSoft]} {
    incr soft
  }
}
check {$halos == 14} "$halos macros with a 10 um halo (14)"
check {$soft >= 10} "$soft soft blockages over channels (at least 10)"

# pin sides
set die [$placed getDieArea]
set row_s_end [[find_macro $placed bank 3] getBBox]
set gap_west [[find_macro $placed bank 1] getBBox]
set gap_east [[find_macro $placed bank 2] getBBox]
set row_a_east [[find_macro $placed tile 1] getBBox]
set row_a [[find_macro $placed meas 0] getBBox]
set row_b [[find_macro $placed meas 1] getBBox]
set misplaced {}
set signal_pins 0
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  incr signal_pins
  set box [$bpin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [expr {$x <= [$die xMin] + 1000}]
  set east [expr {$x >= [$die xMax] - 1000}]
  set south [expr {$y <= [$die yMin] + 1000}]
  set north [expr {$y >= [$die yMax] - 1000}]
  if {[string match map_* $name]} {
    set right [expr {$west && $y > [$row_b yMax] && $y < [$row_a yMin]}]
  } elseif {[string match tile_* $name]} {
    set right [expr {$north && $x > [$row_a_east xMax]}]
  } elseif {[string match start_* $name] || [string match pose_* $name]} {
    set right $east
  } elseif {[string match ring_* $name] || [string match scan_* $name] || $name eq "test_mode"} {
    set right [expr {$south && $x > [$row_s_end xMax]}]
  } elseif {$name in {clk rst_n}} {
    set right [expr {$south && $x > [$gap_west xMax] && $x < [$gap_east xMin]}]
  } else {
    set right 0
  }
  if {!$right} {
    lappend misplaced $name
  }
}
check {[llength $misplaced] == 0} "$signal_pins signal pins on their edges [lrange $misplaced 0 9]"

# routing and supply layers
set tech [[$placed getDataBase] getTech]
set min_layer [$placed getMinRoutingLayer]
set max_layer [$placed getMaxRoutingLayer]
set min_name [expr {$min_layer > 0 ? [[$tech findRoutingLayer $min_layer] getName] : "unset"}]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
check {$min_name eq "Metal2" && $max_name in {Metal5 TopMetal1}} "signal routing on $min_name to $max_name (Metal2 to Metal5 placed, to TopMetal1 routed)"
set top_layers {}
set supply_pins {}
foreach net_name {VDD VSS} {
  set net [$placed findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict set top_layers [[$wire getTechLayer] getName] 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set at_edge [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        lappend supply_pins [list $net_name [[$box getTechLayer] getName] $at_edge]
      }
    }
  }
}
check {![dict exists $top_layers TopMetal2] && [dict exists $top_layers TopMetal1]} "supply grid up to TopMetal1, none on TopMetal2"
foreach net_name {VDD VSS} {
  set ends [llength [lsearch -all -exact -index 0 $supply_pins $net_name]]
  set good 0
  foreach pin $supply_pins {
    if {[lindex $pin 0] eq $net_name && [lindex $pin 1] eq "TopMetal1" && [lindex $pin 2]} {
      incr good
    }
  }
  check {$ends == 10 && $good == 10} "$net_name pins: $good of $ends on TopMetal1 at the north and south edges (10)"
}

# scan
set plain {}
set chain_flops {}
set ends {}
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_sdfbbp* $master]} {
    lappend plain [$inst getName]
  }
}
check {[llength $plain] == 0} "every flop a scan flop ([llength $plain] plain [lrange $plain 0 4])"
# Hold and repair buffers may stand between a scan output and the next scan input.
proc buffered_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0 && [llength $nets] < 64} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc scan_loads {net} {
  set loads {}
  foreach reached [buffered_nets $net] {
    lappend loads {*}[$reached getITerms]
  }
  return $loads
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain == 7 ? "ring_clk" : "clk"}]
  set net [[$placed findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set mixed 0
  set last ""
  while {$net ne "NULL" && $length < 100000} {
    set next ""
    foreach iterm [scan_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    incr length
    if {[clock_root [$next findITerm CLK]] ne $clock} {
      incr mixed
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set out [$placed findBTerm "scan_out\[$chain\]"]
  set closed [expr {$last ne "" && [$out getNet] in [buffered_nets [[$last findITerm Q] getNet]]}]
  check {$length > 0 && $closed && $mixed == 0} "chain $chain: $length flops on $clock from scan_in to scan_out ($mixed on another clock)"
  if {$last ne ""} {
    check {![string match *stage1* [$last getName]]} "chain $chain ends on [$last getName], not a synchronizer first stage"
  }
  incr stitched $length
}
set scan_total 0
foreach inst [$placed getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
check {$stitched == $scan_total} "$stitched of $scan_total scan flops in the chains"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
