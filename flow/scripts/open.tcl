source $::env(RSM_ROOT)/flow/scripts/views.tcl
read_db $::env(FLOW_BUILD)/$::env(STAGE_INPUT).odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_sdc $::env(RSM_ROOT)/constraints/rsm.sdc
source $platform_dir/setRC.tcl
source $::env(RSM_ROOT)/flow/scripts/wire_rc.tcl
