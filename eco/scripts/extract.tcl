set ::clock_tree_built 1
set ::env(STAGE_INPUT) $::env(ECO_INPUT)
source $::env(RSM_ROOT)/flow/scripts/open.tcl
read_sdc $::env(RSM_ROOT)/eco/rsm_eco1.sdc
source $::env(RSM_ROOT)/flow/scripts/eco_extract.tcl
set spef $::env(FLOW_BUILD)/$::env(ECO_INPUT).spef

# parasitics in a session that writes no database
extract $spef
foreach corner {slow fast} {
  set empty [spef_nets_without_pins $spef.$corner]
  if {[llength $empty] > 0} {
    error "eco_extract: [llength $empty] SPEF nets without pins at $corner: [lrange $empty 0 9]"
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_pins {u_regfile/rdata*/D}] -fields {slew cap} -digits 3
report_checks -path_delay min -through [get_pins {u_regfile/rdata*/D}] -fields {slew cap} -digits 3
