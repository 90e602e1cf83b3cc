set ::clock_tree_built 1
set ::env(STAGE_INPUT) cts
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
rsm_clock_wire_rc Metal4
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing repair after the tree
repair_timing -setup -repair_tns 100 -max_utilization 72
repair_timing -hold -hold_margin 0.05 -max_utilization 75 -max_buffer_percent 25
detailed_placement
optimize_mirroring
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_connect
write_db $::env(FLOW_BUILD)/post_cts.odb
