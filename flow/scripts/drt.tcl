set ::clock_tree_built 1
set ::env(STAGE_INPUT) grt
source $::env(RSM_ROOT)/flow/scripts/open.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# filler cells
# They go in ahead of the router, so that it sees their rails.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route \
  -output_drc $::env(FLOW_BUILD)/reports/drt_violations.rpt \
  -droute_end_iter 14 \
  -drc_report_iter_step 2 \
  -verbose 1

write_db $::env(FLOW_BUILD)/route.odb
