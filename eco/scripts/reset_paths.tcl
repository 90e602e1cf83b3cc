source $::env(RSM_ROOT)/flow/scripts/corner.tcl
read_spef $::env(VIEWS_DIR)/rsm_$corner.spef
set ::MODE shift
set ::clock_tree_built 1
source $::env(RSM_ROOT)/constraints/rsm.sdc
source $::env(RSM_ROOT)/eco/rsm_eco1.sdc

# recovery and removal from the reset ports in shift
foreach port {rst_n ring_rst_n} {
  foreach kind {max min} {
    puts "reset_paths: $corner, $port, [expr {$kind eq "max" ? "recovery and setup" : "removal and hold"}], views SPEF"
    report_checks -from [get_ports $port] -path_delay $kind -format end -group_path_count 3 -digits 3
    report_checks -from [get_ports $port] -path_delay $kind -fields {slew cap fanout} -digits 3
  }
}
