diff --git a/tb/rsm_tb.sv b/tb/rsm_tb.sv
index 4613d6f..fe249d9 100644
--- a/tb/rsm_tb.sv
+++ b/tb/rsm_tb.sv
@@ -356,7 +356,7 @@ module rsm_tb;
   task automatic read_id();
     logic [31:0] id;
     reg_read(REG_ID, id);
-    check(id[31:8] == 24'h525301, $sformatf("ID reads %h", id));
+    check(id[31:8] == 24'h525302, $sformatf("ID reads %h", id));
     lanes = int'(id[7:0]);
     check(lanes == 1 || lanes == 2 || lanes == 4, $sformatf("ID gives %0d lanes", lanes));
     if (lanes == 0)
@@ -1269,7 +1269,7 @@ module rsm_tb;
 
   function automatic logic [31:0] reset_value(input logic [7:0] addr);
     case (addr)
-      REG_ID:     return {24'h525301, 8'(lanes)};
+      REG_ID:     return {24'h525302, 8'(lanes)};
       REG_STATUS: return 32'h1;
       8'h16:      return 32'h1;
       8'h17:      return 32'h1000;
@@ -1351,11 +1351,11 @@ module rsm_tb;
     read_id();
     wait_idle();
 
-    // reset values of the whole map
+    // reset values of the whole map, with the weight bits of BS_TABLE unknown until entry 0 is loaded
     for (int a = 0; a < 72; a++) begin
       if (a == int'(REG_CYCLES))
         continue;
-      reg_expect(8'(a), 32'hffffffff, reset_value(8'(a)));
+      reg_expect(8'(a), a == int'(REG_BS_TABLE) ? 32'hffffff00 : 32'hffffffff, reset_value(8'(a)));
     end
     reg_expect(8'hff, 32'hffffffff, 32'h0);
     reg_expect(8'h80, 32'hffffffff, 32'h0);
@@ -1383,6 +1383,10 @@ module rsm_tb;
       logic [31:0] written [0:31];
       foreach (writable[i]) begin
         written[i] = pass == 0 ? $urandom : ~writable[i].reset;
+
+        // a BS_TABLE write with bit 14 set loads no entry and reads back the weight it names
+        if (writable[i].addr == REG_BS_TABLE)
+          written[i][14] = 1'b0;
         reg_write(writable[i].addr, written[i]);
       end
       foreach (writable[i])
@@ -1553,6 +1557,120 @@ module rsm_tb;
   endtask
 
 
+  // backscatter table as the bench expects it
+  logic [7:0] table_weight [0:63];
+  bit         table_loaded [0:63];
+  int         table_named = 0;
+
+  function automatic void table_note(input logic [31:0] value);
+    table_named = int'(value[13:8]);
+    if (!value[14]) begin
+      table_weight[table_named] = value[7:0];
+      table_loaded[table_named] = 1'b1;
+    end
+  endfunction
+
+  task automatic table_write(input logic [31:0] value);
+    reg_write(REG_BS_TABLE, value);
+    table_note(value);
+  endtask
+
+  // names an entry for reading, with weight bits that must not reach the entry
+  task automatic table_name(input int entry, input logic [7:0] weight);
+    table_write({17'h0, 1'b1, 6'(entry), weight});
+  endtask
+
+  task automatic table_expect(input string step);
+    logic [31:0] data;
+    logic [31:0] want;
+    logic [31:0] mask;
+    want = {18'h0, 6'(table_named), table_weight[table_named]};
+    mask = table_loaded[table_named] ? 32'hffffffff : 32'hffffff00;
+    reg_read(REG_BS_TABLE, data);
+    check((data & mask) == (want & mask),
+          $sformatf("BS_TABLE reads %h %s, expected %h under mask %h", data, step, want, mask));
+  endtask
+
+  task automatic test_bs_table();
+    logic [7:0] pool [0:255];
+    logic [31:0] value;
+    int seen_before;
+    watchdog_ns = 3000000.0;
+    load_scene("workload");
+    power_on();
+    read_id();
+    wait_idle();
+    for (int i = 0; i < 64; i++) begin
+      table_weight[i] = 8'h00;
+      table_loaded[i] = 1'b0;
+    end
+    table_named = 0;
+
+    // entry 0 named at reset
+    table_expect("after reset");
+
+    // distinct weights in random order
+    for (int i = 0; i < 256; i++)
+      pool[i] = 8'(i);
+    for (int i = 255; i > 0; i--) begin
+      int k;
+      logic [7:0] swapped;
+      k = $urandom_range(i);
+      swapped = pool[i];
+      pool[i] = pool[k];
+      pool[k] = swapped;
+    end
+
+    // load every entry, each read back as in 1.0 right after its write
+    for (int i = 0; i < 64; i++) begin
+      value = {17'($urandom), 1'b0, 6'(i), pool[i]};
+      table_write(value);
+      reg_expect(REG_BS_TABLE, 32'hffffffff, value & 32'h3fff);
+    end
+
+    // every entry named through bit 14, then again with weight bits that differ from the entry
+    for (int i = 0; i < 64; i++) begin
+      table_name(i, 8'h00);
+      table_expect("after naming its entry");
+    end
+    for (int i = 63; i >= 0; i--) begin
+      table_name(i, ~table_weight[i]);
+      table_expect("after naming its entry with other weight bits");
+    end
+
+    // a read names nothing, and a load names its own entry
+    table_expect("on a second read");
+    table_name(5, ~table_weight[5]);
+    table_write({17'h0, 1'b0, 6'd9, ~table_weight[9]});
+    table_expect("after a load that follows a naming write");
+
+    // a core reset names entry 0 and keeps every weight
+    core_reset(core_reset_ns());
+    table_named = 0;
+    wait_idle();
+    table_expect("after a core reset");
+    table_name(63, ~table_weight[63]);
+    table_expect("after a core reset");
+
+    // read-back while a prediction pass reads the table, with the scene's result unchanged
+    apply_config();
+    for (int i = 0; i < scene_cfg_count; i++)
+      if (scene_cfg[i][39:32] == REG_BS_TABLE)
+        table_note(scene_cfg[i][31:0]);
+    flush_links();
+    send_frame_data(0, 3'(scene_frame_id[0]));
+    expect_scene_result(0);
+    seen_before = results_seen;
+    send_start(scene_start[0]);
+    for (int i = 0; i < 64; i++) begin
+      table_name(i, ~table_weight[i]);
+      table_expect("during a start");
+    end
+    check(results_seen == seen_before, "the start ended before the read-back did");
+    wait_results(seen_before + 1, start_limit());
+  endtask
+
+
   // fail log with the stuck-at bits of the bist_faults run. T0 word 5 bit 62
   // stuck at 0 fails alone, T0 word 100 bits 16 and 40 and T1 word 200 bits
   // 40 and 41 stuck at 0 fail as pairs, T1 word 300 bits 45 to 47 stuck at 1
@@ -1838,6 +1956,7 @@ module rsm_tb;
       "bist":        test_bist();
       "frames":      test_frames();
       "bist_faults": test_bist_faults();
+      "bs_table":    test_bs_table();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
