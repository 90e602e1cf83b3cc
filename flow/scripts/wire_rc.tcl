# corner scaling of estimates
# The platform's setRC.tcl is nominal for every corner, so the estimates are scaled as the
# extraction is (spef.tcl). Capacitance takes the wider of its two spreads at each corner.
set rsm_rc_scale {slow {1.17 1.15} fast {0.83 0.85}}

proc rsm_scaled_rc {command words} {
  foreach {corner factors} $::rsm_rc_scale {
    lassign $factors res_factor cap_factor
    set args {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word eq "-resistance"} {
        incr i
        lappend args $word [expr {[lindex $words $i] * $res_factor}]
      } elseif {$word eq "-capacitance"} {
        incr i
        lappend args $word [expr {[lindex $words $i] * $cap_factor}]
      } else {
        lappend args $word
      }
    }
    $command {*}$args -corner $corner
  }
}

# every set_layer_rc and set_wire_rc line of setRC.tcl, again for each corner
set rc_file [open $platform_dir/setRC.tcl]
set rc_lines 0
set rsm_layer_rc {}
foreach line [split [read $rc_file] \n] {
  set line [string trim $line]
  if {[regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command rest]} {
    rsm_scaled_rc $command $rest
    incr rc_lines
    if {[regexp {^-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rest -> name res cap]} {
      dict set ::rsm_layer_rc $name [list $res $cap]
    }
  }
}
close $rc_file
if {$rc_lines < 10} {
  error "wire_rc: only $rc_lines RC lines read from setRC.tcl"
}

# clock wires estimated on one layer, at each corner's scaled values of that layer
proc rsm_clock_wire_rc {layer_name} {
  if {![dict exists $::rsm_layer_rc $layer_name]} {
    error "wire_rc: setRC.tcl gives no values for $layer_name"
  }
  lassign [dict get $::rsm_layer_rc $layer_name] res cap
  rsm_scaled_rc set_wire_rc [list -clock -resistance $res -capacitance $cap]
}
