source $::env(RSM_ROOT)/flow/scripts/corner.tcl
read_spef $::env(VIEWS_DIR)/rsm_$corner.spef
set ::MODE func
set ::clock_tree_built 1
source $::env(RSM_ROOT)/constraints/rsm.sdc
source $::env(RSM_ROOT)/eco/rsm_eco1.sdc

# release 1.1 paths, setup at slow and hold at fast
set kind [expr {$corner eq "slow" ? "max" : "min"}]
puts "new_paths: $corner, [expr {$kind eq "max" ? "setup" : "hold"}], views SPEF"
report_worst_slack -$kind -digits 3
foreach {name from to} {
  select_to_read_hold {u_geometry/select20*/CLK} {u_regfile/rdata*/D}
  to_select_register {} {u_geometry/select20*/D}
  gate_enable {} {u_geometry/u_gate.u_cell*/GATE}
  named_entry_to_read_hold {u_regfile/bs_value*/CLK} {u_regfile/rdata*/D}
  table_to_read_hold {u_geometry/g_table*entry*/CLK} {u_regfile/rdata*/D}
} {
  set arguments [list -path_delay $kind -to [get_pins $to] -format end -digits 3]
  if {$from ne ""} {
    lappend arguments -from [get_pins $from]
  }
  puts "new_paths: $name"
  report_checks {*}$arguments
}
