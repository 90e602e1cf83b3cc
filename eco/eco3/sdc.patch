--- a/constraints/rsm.sdc
+++ b/constraints/rsm.sdc
@@ -120,15 +120,17 @@
 set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[7]}]
 
 # asynchronous resets
-# In shift the reset pins follow rst_n and ring_rst_n, and the tester drives each like a scan
-# input on the clock of its domain, so recovery and removal are timed at every reset pin.
+# In shift the reset pins follow rst_n and ring_rst_n, and the tester drives each on the clock
+# of its domain, so recovery and removal are timed at every reset pin. rst_n has the window of
+# the other inputs that the tester drives, up to 25% of the period; ring_rst_n has the ring
+# ports' budget of the requirements, up to 20 ns.
 # Elsewhere each port arrives at the edge of its clock, and the one-period bound below limits
 # its path. The flow mode times hold from the ports as well, so that removal and the
 # synchronizers get hold repair.
 if {$mode eq "shift"} {
   set_input_delay {*}$core_arrival -max [expr {0.25 * $clk_period}] [get_ports rst_n]
   set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
-  set_input_delay {*}$ring_arrival -max [expr {0.25 * $ring_period}] [get_ports ring_rst_n]
+  set_input_delay {*}$ring_arrival -max 20.0 [get_ports ring_rst_n]
   set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_rst_n]
 } else {
   set_input_delay {*}$core_arrival 0.0 [get_ports rst_n]
