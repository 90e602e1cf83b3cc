set ::clock_tree_built 1
set eco $::env(ECO)
set ::env(STAGE_INPUT) ${eco}_patch
source $::env(RSM_ROOT)/flow/scripts/open.tcl
read_sdc $::env(RSM_ROOT)/eco/rsm_eco1.sdc
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# start cells stay where they are
remove_fillers
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}_*" [lindex [split [$inst getName] /] end]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_place: [llength $added] new cells, [llength $locked] start cells locked"

# keep-outs for the new cells
# ECO_KEEPOUT lists boxes (x1 y1 x2 y2 in um) where no new cell may stand. They are placement
# blockages only while the placer legalizes, because check_placement counts the locked start
# cells under them as cells off their rows. The release 1.1 route knotted in the table core
# where the geometry unit's clock trunk runs (runs/eco1-knot.rst), and new cells there add
# pins and wires to that box.
set keepouts {}
if {[info exists ::env(ECO_KEEPOUT)]} {
  set keepouts [string trim $::env(ECO_KEEPOUT)]
}
set start_names [dict create]
foreach inst $locked {
  dict set start_names [$inst getName] 1
}
proc legalize {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set blockages {}
  foreach {x1 y1 x2 y2} $::keepouts {
    lappend blockages [odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
      [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose
}

# new cells inside a keep-out
proc cells_in_keepouts {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inside {}
  foreach {x1 y1 x2 y2} $::keepouts {
    foreach inst [$block getInsts] {
      if {[dict exists $::start_names [$inst getName]] || [string match "sg13g2_fill*" [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $x1 * $units && [$box xMin] < $x2 * $units && [$box yMax] > $y1 * $units && [$box yMin] < $y2 * $units} {
        lappend inside [$inst getName]
      }
    }
  }
  return $inside
}
puts "eco_place: keep-outs {$keepouts} um, [llength [cells_in_keepouts]] new cells inside before legalization"
legalize


# buffers on the new nets
# Only nets that reach a new cell may be buffered, and only new cells resized, so that the
# start cells and their nets stay as routed.
set free_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[string match "${prefix}_*" [lindex [split [[$iterm getInst] getName] /] end]]} {
      set free 1
      break
    }
  }
  if {$free} {
    incr free_nets
  } else {
    $net setDoNotTouch 1
  }
}
puts "eco_place: $free_nets nets reach a new cell"
set masters {}
foreach inst $locked {
  lappend masters [[$inst getMaster] getName]
}
# The smallest buffer and the delay cells are barred, as in 1.0's repairs, because trees of
# them on the new selects were slow at the slow corner.
set barred {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $barred
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 1250

# resized start cells stay where they are
source $::env(RSM_ROOT)/eco/scripts/settle.tcl
set reverted [settle_resized $locked $masters]
if {[llength $reverted] > 0} {
  estimate_parasitics -placement
  repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 1250
  set reverted [concat $reverted [settle_resized $locked $masters]]
}
foreach inst $reverted {
  $inst setDoNotTouch 0
}
set still $locked
legalize

# setup on the new paths
# The start cells are held do-not-touch here, so that the repair sizes and buffers only the
# new logic; paths of the start that read short on placement estimates are left alone.
foreach inst $still {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 75 -skip_buffering
foreach inst $still {
  $inst setDoNotTouch 0
}
unset_dont_use $barred
legalize

# start cells as they were
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $still {
  $inst setPlacementStatus PLACED
}

# no new cell in a keep-out
set inside [cells_in_keepouts]
if {[llength $inside] > 0} {
  error "eco_place: [llength $inside] new cells inside the keep-outs: [lrange $inside 0 9]"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(FLOW_BUILD)/${eco}_place.odb
