source $::env(RSM_ROOT)/flow/scripts/views.tcl
read_db $::env(FLOW_BUILD)/$::env(STAGE_INPUT).odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_sdc $::env(RSM_ROOT)/constraints/rsm.sdc
source $platform_dir/setRC.tcl
source $::env(RSM_ROOT)/flow/scripts/wire_rc.tcl

# clock rule after global route
# Global route takes the double-width rule off clock nets in congested gcells (GRT-0273).
# The rule goes back on every trunk that the tree stage listed, so that the detailed router,
# which honours it, lays the trunk at double width and spacing on those guides.
proc restore_clock_ndr {} {
  set block [ord::get_db_block]
  set ndr [$block findNonDefaultRule clock_double]
  set listing $::env(FLOW_BUILD)/reports/clock_ndr_nets.txt
  if {$ndr eq "NULL" || ![file exists $listing]} {
    error "restore_clock_ndr: no clock_double rule or no $listing"
  }
  set restored {}
  foreach name [split [string trim [read [open $listing]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "restore_clock_ndr: trunk $name is not in the database"
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $ndr
      lappend restored $name
    }
  }
  puts "restore_clock_ndr: rule put back on [llength $restored] trunks: $restored"
  return $restored
}
