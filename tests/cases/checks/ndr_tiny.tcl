# Builds a small routed database for the clock trunk check. With NARROW_NET set, that
# trunk is routed at default width and gets its rule back afterwards, which the check
# must find in the wires.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(RSM_ROOT)/tests/cases/checks/ndr_tiny.v
link_design ndr_tiny

initialize_floorplan -die_area {0 0 80 80} -core_area {10 10 70 70} -site CoreSite
source $platform_dir/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.3
detailed_placement

set block [ord::get_db_block]
# The rule spans the layers that the flow gives it, TopMetal1 included; routing stays low.
create_ndr -name clock_double -width {Metal2:TopMetal1 *2} -spacing {Metal2:TopMetal1 *2}
set ndr [$block findNonDefaultRule clock_double]
set narrow ""
if {[info exists ::env(NARROW_NET)]} {
  set narrow $::env(NARROW_NET)
}
foreach name {clk clk_root} {
  if {$name ne $narrow} {
    [$block findNet $name] setNonDefaultRule $ndr
  }
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route
detailed_route -droute_end_iter 10 -verbose 0
if {$narrow ne ""} {
  [$block findNet $narrow] setNonDefaultRule $ndr
}
write_db $::env(OUTPUT_DB)
