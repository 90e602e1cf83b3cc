set views $::env(VIEWS_DIR)
set logs $::env(VIEWS_READ_DIR)
set corner $::env(VIEW_CORNER)

# one corner a session, as the model was written
read_liberty $views/rsm_$corner.lib

# chip stand-in
set top $logs/rsm_lib_top.v
set file [open $top w]
puts $file "module rsm_lib_top (input clk, input ring_clk);\n  rsm u_rsm (.clk(clk), .ring_clk(ring_clk));\nendmodule"
close $file
read_verilog $top
link_design rsm_lib_top
puts "lib: cell rsm of rsm_$corner, [llength [get_pins u_rsm/*]] pins"

# insertion delay of the model
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency -digits 3

# arcs by clock, kind and port group
# The group keeps the extremes of every arc, rise and fall.
foreach clock {clk ring_clk} {
  set extremes {}
  set vertex [lindex [[get_pins u_rsm/$clock] vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    regsub {^u_rsm/} [get_full_name [[$edge to] pin]] {} port
    regsub {\[.*} $port {} group
    set role [$edge role]
    foreach arc [$edge timing_arcs] {
      foreach value [$edge arc_delay_strings $arc 0 3] {
        set key "$group,$role"
        if {![dict exists $extremes $key]} {
          dict set extremes $key [list $value $port $value $port]
        }
        lassign [dict get $extremes $key] low low_port high high_port
        if {$value < $low} { set low $value; set low_port $port }
        if {$value > $high} { set high $value; set high_port $port }
        dict set extremes $key [list $low $low_port $high $high_port]
      }
    }
  }
  foreach key [lsort [dict keys $extremes]] {
    lassign [split $key ,] group role
    lassign [dict get $extremes $key] low low_port high high_port
    puts "lib: $corner $clock [format %-14s $group] [format %-14s $role] [format %7.3f $low] ($low_port) to [format %7.3f $high] ($high_port)"
  }
}
