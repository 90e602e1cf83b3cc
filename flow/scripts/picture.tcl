read_db $::env(FLOW_BUILD)/$::env(PICTURE_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FLOW_BUILD)/picture.txt w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"

# every placed instance with its unit, macros by name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_TIEHIGH CORE_TIELOW}} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    regexp {g_(\w+)\\?\[(\d+)\\?\]} $name -> kind index
    set unit "macro:[dict get {tile T meas M bank P} $kind]$index"
  } elseif {[regexp {^((?:g_\w+\\?\[\d+\\?\]\.)?u_\w+)} $name -> unit]} {
    regsub -all {\\?\[[0-9]+\\?\]} $unit {} unit
  } else {
    set unit other
  }
  puts $out "$unit [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
close $out
