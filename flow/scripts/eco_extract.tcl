# corner extraction as in spef.tcl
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

# SPEF nets without pins
# OpenSTA refuses a net whose *CONN section lists no pin (STA-1670).
proc spef_nets_without_pins {path} {
  set in [open $path]
  set empty {}
  set nets 0
  set state none
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {$state eq "conn" && $pins == 0} {
        lappend empty $net
      }
      set net $name
      set state dnet
      incr nets
    } elseif {$state eq "dnet" && [string match {\*CONN*} $line]} {
      set state conn
      set pins 0
    } elseif {$state eq "conn" && [regexp {^\*[PI]\s} $line]} {
      incr pins
    } elseif {$state eq "conn" && [regexp {^\*(CAP|RES|END)} $line]} {
      if {$pins == 0} {
        lappend empty $net
      }
      set state none
    }
  }
  close $in
  if {$nets == 0} {
    error "spef_nets_without_pins: no *D_NET in $path"
  }
  return $empty
}
