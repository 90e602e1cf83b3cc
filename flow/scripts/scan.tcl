set ::env(STAGE_INPUT) place_global
source $::env(RSM_ROOT)/flow/scripts/open.tcl

set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each half of a stripe is walked north on its west side and south on its east side, so a
# chain starts and ends near the south edge, where the scan pins are.
proc order_chain {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[location $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set chain {}
  foreach entry [concat $west $east] {
    lappend chain [lindex $entry 0]
  }
  return $chain
}

# The first stage of a synchronizer samples an asynchronous signal, so a chain never ends
# on one: the flop nearest the end that is not a first stage is moved last.
proc fix_chain_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# clock domains
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend ring_flops $inst
  }
}
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend core_flops $inst
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {$flop_count != [llength $ring_flops] + [llength $core_flops]} {
  error "scan: $flop_count scan flops, but [llength $core_flops] on clk and [llength $ring_flops] on ring_clk"
}

# chains 0 to 6 take the core flops in seven stripes of equal count, west to east
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [location $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * [llength $by_x] / 7}]
  set last [expr {($chain + 1) * [llength $by_x] / 7 - 1}]
  set stripe {}
  foreach entry [lrange $by_x $first $last] {
    lappend stripe [lindex $entry 0]
  }
  lappend chains [order_chain $stripe]
}
lappend chains [order_chain $ring_flops]

# stitching
# scan_out is tied low in the RTL. Its tie cell is removed and the last flop drives it.
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [fix_chain_end [lindex $chains $chain]]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $bterm disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous
  puts "chain $chain: [llength $flops] flops"
}

# constraint checks
# Every endpoint must be constrained and every register clocked once the chains exist.
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "scan: check_setup is not clean"
}

write_db $::env(FLOW_BUILD)/scan.odb
