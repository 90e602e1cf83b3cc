set mode $::env(REPORT_MODE)
set ::env(MODE) $mode
set ::env(STAGE_INPUT) place
source $::env(RSM_ROOT)/flow/scripts/open.tcl

estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $reports/setup_${mode}_slow.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold_${mode}_fast.rpt

with_output_to_variable setup_wns { report_wns -max -digits 3 }
with_output_to_variable setup_tns { report_tns -max -digits 1 }
with_output_to_variable hold_wns { report_wns -min -digits 3 }
set summary [open $reports/summary_$mode.txt w]
puts $summary "$mode setup (slow and fast corners): [string trim $setup_wns], [string trim $setup_tns]"
puts $summary "$mode hold (slow and fast corners): [string trim $hold_wns]"
close $summary
