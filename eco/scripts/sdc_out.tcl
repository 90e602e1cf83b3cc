source $::env(RSM_ROOT)/flow/scripts/views.tcl
read_db $::env(FINAL_DB)
source $platform_dir/setRC.tcl
set mode $::env(VIEW_MODE)

# The port budgets in the SDC count from the mean clock arrival, so the parasitics are
# read before it.
read_spef -corner slow $::env(VIEWS_DIR)/rsm_slow.spef
read_spef -corner fast $::env(VIEWS_DIR)/rsm_fast.spef

set ::MODE $mode
set ::clock_tree_built 1
source $::env(RSM_ROOT)/constraints/rsm.sdc
source $::env(RSM_ROOT)/eco/rsm_eco1.sdc
write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/rsm_$mode.sdc

# read back
read_sdc $::env(VIEWS_DIR)/rsm_$mode.sdc
