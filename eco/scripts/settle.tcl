# A start cell that a repair resized keeps its place if the new size fits there, and goes
# back to its old size if not, because no start cell may move.
proc settle_resized {cells masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reverted {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match "sg13g2_fill*" [[$inst getMaster] getName]]} continue
    lappend boxes $inst
  }
  set core [$block getCoreArea]
  foreach inst $cells master $masters {
    if {[[$inst getMaster] getName] eq $master} continue
    set box [$inst getBBox]
    set fits [expr {[$box xMax] <= [$core xMax]}]
    foreach other $boxes {
      if {!$fits} break
      if {$other eq $inst} continue
      set near [$other getBBox]
      if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
        set fits 0
      }
    }
    if {$fits} {
      puts "settle: start cell [$inst getName] resized from $master to [[$inst getMaster] getName] in place"
    } else {
      puts "settle: start cell [$inst getName] back from [[$inst getMaster] getName] to $master, which has no room"
      $inst swapMaster [$db findMaster $master]
      $inst setDoNotTouch 1
      lappend reverted $inst
    }
  }
  return $reverted
}
