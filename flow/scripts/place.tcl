set ::env(STAGE_INPUT) scan
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-Metal5

# port buffers
source $::env(RSM_ROOT)/flow/scripts/port_buffers.tcl
buffer_ports [ord::get_db_block] sg13g2_buf_2 sg13g2_buf_4
detailed_placement

# electrical repair
# The smallest buffer is barred and slew and capacitance keep 40% and 20% margins, so that
# routing detours on the die-wide control and reset nets stay inside the Liberty limits.
# Nets longer than 1.25 mm, the repeater spacing that the resizer reports (RSZ-0065), are
# buffered too, because routed tile read data nets exceeded the capacitance limit that their
# estimate met.
estimate_parasitics -placement
set_dont_use sg13g2_buf_1
repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 1250
unset_dont_use sg13g2_buf_1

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
