--- a/tb/rsm_tb.sv
+++ b/tb/rsm_tb.sv
@@ -10,6 +10,9 @@
   localparam logic [7:0] REG_ITER_LAST     = 8'h04;
   localparam logic [7:0] REG_ITER_MAX      = 8'h05;
   localparam logic [7:0] REG_CYCLES        = 8'h06;
+  localparam logic [7:0] REG_SPACING       = 8'h0a;
+  localparam logic [7:0] REG_DET_FLOOR     = 8'h16;
+  localparam logic [7:0] REG_STEP_LIMIT    = 8'h17;
   localparam logic [7:0] REG_BS_TABLE      = 8'h18;
   localparam logic [7:0] REG_BIST_CTRL     = 8'h20;
   localparam logic [7:0] REG_BIST_STATUS   = 8'h21;
@@ -1557,6 +1560,179 @@
   endtask
 
 
+  // the copy of an executed frame: done header, status byte, fetched data in bytes 2 to 5
+  function automatic logic [55:0] ring_done(input logic [55:0] frame, input logic [7:0] status,
+                                            input logic [31:0] data);
+    return {status, data, frame[15:8], 4'd0, OP_DONE, frame[1:0]};
+  endfunction
+
+  function automatic logic [55:0] ring_kept(input logic [55:0] frame, input logic [7:0] status);
+    return ring_done(frame, status, frame[47:16]);
+  endfunction
+
+  // two frames, the second after gap idle cycles, once earlier handshakes have ended. The first
+  // byte goes out on the first ring_clk falling edge after a clk edge, so that repeats meet the
+  // handshake in one phase.
+  task automatic ring_pair(input logic [55:0] first, input int gap, input logic [55:0] second,
+                           output logic [55:0] first_back, output logic [55:0] second_back);
+    repeat (32) @(posedge clk);
+    ring_returned.delete();
+    ring_put(first);
+    repeat (gap - 1) @(negedge ring_clk);
+    ring_put(second);
+    repeat (4) @(posedge ring_clk);
+    first_back = '0;
+    second_back = '0;
+    check(ring_returned.size() == 2, $sformatf("%0d of 2 frames returned with a gap of %0d", ring_returned.size(), gap));
+    if (ring_returned.size() == 2) begin
+      first_back = ring_returned[0];
+      second_back = ring_returned[1];
+    end
+  endtask
+
+  task automatic test_fetch_hold();
+    logic [55:0] sent [0:3];
+    logic [55:0] read_spacing;
+    logic [55:0] fetch_spacing;
+    logic [55:0] first_back;
+    logic [55:0] second_back;
+    logic [31:0] data;
+    logic [7:0] status;
+    int data_gap;
+    int busy_reads;
+    int busy_writes;
+    bit read_taken;
+    bit write_taken;
+    real run_ring_ns;
+    watchdog_ns = $realtime + 2000000.0;
+    power_on();
+    read_id();
+    wait_idle();
+    run_ring_ns = ring_ns;
+    read_spacing = ring_pack(4'd0, OP_READ, REG_SPACING, 32'h0);
+    fetch_spacing = ring_pack(4'd0, OP_FETCH, REG_SPACING, 32'h0);
+
+    // a write after a completed read leaves the result for the fetch
+    sent[0] = ring_pack(4'd0, OP_WRITE, REG_SPACING, 32'h1234);
+    sent[1] = read_spacing;
+    sent[2] = ring_pack(4'd0, OP_WRITE, REG_STEP_LIMIT, 32'h55);
+    sent[3] = fetch_spacing;
+    ring_returned.delete();
+    ring_put(sent[0]);
+    ring_put(sent[1]);
+    repeat (19) @(negedge ring_clk);
+    ring_put(sent[2]);
+    ring_put(sent[3]);
+    repeat (4) @(posedge ring_clk);
+    check(ring_returned.size() == 4, $sformatf("%0d of 4 frames returned", ring_returned.size()));
+    if (ring_returned.size() == 4) begin
+      for (int i = 0; i < 3; i++)
+        check(ring_returned[i] == ring_kept(sent[i], RS_ACCEPTED),
+              $sformatf("frame %0d %h returned as %h", i, sent[i], ring_returned[i]));
+      check(ring_returned[3] == ring_done(sent[3], RS_DATA, 32'h1234),
+            $sformatf("fetch after a write that followed a completed read returned %h, expected %h",
+                      ring_returned[3], ring_done(sent[3], RS_DATA, 32'h1234)));
+    end
+    node_access(OP_FETCH, REG_SPACING, 32'h0, status, data);
+    check(status == RS_ERROR && data == 0, $sformatf("second fetch gives %h %h", status, data));
+    reg_expect(REG_STEP_LIMIT, 32'hffffffff, 32'h55);
+
+    // the same with the write at the minimum gap after the read
+    sent[1] = ring_pack(4'd0, OP_WRITE, REG_STEP_LIMIT, 32'h66);
+    ring_returned.delete();
+    ring_put(read_spacing);
+    ring_put(sent[1]);
+    ring_put(fetch_spacing);
+    repeat (4) @(posedge ring_clk);
+    check(ring_returned.size() == 3, $sformatf("%0d of 3 frames returned", ring_returned.size()));
+    if (ring_returned.size() == 3) begin
+      check(ring_returned[0] == ring_kept(read_spacing, RS_ACCEPTED) &&
+            ring_returned[1] == ring_kept(sent[1], RS_ACCEPTED),
+            $sformatf("read and write at the minimum gap returned %h and %h", ring_returned[0], ring_returned[1]));
+      check(ring_returned[2] == ring_done(fetch_spacing, RS_DATA, 32'h1234),
+            $sformatf("fetch after a read and a write at the minimum gap returned %h", ring_returned[2]));
+    end
+    reg_expect(REG_STEP_LIMIT, 32'hffffffff, 32'h66);
+
+    // Run the ring at 1 ns so that the end of a read's handshake, while ack falls back through
+    // the synchronizers, outlasts a frame sent just after the read completes. At the functional
+    // clocks the handshake ends first and nothing is answered BUSY.
+    ring_ns = 1.0;
+    repeat (8) @(posedge ring_clk);
+
+    // smallest gap at which a fetch after a read finds it completed
+    data_gap = 0;
+    for (int gap = 1; gap < 400 && data_gap == 0; gap++) begin
+      ring_pair(read_spacing, gap, fetch_spacing, first_back, second_back);
+      check(first_back == ring_kept(read_spacing, RS_ACCEPTED), $sformatf("read returned %h", first_back));
+      if (second_back == ring_done(fetch_spacing, RS_DATA, 32'h1234))
+        data_gap = gap;
+      else
+        check(second_back == ring_done(fetch_spacing, RS_ERROR, 32'h0),
+              $sformatf("fetch %0d cycles after a read returned %h", gap, second_back));
+    end
+    check(data_gap != 0, "no fetch after a read returned data");
+    $display("fetch finds the read completed from a gap of %0d ring cycles", data_gap);
+
+    // Reads and writes that follow the completed read closely are answered BUSY until its
+    // handshake ends. The first gap is two cycles past the fetch's, so the result is held when
+    // byte 2 arrives in every phase.
+    busy_reads = 0;
+    busy_writes = 0;
+    read_taken = 1'b0;
+    write_taken = 1'b0;
+    for (int gap = data_gap + 2; gap < data_gap + 400 && !(read_taken && write_taken); gap++) begin
+      logic [55:0] second;
+      bit write;
+      bit busy;
+      string access;
+      write = gap % 2;
+      if (write) begin
+        second = ring_pack(4'd0, OP_WRITE, REG_DET_FLOOR, 32'h00c0ffee);
+        access = "write";
+      end else begin
+        second = ring_pack(4'd0, OP_READ, REG_STEP_LIMIT, 32'h0);
+        access = "read";
+      end
+      ring_pair(read_spacing, gap, second, first_back, second_back);
+      check(first_back == ring_kept(read_spacing, RS_ACCEPTED), $sformatf("read returned %h", first_back));
+      busy = (second_back == ring_kept(second, RS_BUSY));
+      check(busy || second_back == ring_kept(second, RS_ACCEPTED),
+            $sformatf("frame %0d cycles after a completed read returned %h", gap, second_back));
+
+      // only an accepted read replaces the held result
+      repeat (32) @(posedge clk);
+      node_access(OP_FETCH, REG_SPACING, 32'h0, status, data);
+      if (!write && !busy)
+        check(status == RS_DATA && data == 32'h66,
+              $sformatf("fetch after a read of STEP_LIMIT accepted at a gap of %0d gives %h %h", gap, status, data));
+      else
+        check(status == RS_DATA && data == 32'h1234,
+              $sformatf("fetch after a %s answered %h at a gap of %0d gives %h %h, expected DATA with 00001234",
+                        access, second_back[55:48], gap, status, data));
+      node_access(OP_FETCH, REG_SPACING, 32'h0, status, data);
+      check(status == RS_ERROR && data == 0, $sformatf("second fetch at a gap of %0d gives %h %h", gap, status, data));
+
+      if (write) begin
+        reg_expect(REG_DET_FLOOR, 32'hffffffff, busy ? 32'h1 : 32'h00c0ffee);
+        if (!busy)
+          reg_write(REG_DET_FLOOR, 32'h1);
+      end
+      busy_reads += int'(busy && !write);
+      busy_writes += int'(busy && write);
+      read_taken |= !busy && !write;
+      write_taken |= !busy && write;
+    end
+    $display("%0d reads and %0d writes answered BUSY with a read result held", busy_reads, busy_writes);
+    check(busy_reads > 0 && busy_writes > 0, "no read or no write met the end of a completed read's handshake");
+    check(read_taken && write_taken, "reads and writes still answered BUSY long after a completed read");
+
+    ring_ns = run_ring_ns;
+    repeat (4) @(posedge ring_clk);
+    reg_expect(REG_SPACING, 32'hffffffff, 32'h1234);
+  endtask
+
+
   // backscatter table as the bench expects it
   logic [7:0] table_weight [0:63];
   bit         table_loaded [0:63];
@@ -2299,7 +2475,11 @@
       "stalls":      test_stalls();
       "converge":    test_converge();
       "resets":      test_resets();
-      "ring":        test_ring();
+      "ring": begin
+        test_ring();
+        test_fetch_hold();
+      end
+      "fetch_hold":  test_fetch_hold();
       "bist":        test_bist();
       "frames":      test_frames();
       "bist_faults": test_bist_faults();
