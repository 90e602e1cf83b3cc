diff -ru a/rtl/rsm.sv b/rtl/rsm.sv
--- a/rtl/rsm.sv
+++ b/rtl/rsm.sv
@@ -86,6 +86,9 @@
   logic         bs_wr_en;
   logic [5:0]   bs_wr_addr;
   logic [7:0]   bs_wr_data;
+  logic         bs_lookup;
+  logic [7:0]   bs_rd_weight;
+  logic         bs_rd_hit;
   logic         bist_start;
   logic [1:0]   bist_background;
   logic         log_clear;
@@ -165,6 +168,9 @@
     .bs_wr_en          (bs_wr_en),
     .bs_wr_addr        (bs_wr_addr),
     .bs_wr_data        (bs_wr_data),
+    .bs_lookup         (bs_lookup),
+    .bs_rd_weight      (bs_rd_weight),
+    .bs_rd_hit         (bs_rd_hit),
     .bist_start        (bist_start),
     .bist_background   (bist_background),
     .log_clear         (log_clear),
@@ -499,6 +505,9 @@
     .bs_wr_en    (bs_wr_en),
     .bs_wr_addr  (bs_wr_addr),
     .bs_wr_data  (bs_wr_data),
+    .bs_lookup   (bs_lookup),
+    .bs_rd_weight(bs_rd_weight),
+    .bs_rd_hit   (bs_rd_hit),
     .start       (geo_start),
     .pose        (seq_pose),
     .vel         (seq_vel),
diff -ru a/rtl/rsm_geometry.sv b/rtl/rsm_geometry.sv
--- a/rtl/rsm_geometry.sv
+++ b/rtl/rsm_geometry.sv
@@ -12,6 +12,9 @@
   input  logic         bs_wr_en,
   input  logic [5:0]   bs_wr_addr,
   input  logic [7:0]   bs_wr_data,
+  input  logic         bs_lookup,
+  output logic [7:0]   bs_rd_weight,
+  output logic         bs_rd_hit,
 
   input  logic         start,
   input  logic [71:0]  pose,
@@ -68,9 +71,11 @@
   // datapath clock
   logic gclk;
 
+  // A BS_TABLE read in its pending cycle opens the gate for one cycle, so that the select
+  // register can load the named entry's select (table lookup below).
   rsm_clock_gate u_gate (
     .clk     (clk),
-    .en      (busy || start),
+    .en      (busy || start || bs_lookup),
     .test_en (scan_en),
     .gclk    (gclk)
   );
@@ -618,6 +623,14 @@
     lit19 <= !dead[18] && (facing18 > 23'sd0);
   end
 
+  // The read-back takes the table lookup only while no pass runs: the select register then
+  // loads the one-hot select of the entry that the last BS_TABLE write named. A pass's first
+  // posts reach the select register many cycles after its accept, so a lookup in the accept
+  // cycle weights no post.
+  logic lookup;
+
+  assign lookup = bs_lookup && !busy;
+
   // incidence index, decoded so that each select drives one entry
   /* verilator lint_off UNUSEDSIGNAL */
   logic [21:0] cosine;
@@ -630,7 +643,7 @@
 
   always_ff @(posedge gclk) begin
     for (int e = 0; e < 64; e++) begin
-      select20[e] <= lit19 && (index == 6'(e));
+      select20[e] <= lookup ? (bs_wr_addr == 6'(e)) : (lit19 && (index == 6'(e)));
     end
   end
 
@@ -669,4 +682,9 @@
     post_data <= {inverse[20], uz[20], uy[20], ux[20], doppler[20], range[20], weight, walk[LAST-1]};
   end
 
+  // read-back: the lookup's weight, and whether the select register holds the named entry's
+  // select (it holds at most one set bit once the read's pending edge has loaded it)
+  assign bs_rd_weight = weight;
+  assign bs_rd_hit = select20[bs_wr_addr];
+
 endmodule
diff -ru a/rtl/rsm_regfile.sv b/rtl/rsm_regfile.sv
--- a/rtl/rsm_regfile.sv
+++ b/rtl/rsm_regfile.sv
@@ -27,6 +27,9 @@
   output logic         bs_wr_en,
   output logic [5:0]   bs_wr_addr,
   output logic [7:0]   bs_wr_data,
+  output logic         bs_lookup,
+  input  logic [7:0]   bs_rd_weight,
+  input  logic         bs_rd_hit,
   output logic         bist_start,
   output logic [1:0]   bist_background,
   output logic         log_clear,
@@ -77,7 +80,7 @@
   localparam logic [7:0] ADDR_BIST_STATUS   = 8'h21;
   localparam logic [3:0] PAGE_BIST_LOG      = 4'h3;
 
-  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h02, 8'(LANES)};
 
   // request crossing from ring_clk
   logic req_sync;
@@ -201,7 +204,7 @@
         bist_background <= access_wdata[1:0];
       end
 
-      bs_wr_en <= write_bs_table;
+      bs_wr_en <= write_bs_table & ~access_wdata[14];
     end
   end
 
@@ -510,6 +513,11 @@
   assign bs_wr_addr = bs_value[13:8];
   assign bs_wr_data = bs_value[7:0];
 
+  // A BS_TABLE read asks the geometry unit's table lookup for the named entry in its pending
+  // cycle, and captures the lookup's weight in its perform cycle. Bit 15 tells that a pass held
+  // the lookup; bits 7:0 are then those of the last value written, as release 1.0 returns them.
+  assign bs_lookup = pending & ~access_write & (access_addr == ADDR_BS_TABLE);
+
   // read path
   logic        log_clk;
   logic [31:0] log_word;
@@ -554,7 +562,7 @@
       ADDR_STEP3_Z:       read_value = {16'd0, cfg_step[143:128]};
       ADDR_DET_FLOOR:     read_value = cfg_det_floor;
       ADDR_STEP_LIMIT:    read_value = {16'd0, cfg_step_limit};
-      ADDR_BS_TABLE:      read_value = {18'd0, bs_value};
+      ADDR_BS_TABLE:      read_value = {16'd0, ~bs_rd_hit, 1'b0, bs_value[13:8], bs_rd_hit ? bs_rd_weight : bs_value[7:0]};
       ADDR_BIST_CTRL:     read_value = {30'd0, bist_background};
       ADDR_BIST_STATUS:   read_value = {25'd0, bist_fail, bist_busy, log_overflow, log_count};
       default: begin
@@ -582,4 +590,11 @@
 
   assign rdata = read_hold;
 
+  // The named entry and the table stay still from the cycle before a read's capture to the
+  // capture, because their paths into the read hold are timed over two cycles.
+  /* verilator lint_off SYNCASYNCNET */
+  a_table_still: assert property (@(posedge clk) disable iff (!rst_n)
+    !((pending || perform) && !access_write && (write_bs_table || bs_wr_en)));
+  /* verilator lint_on SYNCASYNCNET */
+
 endmodule
