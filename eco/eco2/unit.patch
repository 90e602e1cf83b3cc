--- a/tests/unit/ring/tb_ring.sv
+++ b/tests/unit/ring/tb_ring.sv
@@ -573,10 +573,14 @@
       else if (f.bytes[55:48] != ERROR) fail($sformatf("follow-up status %02h", f.bytes[55:48]));
     end
 
-    // a read cut by the reset has nothing for the fetch
+    // A read cut by a reset has nothing for the fetch. A core reset alone does not cut the
+    // frame, so a read whose byte 6 finds the core out of reset again runs and keeps its result
+    // through the write that follows.
     if (op == OP_READ) begin
       transact(target, OP_FETCH, 8'(address), 32'h0, status, reply);
-      if (target == 0 && !(status == ERROR && reply == 32'h0)) fail($sformatf("fetch after a cut read gave %02h %08h", status, reply));
+      if (target == 0 && !(status == ERROR && reply == 32'h0) &&
+          !(core_reset && !ring_reset && status == DATA && reply == expected(0, address)))
+        fail($sformatf("fetch after a cut read gave %02h %08h", status, reply));
       if (target == 1) begin
         if (a_full && !(status == DATA && reply == expected(1, address))) fail($sformatf("B fetch gave %02h %08h", status, reply));
         if (!a_full && !(status == ERROR && reply == 32'h0)) fail($sformatf("B executed a partial read, fetch %02h", status));
