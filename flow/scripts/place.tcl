set ::env(STAGE_INPUT) scan
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-Metal5

# port buffers
source $::env(RSM_ROOT)/flow/scripts/port_buffers.tcl
buffer_ports [ord::get_db_block] sg13g2_buf_2 sg13g2_buf_4
detailed_placement

# electrical repair
# The fan-out trees that repair_design built here from sg13g2_buf_1 on the die-wide control
# and reset nets (the BIST read enable, rst_n) carried 0.2 to 0.43 pF at 1.4 to 2.7 ns of
# slew after routing, and set the setup and recovery misses of the seventh ECO try
# (eco-first.rst). The smallest buffer is barred from this repair, and slew and capacitance
# are repaired with margins of 40% and 20% below the Liberty limits (2.507 ns at slow), so
# that routing detours leave these nets inside the limits.
estimate_parasitics -placement
set_dont_use sg13g2_buf_1
repair_design -slew_margin 40 -cap_margin 20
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
