# 1.0's clock trunks held while the detailed router works on an ECO
#
# The detailed router reads a wire back from the database at its layer's default width: the
# wire's non-default rule gives no width to the shapes that it reads (OpenROAD detailed router,
# io Parser, updateNetRouting). Every trunk that keeps its wire is then half as wide in the
# router's model as on the layout. The router marks such a wire against itself (1,289 spacing
# markers that name one trunk net each at the second pass of release 1.2's release run at
# 82bad0a) and lays pieces of it again, and that is how it moved the unchanged trunk
# clknet_0_u_regfile/g_step[1].u_z_gate.gclk onto a VDD via stack and left the short.
#
# trunks_near_pins names the trunks that a changed net's pins need room from: those with a
# Metal2 shape, or a via down to Metal1 or Metal2, within `margin` of an instance pin of a
# changed net. A held trunk cannot give way, and in the first try the cells that the ECO placed
# under held Metal2 trunks kept about 90 shorts and spacing markers against them through the
# router's passes. route.tcl takes the wires of these trunks off, so that the router lays them
# again from their guides with the rule, as it lays the changed nets.
#
# hold_trunks holds every net with the double-width rule that keeps its wire and is not in
# the list `keep` (the changed nets, the clock port nets and the trunks that trunks_near_pins
# names) as a special net, whose special wire is its own shapes at their true width. The router
# neither reads its wire nor routes it, and routes the other nets against its true shapes.
# The router keeps a net's double spacing only from shapes that it lays itself (OpenROAD
# detailed router, FlexGC checkMetalSpacing_prl: the rule's spacing is taken only for a shape
# that is not fixed), and a special wire is fixed, so a new wire could come to the layer's
# spacing of a held trunk (23 shapes at 0.216 um against the rule's 0.420 um after the routes
# of 436bf54 and the probe of 7b8d5e0). Each held segment at double width is therefore also
# covered on its layer by an obstruction wider on every side by the rule's spacing less the
# layer's, from which the router keeps the layer's spacing (spacing 0 leaves these out). On
# Metal2 the obstruction is cut along the segment, 0.1 um clear, beside another net's instance
# pin that has no room for a via at the rule's spacing from the segment, since a pin cannot
# move and a pin's access via inside an obstruction is a marker that no pass can clear (such
# markers stayed at pins of unchanged nets in the first try). A pin with room keeps the
# obstruction: cut there too (4,122 segments), the router put new access vias of nets that it
# laid again on such pins at 0.216 to 0.415 um from the trunk in the release run of 3b156b2,
# where 1.0's sat at the rule's spacing; with this rule 3 segments are cut. spacing_misses
# names the trunk and net pairs that still come closer than the rule's spacing; route.tcl
# counts them. give_back_trunks removes the special wires and obstructions
# and gives each held net back its wire of the input database, opcode for opcode, since the
# router drops the wires of all nets when it writes its result.
# A held net loses its global-route guides, for the router stops with DRT-0218 ("Guide is not
# connected to design") on a special net that has guides. route.tcl gives the trunks back
# before each round's edits and holds them again before its detailed route. A given-back trunk
# whose wire a round's antenna repair took off (eight in the route of b33d82e, whose pins had
# not moved) gets its input wire again from rewire_from_input; guides put back for such trunks
# made the router stop with DRT-0053 at 233ba36.

# instance pins in buckets of 5 um: a list of {x0 y0 x1 y1 net} for each bucket
proc pin_buckets {block nets} {
  set buckets [dict create]
  set size 5000
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      for {set bx [expr {[$box xMin] / $size}]} {$bx <= [$box xMax] / $size} {incr bx} {
        for {set by [expr {[$box yMin] / $size}]} {$by <= [$box yMax] / $size} {incr by} {
          dict lappend buckets $bx,$by $entry
        }
      }
    }
  }
  return $buckets
}

# the pins of the buckets that a box touches, those of net `own` aside
proc pins_in {buckets x0 y0 x1 y1 own} {
  set size 5000
  set found {}
  for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
      if {![dict exists $buckets $bx,$by]} continue
      foreach entry [dict get $buckets $bx,$by] {
        lassign $entry a0 b0 a1 b1 name
        if {$name ne $own && $a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0 && $entry ni $found} {
          lappend found $entry
        }
      }
    }
  }
  return $found
}

proc near_pin {buckets x0 y0 x1 y1 own} {
  return [expr {[llength [pins_in $buckets $x0 $y0 $x1 $y1 $own]] > 0}]
}

proc trunks_near_pins {block changed margin} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($margin * $units)}]
  set nets {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set buckets [pin_buckets $block $nets]
  set keeping [dict create]
  foreach name $changed {
    dict set keeping $name 1
  }
  set near {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[dict exists $keeping [$net getName]]} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} continue
        } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
          continue
        }
        if {[near_pin $buckets [expr {[$shape xMin] - $reach}] [expr {[$shape yMin] - $reach}] \
            [expr {[$shape xMax] + $reach}] [expr {[$shape yMax] + $reach}] [$net getName]]} {
          set hit 1
          break
        }
      }
    }
    $iterator -delete
    if {$hit} {
      lappend near [$net getName]
    }
  }
  return $near
}

proc hold_trunks {block keep input_odb {spacing 1}} {
  global held_obstructions held_input_block held_segments held_rule_spacing
  set keeping [dict create]
  foreach name $keep {
    dict set keeping $name 1
  }
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_double]
  if {$rule eq "NULL"} {
    error "hold_trunks: no clock_double rule"
  }
  set spacing_extra [dict create]
  set wide_width [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    dict set spacing_extra [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    dict set wide_width [$layer getName] [$layer_rule getWidth]
    dict set held_rule_spacing [$layer getName] [$layer_rule getSpacing]
  }
  set held_segments {}
  # pins of every signal net, for the obstructions on Metal2
  set pin_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend pin_nets $net
    }
  }
  set all_pins [pin_buckets $block $pin_nets]
  set pin_gap [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set cut_segments 0
  set held {}
  set held_obstructions {}
  set shapes 0
  set vias 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[dict exists $keeping [$net getName]]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL"} {
            error "hold_trunks: a via of [$net getName] has no definition"
          }
          set box [odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE]
          if {[$box xMin] != [$shape xMin] || [$box yMin] != [$shape yMin] || \
              [$box xMax] != [$shape xMax] || [$box yMax] != [$shape yMax]} {
            error "hold_trunks: a via of [$net getName] at ([$point getX], [$point getY]) is not where its wire has it"
          }
          incr vias
          continue
        }
        set layer [$shape getTechLayer]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        # the router reads a special box as a path of the width of an even side, and stops
        # with an error on a box odd both ways, which therefore grows by one database unit
        if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
          incr x2
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
        incr shapes
        set name [$layer getName]
        if {[dict exists $wide_width $name] && min($x2 - $x1, $y2 - $y1) >= [dict get $wide_width $name]} {
          lappend held_segments [list $name $x1 $y1 $x2 $y2 [$net getName]]
        }
        if {$spacing && [dict exists $spacing_extra $name] && [dict get $spacing_extra $name] > 0 && \
            min($x2 - $x1, $y2 - $y1) >= [dict get $wide_width $name]} {
          set extra [dict get $spacing_extra $name]
          set reach [expr {$extra + $pin_gap}]
          set pins {}
          if {$name eq "Metal2"} {
            set room [expr {[dict get $held_rule_spacing $name] + [$layer getWidth]}]
            foreach pin [pins_in $all_pins [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
              [expr {$x2 + $reach}] [expr {$y2 + $reach}] [$net getName]] {
              lassign $pin a0 b0 a1 b1
              set far_x [expr {max($a1 - $x2, $x1 - $a0, 0)}]
              set far_y [expr {max($b1 - $y2, $y1 - $b0, 0)}]
              # a pin with room for a via at the rule's spacing keeps the obstruction
              if {max($far_x, $far_y) < $room} {
                lappend pins $pin
              }
            }
          }
          if {[llength $pins] == 0} {
            lappend held_obstructions [odb::dbObstruction_create $block $layer \
              [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
          } else {
            # the obstruction is cut along the segment where a pin lies beside it
            set upright [expr {$y2 - $y1 > $x2 - $x1}]
            set cuts {}
            foreach pin $pins {
              lassign $pin a0 b0 a1 b1
              if {$upright} {
                lappend cuts [list [expr {$b0 - $pin_gap}] [expr {$b1 + $pin_gap}]]
              } else {
                lappend cuts [list [expr {$a0 - $pin_gap}] [expr {$a1 + $pin_gap}]]
              }
            }
            set from [expr {($upright ? $y1 : $x1) - $extra}]
            set to [expr {($upright ? $y2 : $x2) + $extra}]
            set pieces {}
            foreach cut [lsort -integer -index 0 $cuts] {
              lassign $cut c0 c1
              if {$c0 > $from} {
                lappend pieces [list $from [expr {min($c0, $to)}]]
              }
              set from [expr {max($from, $c1)}]
            }
            if {$from < $to} {
              lappend pieces [list $from $to]
            }
            foreach piece $pieces {
              lassign $piece p0 p1
              if {$upright} {
                lappend held_obstructions [odb::dbObstruction_create $block $layer \
                  [expr {$x1 - $extra}] $p0 [expr {$x2 + $extra}] $p1]
              } else {
                lappend held_obstructions [odb::dbObstruction_create $block $layer \
                  $p0 [expr {$y1 - $extra}] $p1 [expr {$y2 + $extra}]]
              }
            }
            incr cut_segments
          }
        }
      }
    }
    $iterator -delete
    $net setSpecial
    $net clearGuides
    lappend held $net
  }
  puts "hold_trunks: [llength $held] trunks held as special wires ($shapes shapes, $vias vias),\
    [llength $held_obstructions] obstructions for the rule's spacing;\
    beside another net's pin, $cut_segments Metal2 segments have theirs cut there"
  if {![info exists held_input_block]} {
    set input_db [odb::dbDatabase_create]
    odb::read_db $input_db $input_odb
    set held_input_block [[$input_db getChip] getBlock]
  }
  return $held
}

# trunk and net pairs where a wire shape of a named net (the nets that the route laid) lies
# closer than the rule's spacing to a double-width segment of a held trunk
proc spacing_misses {block names} {
  global held_segments held_rule_spacing
  set size 5000
  set grid [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend boxes [list [$layer getName] [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
              [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]]
          }
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach entry $boxes {
          lassign $entry layer x0 y0 x1 y1
          if {![dict exists $held_rule_spacing $layer]} continue
          for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
            for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
              dict lappend grid $layer,$bx,$by [list $x0 $y0 $x1 $y1 $name]
            }
          }
        }
      }
    }
    $iterator -delete
  }
  set pairs [dict create]
  foreach segment $held_segments {
    lassign $segment layer x0 y0 x1 y1 trunk
    set need [dict get $held_rule_spacing $layer]
    for {set bx [expr {($x0 - $need) / $size}]} {$bx <= ($x1 + $need) / $size} {incr bx} {
      for {set by [expr {($y0 - $need) / $size}]} {$by <= ($y1 + $need) / $size} {incr by} {
        if {![dict exists $grid $layer,$bx,$by]} continue
        foreach entry [dict get $grid $layer,$bx,$by] {
          lassign $entry a0 b0 a1 b1 other
          set gap_x [expr {max($a0 - $x1, $x0 - $a1, 0)}]
          set gap_y [expr {max($b0 - $y1, $y0 - $b1, 0)}]
          if {$gap_x * $gap_x + $gap_y * $gap_y < $need * $need} {
            dict set pairs [list $trunk $other] 1
          }
        }
      }
    }
  }
  return [dict keys $pairs]
}

proc give_back_trunks {held} {
  global held_obstructions held_input_block
  foreach obstruction $held_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set held_obstructions {}
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set input_net [$held_input_block findNet [$net getName]]
    if {$input_net eq "NULL" || [$input_net getWire] eq "NULL"} {
      error "give_back_trunks: [$net getName] has no wire in the input database"
    }
    set input_wire [$input_net getWire]
    set wire [odb::dbWire_create $net]
    $wire append $input_wire
    if {[$wire length] != [$input_wire length] || [$wire count] != [$input_wire count]} {
      error "give_back_trunks: [$net getName] got a wire of [$wire count] entries and length [$wire length] back,\
        not [$input_wire count] and [$input_wire length]"
    }
  }
  puts "give_back_trunks: [llength $held] held trunks have their input wires back"
}

# the input wire put back on each named net that has none
proc rewire_from_input {block names} {
  global held_input_block
  set rewired {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
    set input_net [$held_input_block findNet $name]
    if {$input_net eq "NULL" || [$input_net getWire] eq "NULL"} {
      error "rewire_from_input: $name has no wire in the input database"
    }
    set wire [odb::dbWire_create $net]
    $wire append [$input_net getWire]
    lappend rewired $name
  }
  puts "rewire_from_input: input wires put back on [llength $rewired] trunks: $rewired"
  return $rewired
}
