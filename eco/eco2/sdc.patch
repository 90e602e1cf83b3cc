--- a/constraints/rsm.sdc
+++ b/constraints/rsm.sdc
@@ -120,19 +120,40 @@
 set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[7]}]
 
 # asynchronous resets
-set_input_delay {*}$core_arrival 0.0 [get_ports rst_n]
-set_input_delay {*}$ring_arrival 0.0 [get_ports ring_rst_n]
+# In shift the reset pins follow rst_n and ring_rst_n, and the tester drives each like a scan
+# input on the clock of its domain, so recovery and removal are timed at every reset pin.
+# Elsewhere each port arrives at the edge of its clock, and the one-period bound below limits
+# its path. The flow mode times hold from the ports as well, so that removal and the
+# synchronizers get hold repair.
+if {$mode eq "shift"} {
+  set_input_delay {*}$core_arrival -max [expr {0.25 * $clk_period}] [get_ports rst_n]
+  set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
+  set_input_delay {*}$ring_arrival -max [expr {0.25 * $ring_period}] [get_ports ring_rst_n]
+  set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_rst_n]
+} else {
+  set_input_delay {*}$core_arrival 0.0 [get_ports rst_n]
+  set_input_delay {*}$ring_arrival 0.0 [get_ports ring_rst_n]
+}
 
-# rst_n is sampled as data by the two-stage reset synchronizer, and drives the reset pins
-# directly while test_mode is high. Its path is bounded to one core period.
-set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
-# the outside edge of rst_n has no relation to clk, so it has no hold check
-set_false_path -hold -from [get_ports rst_n]
-
-# ring_rst_n is bounded like rst_n, into the ring node's own reset synchronizer
-set_max_delay 8.51 -ignore_clock_latency -from [get_ports ring_rst_n]
-# the outside edge of ring_rst_n has no relation to ring_clk
-set_false_path -hold -from [get_ports ring_rst_n]
+# Outside shift each reset port is sampled as data by the two-stage synchronizer of its
+# domain, and its path is bounded to one core period.
+if {$mode ne "shift"} {
+  set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
+  set_max_delay 8.51 -ignore_clock_latency -from [get_ports ring_rst_n]
+}
+# In func and mbist the outside edge of a reset port has no relation to the clock that
+# samples it, so it has no hold check.
+if {$mode in {func mbist}} {
+  set_false_path -hold -from [get_ports rst_n]
+  set_false_path -hold -from [get_ports ring_rst_n]
+}
+# In shift rst_n also reaches the ring node's synchronizer of the core reset state, through
+# the bypass of the core's reset synchronizer. That crossing keeps the bound of the others,
+# one core period, counted from the tester's latest edge on the port.
+if {$mode eq "shift"} {
+  set_max_delay [expr {0.25 * $clk_period + 8.51}] -ignore_clock_latency -from [get_ports rst_n] \
+    -to [get_clocks ring_clk]
+}
 
 # clock domain crossings
 # clk and ring_clk are asynchronous. Every path from the ring node into the core ends on a
