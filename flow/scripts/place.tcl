set ::env(STAGE_INPUT) scan
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-Metal5

# electrical repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement

# setup repair on placement wires
# Hold repair waits for the clock tree.
repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

# supply connections of the new cells
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $::env(FLOW_BUILD)/place_$net_name.rpt
}

write_db $::env(FLOW_BUILD)/place.odb
