# Each corner's parasitics as the hand-off views take them (flow/scripts/spef.tcl): the
# platform's nominal rules, scaled to the maximum interconnect for slow and the minimum for
# fast.
proc extract {spef} {
  foreach {corner factors} {slow {1.17 1.10 1.15} fast {0.83 0.90 0.85}} {
    lassign $factors res cc gndc
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    adjust_rc -res_factor $res -cc_factor $cc -gndc_factor $gndc
    write_spef $spef.$corner
    read_spef -corner $corner $spef.$corner
  }
}
