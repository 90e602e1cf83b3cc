set ::env(STAGE_INPUT) pdn
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-Metal5

# Timing-driven placement is off, since the scan inputs are not stitched yet. The target
# density leaves room for the repair, hold and clock buffers still to come.
global_placement -skip_io -density 0.6

# pins, placed again now that their cells have a place
source $::env(RSM_ROOT)/flow/scripts/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

global_placement -density 0.6
write_db $::env(FLOW_BUILD)/place_global.odb
