--- a/tb/rsm_tb.sv
+++ b/tb/rsm_tb.sv
@@ -356,7 +356,7 @@
   task automatic read_id();
     logic [31:0] id;
     reg_read(REG_ID, id);
-    check(id[31:8] == 24'h525301, $sformatf("ID reads %h", id));
+    check(id[31:8] == 24'h525302, $sformatf("ID reads %h", id));
     lanes = int'(id[7:0]);
     check(lanes == 1 || lanes == 2 || lanes == 4, $sformatf("ID gives %0d lanes", lanes));
     if (lanes == 0)
@@ -1269,7 +1269,7 @@
 
   function automatic logic [31:0] reset_value(input logic [7:0] addr);
     case (addr)
-      REG_ID:     return {24'h525301, 8'(lanes)};
+      REG_ID:     return {24'h525302, 8'(lanes)};
       REG_STATUS: return 32'h1;
       8'h16:      return 32'h1;
       8'h17:      return 32'h1000;
@@ -1351,11 +1351,11 @@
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
@@ -1383,6 +1383,10 @@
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
@@ -1553,6 +1557,467 @@
   endtask
 
 
+  // backscatter table as the bench expects it
+  logic [7:0] table_weight [0:63];
+  bit         table_loaded [0:63];
+  bit         table_seen [0:63];
+  int         table_named = 0;
+  logic [7:0] table_low = '0;
+  bit         table_low_known = 1'b0;
+  int         table_reads = 0;
+  int         table_held = 0;
+
+  function automatic void table_clear();
+    for (int i = 0; i < 64; i++) begin
+      table_weight[i] = 8'h00;
+      table_loaded[i] = 1'b0;
+      table_seen[i] = 1'b0;
+    end
+    table_named = 0;
+    table_low_known = 1'b0;
+  endfunction
+
+  function automatic void table_note(input logic [31:0] value);
+    table_named = int'(value[13:8]);
+    table_low = value[7:0];
+    table_low_known = 1'b1;
+    if (!value[14]) begin
+      table_weight[table_named] = value[7:0];
+      table_loaded[table_named] = 1'b1;
+    end
+  endfunction
+
+  // a core reset names entry 0 and keeps every weight
+  function automatic void table_reset();
+    table_named = 0;
+    table_low_known = 1'b0;
+  endfunction
+
+  function automatic void table_note_config();
+    for (int i = 0; i < scene_cfg_count; i++)
+      if (scene_cfg[i][39:32] == REG_BS_TABLE)
+        table_note(scene_cfg[i][31:0]);
+  endfunction
+
+  task automatic table_write(input logic [31:0] value);
+    reg_write(REG_BS_TABLE, value);
+    table_note(value);
+  endtask
+
+  // names an entry for reading, with weight bits and ignored bits that must not reach the entry
+  task automatic table_name(input int entry, input logic [7:0] weight);
+    table_write({17'($urandom), 1'b1, 6'(entry), weight});
+  endtask
+
+  // bit 15 clear comes with the named entry's weight, bit 15 set with the low byte of the last write
+  function automatic bit table_rule(input logic [31:0] data, input string step);
+    table_reads++;
+    check(data[31:16] == 16'h0 && !data[14] && data[13:8] == 6'(table_named),
+          $sformatf("BS_TABLE reads %h %s, entry %0d named", data, step, table_named));
+    if (data[15]) begin
+      table_held++;
+      if (table_low_known)
+        check(data[7:0] == table_low,
+              $sformatf("BS_TABLE reads %h %s, last value written ends in %h", data, step, table_low));
+      return 1'b0;
+    end
+    if (table_loaded[table_named]) begin
+      check(data[7:0] == table_weight[table_named],
+            $sformatf("BS_TABLE reads %h %s, entry %0d holds %h", data, step, table_named, table_weight[table_named]));
+      if (data[7:0] == table_weight[table_named])
+        table_seen[table_named] = 1'b1;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic table_read(input string step, output logic [31:0] data, output bit weight);
+    reg_read(REG_BS_TABLE, data);
+    weight = table_rule(data, step);
+  endtask
+
+  // a read whose pending cycle finds the geometry unit idle gets the weight
+  task automatic table_expect(input string step);
+    logic [31:0] data;
+    bit weight;
+    table_read(step, data, weight);
+    check(weight, $sformatf("BS_TABLE reads %h %s with the geometry unit idle", data, step));
+  endtask
+
+  task automatic table_expect_all(input string step);
+    for (int i = 0; i < 64; i++) begin
+      table_name(i, 8'($urandom));
+      table_expect(step);
+    end
+  endtask
+
+  // a read whose status byte the node samples on the first ring_clk edge at or after at_ns
+  task automatic table_read_at(input realtime at_ns, input string step, output realtime sampled_ns,
+                               output logic [31:0] data, output bit weight);
+    @(negedge ring_clk);
+    while ($realtime + 7.5 * ring_ns < at_ns - ring_ns / 4.0)
+      @(negedge ring_clk);
+    sampled_ns = $realtime + 7.5 * ring_ns;
+    table_read(step, data, weight);
+  endtask
+
+  // idle reads while a tile and map stream in; none may start a tile read or raise a post
+  task automatic idle_reads_while_streaming(input int slot, input string step);
+    int seen_before;
+    bit streaming;
+    seen_before = results_seen;
+    streaming = 1'b1;
+    fork
+      begin
+        send_frame_data(slot, 3'(scene_frame_id[slot]));
+        streaming = 1'b0;
+      end
+      while (streaming) begin
+        table_name($urandom_range(63), 8'($urandom));
+        table_expect(step);
+      end
+    join
+    check(results_seen == seen_before && !pose_valid, $sformatf("a result left during idle reads %s", step));
+  endtask
+
+  task automatic test_bs_table();
+    logic [7:0] pool [0:255];
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [7:0] status;
+    int first;
+    watchdog_ns = 4000000.0;
+    load_scene("workload");
+    power_on();
+    read_id();
+    wait_idle();
+    table_clear();
+
+    // entry 0 named at reset, weight unknown
+    table_expect("after power-on");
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
+    // ordinary writes read back bits 13:0 as in 1.0
+    for (int i = 0; i < 64; i++) begin
+      value = {17'($urandom), 1'b0, 6'(i), pool[i]};
+      table_write(value);
+      reg_expect(REG_BS_TABLE, 32'hffffffff, {18'h0, value[13:0]});
+    end
+
+    // every entry named and read back, twice, in two orders
+    for (int i = 0; i < 64; i++) begin
+      table_name(i, 8'h00);
+      table_expect("after naming its entry");
+    end
+    for (int i = 63; i >= 0; i--) begin
+      table_name(i, ~table_weight[i]);
+      table_expect("after naming its entry with other weight bits");
+      table_expect("on a second read");
+    end
+    for (int i = 0; i < 64; i++)
+      check(table_seen[i], $sformatf("entry %0d never read back", i));
+
+    // a load names its own entry
+    table_name(5, ~table_weight[5]);
+    table_write({17'h0, 1'b0, 6'd9, ~table_weight[9]});
+    table_expect("after a load that follows a naming write");
+    table_expect_all("after the naming writes");
+
+    // scene table, then idle reads while each frame streams in, each followed by its start
+    apply_config();
+    table_note_config();
+    flush_links();
+    first = results_seen;
+    idle_reads_while_streaming(0, "before the first start");
+    expect_scene_result(0);
+    send_start(scene_start[0]);
+    wait_results(first + 1, start_limit());
+    idle_reads_while_streaming(1, "after a start");
+    expect_scene_result(1);
+    send_start(scene_start[1]);
+    wait_results(first + 2, start_limit());
+
+    // reads cut by a ring reset, then by a core reset, at steps across the transfer
+    for (int k = -2; k < 10; k++) begin
+      table_name((k * 23) & 63, 8'($urandom));
+      fork
+        ring_put(ring_pack(4'd0, OP_READ, REG_BS_TABLE, 32'h0));
+        begin
+          @(negedge ring_clk);
+          #(5.5 * ring_ns + k * ring_ns + 1.0);
+          ring_reset(ring_reset_ns());
+        end
+      join
+      ring_settle();
+      node_access(OP_FETCH, REG_BS_TABLE, 32'h0, status, data);
+      check(status == RS_ERROR && data == 0 || status == RS_DATA && table_rule(data, "in the fetch after a ring reset"),
+            $sformatf("fetch after a read cut by a ring reset at step %0d gives %h %h", k, status, data));
+      table_expect($sformatf("after a ring reset at step %0d", k));
+    end
+    for (int k = -6; k < 24; k++) begin
+      table_name((k * 29) & 63, 8'($urandom));
+      fork
+        ring_put(ring_pack(4'd0, OP_READ, REG_BS_TABLE, 32'h0));
+        begin
+          @(negedge ring_clk);
+          #(5.5 * ring_ns + k * (ring_ns / 3.0 + 0.37) + 1.0);
+          core_reset(core_reset_ns());
+        end
+      join
+      table_reset();
+      ring_settle();
+      node_access(OP_FETCH, REG_BS_TABLE, 32'h0, status, data);
+      check(status == RS_ERROR && data == 0, $sformatf("fetch after a read cut by a core reset at step %0d gives %h %h", k, status, data));
+      wait_idle();
+      table_expect($sformatf("after a core reset at step %0d", k));
+    end
+
+    // a read in the first cycles after each reset ends
+    for (int k = 0; k < 12; k++) begin
+      realtime release_ns;
+      logic [31:0] unused;
+      table_name(k + 40, 8'($urandom));
+      @(negedge ring_clk);
+      release_ns = $realtime + 2.0 * ring_ns + core_reset_ns();
+      fork
+        begin
+          @(negedge ring_clk);
+          #(ring_ns);
+          core_reset(core_reset_ns());
+        end
+        begin
+          while ($realtime + 7.5 * ring_ns < release_ns + real'(k - 2) * clk_ns)
+            @(negedge ring_clk);
+          node_access(OP_READ, REG_BS_TABLE, 32'h0, status, unused);
+        end
+      join
+      table_reset();
+      check(status == RS_ERROR || status == RS_ACCEPTED, $sformatf("read at the end of a core reset gives %h", status));
+      if (status == RS_ACCEPTED) begin
+        node_access(OP_FETCH, REG_BS_TABLE, 32'h0, status, data);
+        check(status == RS_DATA && table_rule(data, "read as a core reset ends"),
+              $sformatf("fetch of a read accepted as a core reset ends gives %h %h", status, data));
+      end
+      ring_settle();
+      wait_idle();
+    end
+    for (int k = 0; k < 4; k++) begin
+      logic [55:0] back;
+      bit lost;
+      table_name(k + 50, 8'($urandom));
+      ring_reset(ring_reset_ns());
+      repeat (k) @(negedge ring_clk);
+      ring_access(ring_pack(4'd0, OP_READ, REG_BS_TABLE, 32'h0), back, lost);
+      check(lost || back[55:48] == RS_ACCEPTED, $sformatf("read right after a ring reset gives %h", back));
+      if (!lost) begin
+        node_access(OP_FETCH, REG_BS_TABLE, 32'h0, status, data);
+        check(status == RS_DATA && table_rule(data, "read right after a ring reset"),
+              $sformatf("fetch after a read right after a ring reset gives %h %h", status, data));
+      end
+      ring_settle();
+    end
+
+    // no entry changed through the resets, and a start still matches the model
+    table_expect_all("after the resets");
+    apply_config();
+    flush_links();
+    send_frame_data(1, 3'(scene_frame_id[1]));
+    expect_scene_result(1);
+    send_start(scene_start[1]);
+    wait_results(results_seen + 1, start_limit());
+  endtask
+
+  // reads swept across the edges of every prediction pass of several starts, with a
+  // whole-table read-back and 1.0-style write-backs in the cycles between them
+  localparam int SWEEP_LO = -3;
+  localparam int SWEEP_HI = 25;
+
+  bit sweep_rise [SWEEP_LO:SWEEP_HI];
+  bit sweep_fall [SWEEP_LO:SWEEP_HI];
+  string sweep_trace = "";
+
+  // the ring_clk edge, at least nine ring cycles ahead, that samples a status byte nearest
+  // to an offset of the window that is not swept yet
+  function automatic realtime sweep_pick(input realtime event_ns, input bit fall);
+    realtime best_ns;
+    realtime first_ns;
+    int first;
+    best_ns = 0;
+    first_ns = ring_edge_ns + 9.0 * ring_ns;
+    first = 0;
+    if (event_ns + real'(SWEEP_LO - 1) * clk_ns > first_ns)
+      first = int'($floor((event_ns + real'(SWEEP_LO - 1) * clk_ns - first_ns) / ring_ns));
+    for (int m = first; m < first + 20; m++) begin
+      realtime t;
+      int offset;
+      t = first_ns + m * ring_ns;
+      offset = $floor((t - event_ns) / clk_ns);
+      if (offset > SWEEP_HI)
+        break;
+      if (offset < SWEEP_LO)
+        continue;
+      if (best_ns == 0)
+        best_ns = t;
+      if (fall ? !sweep_fall[offset] : !sweep_rise[offset])
+        return t;
+    end
+    return best_ns;
+  endfunction
+
+  task automatic test_bs_sweep();
+    localparam int STARTS = 8;
+    int walk_cycles;
+    int iteration_cycles;
+    int fall_cycles;
+    int entry;
+    int step;
+    int rounds;
+    realtime round_ns;
+    realtime taken_ns;
+    logic [31:0] data;
+    bit weight;
+    realtime sampled_ns;
+
+    watchdog_ns = 8000000.0;
+    // ring_clk at six clk cycles keeps the offset of every sampling edge from clk edges fixed
+    ring_ns = 6.0 * clk_ns;
+    load_scene("workload");
+    bring_up();
+    table_clear();
+    table_note_config();
+    send_frame_data(0, 3'(scene_frame_id[0]));
+    walk_cycles = 4096 * (4 / lanes);
+    iteration_cycles = 1264 + walk_cycles;
+    fall_cycles = walk_cycles + 24;
+
+    entry = 0;
+    step = 0;
+    rounds = 0;
+    round_ns = $realtime;
+    table_name(entry, 8'($urandom));
+    for (int s = 0; s < STARTS; s++) begin
+      realtime start_ns;
+      realtime events_ns [0:7];
+      int seen_before;
+
+      // the start's accept edge moves by one clk cycle against ring_clk from start to start
+      @(posedge ring_clk);
+      repeat (s % 6 + 1) @(posedge clk);
+      start_ns = $realtime + 12.0 * ring_ns;
+      seen_before = results_seen;
+      expect_record(0, retag(scene_start[0], 3'(scene_frame_id[0]), 4'(s), s == STARTS - 1));
+      fork
+        begin
+          while ($realtime < start_ns - 1.5 * clk_ns)
+            @(posedge clk);
+          send_start(retag(scene_start[0], 3'(scene_frame_id[0]), 4'(s), s == STARTS - 1));
+        end
+        table_read_at(sweep_pick(start_ns, 1'b0), "swept around an accept", sampled_ns, data, weight);
+      join
+      taken_ns = start_taken_ns;
+      check(taken_ns > start_ns - 1.0 && taken_ns < start_ns + 1.0,
+            $sformatf("start %0d taken at %0.2f ns, planned at %0.2f ns", s, taken_ns, start_ns));
+      begin
+        int offset;
+        offset = $floor((sampled_ns - taken_ns) / clk_ns);
+        if (offset >= SWEEP_LO && offset <= SWEEP_HI)
+          sweep_rise[offset] = 1'b1;
+        sweep_trace = {sweep_trace, $sformatf(" r%0d%s", offset, weight ? "w" : "h")};
+      end
+
+      // pass edges at fixed distances from the accept
+      for (int i = 0; i < 4; i++) begin
+        events_ns[2 * i] = taken_ns + real'(i * iteration_cycles) * clk_ns;
+        events_ns[2 * i + 1] = taken_ns + real'(i * iteration_cycles + fall_cycles) * clk_ns;
+      end
+
+      for (int e = 1; e < 8; e++) begin
+        realtime target_ns;
+        bit fall;
+        int offset;
+        fall = e % 2;
+
+        // read-back and write-backs until the swept read is due
+        target_ns = 0;
+        while (1) begin
+          target_ns = sweep_pick(events_ns[e], fall);
+          if ($realtime + 70.0 * ring_ns > target_ns)
+            break;
+          step++;
+          if (step % 8 == 0) begin
+            int other;
+            logic [31:0] back;
+            // 1.0 save and restore: an ordinary write, a read and the read value written back
+            other = step % 64 == 0 ? 8'h2a : $urandom_range(63);
+            table_write({18'h0, 6'(other), table_weight[other]});
+            table_read("after an ordinary write", back, weight);
+            reg_write(REG_BS_TABLE, back);
+            table_named = other;
+            table_low = back[7:0];
+            table_name(entry, 8'($urandom));
+          end else begin
+            realtime read_ns;
+            bit idle;
+            read_ns = $realtime;
+            table_read("in a start", data, weight);
+            // a read well inside the gap between two passes finds the geometry unit idle
+            idle = 1'b0;
+            for (int i = 0; i < 3; i++)
+              if (read_ns > events_ns[2 * i + 1] + 80.0 * clk_ns && read_ns + 20.0 * ring_ns < events_ns[2 * i + 2] - 10.0 * clk_ns)
+                idle = 1'b1;
+            if (idle)
+              check(weight, $sformatf("BS_TABLE reads %h between two passes", data));
+            if (weight) begin
+              entry = (entry + 1) % 64;
+              if (entry == 0) begin
+                rounds++;
+                if (rounds == 1)
+                  $display("whole table read back in %0.1f us, %0d reads, %0d with bit 15 set",
+                           ($realtime - round_ns) / 1000.0, table_reads, table_held);
+              end
+              table_name(entry, 8'($urandom));
+            end
+          end
+        end
+
+        table_read_at(target_ns, fall ? "swept around a pass end" : "swept around a pass start", sampled_ns, data, weight);
+        offset = $floor((sampled_ns - events_ns[e]) / clk_ns);
+        if (offset >= SWEEP_LO && offset <= SWEEP_HI) begin
+          if (fall)
+            sweep_fall[offset] = 1'b1;
+          else
+            sweep_rise[offset] = 1'b1;
+        end
+        sweep_trace = {sweep_trace, $sformatf(" %s%0d%s", fall ? "f" : "r", offset, weight ? "w" : "h")};
+      end
+      wait_results(seen_before + 1, start_limit());
+    end
+
+    $display("swept reads (r start, f end, offset in clk cycles, w weight, h held):%s", sweep_trace);
+    for (int k = SWEEP_LO; k <= SWEEP_HI; k++) begin
+      check(sweep_rise[k], $sformatf("no read at offset %0d of a pass start", k));
+      check(sweep_fall[k], $sformatf("no read at offset %0d of a pass end", k));
+    end
+    check(rounds > 0, $sformatf("whole table not read back during %0d starts", STARTS));
+    for (int i = 0; i < 64; i++)
+      check(table_seen[i], $sformatf("entry %0d never read with its weight", i));
+    $display("%0d reads of BS_TABLE, %0d with bit 15 set", table_reads, table_held);
+
+    // the table as loaded
+    table_expect_all("after the swept starts");
+  endtask
+
+
   // fail log with the stuck-at bits of the bist_faults run. T0 word 5 bit 62
   // stuck at 0 fails alone, T0 word 100 bits 16 and 40 and T1 word 200 bits
   // 40 and 41 stuck at 0 fail as pairs, T1 word 300 bits 45 to 47 stuck at 1
@@ -1838,6 +2303,8 @@
       "bist":        test_bist();
       "frames":      test_frames();
       "bist_faults": test_bist_faults();
+      "bs_table":    test_bs_table();
+      "bs_sweep":    test_bs_sweep();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
