set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set pin_clearance 10.0

proc macro_box {array index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pattern [format {^g_%s\\?\[%d\\?\]} $array $index]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  error "pins: no macro g_$array\[$index\]"
}

lassign [macro_box meas 0] - row_a_y - -
lassign [macro_box tile 1] - - row_a_x -
lassign [macro_box meas 1] - - - row_b_top
lassign [macro_box bank 0] - - - row_s_top
lassign [macro_box bank 1] - - gap_x1 -
lassign [macro_box bank 2] gap_x2 - - -
lassign [macro_box bank 3] - - row_s_x -
lassign [macro_box bank 7] - row_n_y - -

# measured map link into the west end of the tile channel
set_io_pin_constraint -region left:[expr {$row_b_top + $pin_clearance}]-[expr {$row_a_y - $pin_clearance}] \
  -pin_names [get_ports {map_*}]

# tile link into the east end of the tile channel, past row A
set_io_pin_constraint -region top:[expr {$row_a_x + $pin_clearance}]-[expr {$die_urx - $pin_clearance}] \
  -pin_names [get_ports {tile_*}]

# start and result links beside the sequencer in the core band
set_io_pin_constraint -region right:[expr {$row_s_top + $pin_clearance}]-[expr {$row_n_y - $pin_clearance}] \
  -pin_names [get_ports {start_* pose_*}]

# ring and test pins east of row S
set_io_pin_constraint -region bottom:[expr {$row_s_x + $pin_clearance}]-[expr {$die_urx - $pin_clearance}] \
  -pin_names [get_ports {ring_* scan_* test_mode}]

# core clock and reset through the gap in row S
set_io_pin_constraint -region bottom:[expr {$gap_x1 + $pin_clearance}]-[expr {$gap_x2 - $pin_clearance}] \
  -pin_names [get_ports {clk rst_n}]
