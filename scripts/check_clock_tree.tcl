set insertion_limit 3.0
set skew_limit 0.6
set macro_count 14
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

proc fail {message} {
  puts "clock tree: FAIL $message"
  exit 1
}

# slow corner only
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  lappend libraries $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}

set db_file $::env(CHECK_DB)
if {![file readable $db_file]} {
  fail "cannot read $db_file"
}
read_db $db_file
set block [ord::get_db_block]

# functional constraints on the built tree
set ::MODE func
set ::clock_tree_built 1
if {[catch {read_sdc $::env(RSM_ROOT)/constraints/rsm.sdc} message]} {
  fail "cannot read constraints: $message"
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# parasitics
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  read_spef $spef
  set parasitics "SPEF $spef"

  # a SPEF that misses clock nets would time them without wires
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set missing {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {$name in $clock_ports} {
      lappend missing $name
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1 && [llength [get_property $driver clocks]] > 0} {
      # The tree builder's dummy loads (clkload*) drive nets with no load and no wire, so
      # they have nothing to annotate and no sink behind them.
      set driven [get_nets -quiet -of_objects $driver]
      if {[llength $driven] == 0 || [llength [get_pins -quiet -of_objects $driven -filter "direction == input"]] == 0} continue
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "$spef has no parasitics for [llength $missing] clock nets, driven by [lrange $missing 0 4]"
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics: $parasitics"

# sinks
# Registers come from the timer, clock gates excluded. Macro clock pins are taken from the
# database, because the SRAM models carry no register group.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  dict set sinks [get_full_name $pin] flop
}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "[$iterm getName /] is not connected"
    }
    dict set sinks [$iterm getName /] macro
  }
}
if {$macros != $macro_count} {
  fail "$macros RM_IHPSG13 macros found, $macro_count expected"
}
if {[dict size $sinks] == 0} {
  fail "no clock sinks found"
}

# arrivals
set arrivals [dict create clk {} ring_clk {}]
set unclocked {}
dict for {name kind} $sinks {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  if {![dict exists $arrivals $clock]} {
    lappend unclocked "$name (clock $clock)"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend unclocked "$name (no arrival)"
    continue
  }
  dict lappend arrivals $clock [list $arrival $name $kind]
}
if {[llength $unclocked] > 0} {
  foreach line [lrange $unclocked 0 9] {
    puts "  no single clock: $line"
  }
  fail "[llength $unclocked] sinks without a single clock arrival"
}

# report by clock
set failed {}
set summary {}
dict for {clock list} $arrivals {
  if {[llength $list] == 0} {
    lappend failed "$clock has no sinks"
    continue
  }
  set sorted [lsort -real -index 0 $list]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set flops 0
  set macro_pins 0
  set register_sum 0.0
  foreach item $list {
    if {[lindex $item 2] eq "flop"} {
      incr flops
      set register_sum [expr {$register_sum + [lindex $item 0]}]
    } else {
      incr macro_pins
    }
  }
  puts ""
  puts "clock $clock: $flops flop and $macro_pins macro clock pins"
  puts [format "  insertion: min %.3f ns, max %.3f ns (limit %.2f)" [lindex $earliest 0] $insertion $insertion_limit]
  puts [format "  skew: %.3f ns (limit %.2f)" $skew $skew_limit]
  puts "  latest pins:"
  foreach item [lrange [lreverse $sorted] 0 4] {
    puts [format "    %.3f  %-5s %s" {*}$item]
  }
  puts "  earliest pins:"
  foreach item [lrange $sorted 0 4] {
    puts [format "    %.3f  %-5s %s" {*}$item]
  }
  if {$insertion > $insertion_limit} {
    lappend failed [format "%s insertion %.3f ns over %.2f at %s" $clock $insertion $insertion_limit [lindex $latest 1]]
  }
  if {$skew > $skew_limit} {
    lappend failed [format "%s skew %.3f ns over %.2f" $clock $skew $skew_limit]
  }
  lappend summary [format "%s insertion %.3f skew %.3f" $clock $insertion $skew]

  # macro pins against the register mean
  if {$flops == 0 || $macro_pins == 0} continue
  set register_mean [expr {$register_sum / $flops}]
  puts [format "  register mean arrival: %.3f ns; macro clock pins relative to it:" $register_mean]
  set rows [dict create]
  foreach item $list {
    lassign $item arrival name kind
    if {$kind ne "macro"} continue
    set inst_name [string map {\\ {}} [file dirname $name]]
    dict set rows $inst_name [file tail $name] [format "%+.3f" [expr {$arrival - $register_mean}]]
  }
  puts [format "    %-44s %8s %8s %11s %11s" instance {*}$macro_clock_pins]
  foreach inst_name [lsort [dict keys $rows]] {
    set row [dict get $rows $inst_name]
    set cells {}
    foreach pin_name $macro_clock_pins {
      if {[dict exists $row $pin_name]} {
        lappend cells [dict get $row $pin_name]
      } else {
        lappend cells -
      }
    }
    puts [format "    %-44s %8s %8s %11s %11s" $inst_name {*}$cells]
  }
}

puts ""
if {[llength $failed] > 0} {
  foreach line $failed {
    puts "  miss: $line"
  }
  fail "[join $failed {; }] ($parasitics)"
}
puts "clock tree: PASS [join $summary {, }] ns ($parasitics)"
