# Writes the DEF of the small routed design with one piece of default width (DEF TAPER)
# added to the trunk clk_root at the A pin of leaf0; def_to_db.tcl reads it into a
# database. TAPER_LAYER and TAPER_LENGTH (um, upward from the pin's centre) place the
# piece. The trunk check must take it as taper inside the pin's taper box on Metal2, and
# as narrow when it leaves the box or lies on a layer that the router does not taper on.
# With TAPER_PARTNER_DY (um), a new buffer leaf2 of leaf0's master, its A pin on clk_root and
# no wire of its own, stands at leaf0's place shifted up by that much, so that a piece of
# that length runs from pin to pin: the check must take it as taper when the two pins' boxes
# meet, and as narrow when a gap is left between them.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(TAPER_PARTNER_DY)]} {
  set leaf0 [$block findInst leaf0]
  set leaf2 [odb::dbInst_create $block [$leaf0 getMaster] leaf2]
  lassign [$leaf0 getLocation] x0 y0
  $leaf2 setOrient [$leaf0 getOrient]
  $leaf2 setLocation $x0 [expr {$y0 + round($::env(TAPER_PARTNER_DY) * $dbu)}]
  $leaf2 setPlacementStatus PLACED
  [$leaf2 findITerm A] connect [$block findNet clk_root]
}
set box [[[$block findInst leaf0] findITerm A] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set y_end [expr {$y + round($::env(TAPER_LENGTH) * $dbu)}]
set def_in $::env(OUTPUT_DEF).in
set def_out $::env(OUTPUT_DEF)
write_def $def_in

set handle [open $def_in]
set text [read $handle]
close $handle
# the NETS entry of clk_root: the piece goes after its first ROUTED statement
set start [string first "- clk_root (" $text]
set routed [string first "+ ROUTED " $text $start]
if {$start < 0 || $routed < 0} {
  error "no routed clk_root in $def_in"
}
set line_end [string first "\n" $text $routed]
set piece "\n      NEW $::env(TAPER_LAYER) TAPER ( $x $y ) ( $x $y_end )"
set text "[string range $text 0 [expr {$line_end - 1}]]$piece[string range $text $line_end end]"
set handle [open $def_out w]
puts -nonewline $handle $text
close $handle
