set ::env(STAGE_INPUT) pdn
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-Metal5

# Timing-driven placement is off, because the scan inputs are not stitched yet. The target
# density sits just above the 49% cell fill, to spread the cells over the whole band.
global_placement -skip_io -density 0.52

# pins, placed again now that their cells have a place
source $::env(RSM_ROOT)/flow/scripts/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

global_placement -density 0.52
write_db $::env(FLOW_BUILD)/place_global.odb
