--- a/rtl/rsm_ring_node.sv
+++ b/rtl/rsm_ring_node.sv
@@ -196,8 +196,9 @@
         read_valid <= 1'b0;
       end
 
+      // only a fetch takes the result, so only a fetch's status byte discards it
       if (mine_byte & (position == 3'd2)) begin
-        fetch_hit <= fetch_now;
+        fetch_hit <= fetch_now & (operation == OP_FETCH);
       end
     end
   end
