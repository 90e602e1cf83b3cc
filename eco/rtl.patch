diff -ru a/rtl/rsm.sv b/rtl/rsm.sv
--- a/rtl/rsm.sv
+++ b/rtl/rsm.sv
@@ -86,6 +86,7 @@
   logic         bs_wr_en;
   logic [5:0]   bs_wr_addr;
   logic [7:0]   bs_wr_data;
+  logic [7:0]   bs_rd_data;
   logic         bist_start;
   logic [1:0]   bist_background;
   logic         log_clear;
@@ -165,6 +166,7 @@
     .bs_wr_en          (bs_wr_en),
     .bs_wr_addr        (bs_wr_addr),
     .bs_wr_data        (bs_wr_data),
+    .bs_rd_data        (bs_rd_data),
     .bist_start        (bist_start),
     .bist_background   (bist_background),
     .log_clear         (log_clear),
@@ -499,6 +501,7 @@
     .bs_wr_en    (bs_wr_en),
     .bs_wr_addr  (bs_wr_addr),
     .bs_wr_data  (bs_wr_data),
+    .bs_rd_data  (bs_rd_data),
     .start       (geo_start),
     .pose        (seq_pose),
     .vel         (seq_vel),
diff -ru a/rtl/rsm_geometry.sv b/rtl/rsm_geometry.sv
--- a/rtl/rsm_geometry.sv
+++ b/rtl/rsm_geometry.sv
@@ -12,6 +12,7 @@
   input  logic         bs_wr_en,
   input  logic [5:0]   bs_wr_addr,
   input  logic [7:0]   bs_wr_data,
+  output logic [7:0]   bs_rd_data,
 
   input  logic         start,
   input  logic [71:0]  pose,
@@ -655,6 +656,9 @@
     assign table_bits[8*e +: 8] = entry;
   end
 
+  // read-back of the entry that the last write named
+  assign bs_rd_data = table_bits[8*bs_wr_addr +: 8];
+
   // post bus
   logic [7:0] weight;
 
diff -ru a/rtl/rsm_regfile.sv b/rtl/rsm_regfile.sv
--- a/rtl/rsm_regfile.sv
+++ b/rtl/rsm_regfile.sv
@@ -27,6 +27,7 @@
   output logic         bs_wr_en,
   output logic [5:0]   bs_wr_addr,
   output logic [7:0]   bs_wr_data,
+  input  logic [7:0]   bs_rd_data,
   output logic         bist_start,
   output logic [1:0]   bist_background,
   output logic         log_clear,
@@ -77,7 +78,7 @@
   localparam logic [7:0] ADDR_BIST_STATUS   = 8'h21;
   localparam logic [3:0] PAGE_BIST_LOG      = 4'h3;
 
-  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h02, 8'(LANES)};
 
   // request crossing from ring_clk
   logic req_sync;
@@ -201,7 +202,7 @@
         bist_background <= access_wdata[1:0];
       end
 
-      bs_wr_en <= write_bs_table;
+      bs_wr_en <= write_bs_table & ~access_wdata[14];
     end
   end
 
@@ -554,7 +555,7 @@
       ADDR_STEP3_Z:       read_value = {16'd0, cfg_step[143:128]};
       ADDR_DET_FLOOR:     read_value = cfg_det_floor;
       ADDR_STEP_LIMIT:    read_value = {16'd0, cfg_step_limit};
-      ADDR_BS_TABLE:      read_value = {18'd0, bs_value};
+      ADDR_BS_TABLE:      read_value = {18'd0, bs_value[13:8], bs_rd_data};
       ADDR_BIST_CTRL:     read_value = {30'd0, bist_background};
       ADDR_BIST_STATUS:   read_value = {25'd0, bist_fail, bist_busy, log_overflow, log_count};
       default: begin
@@ -582,4 +583,11 @@
 
   assign rdata = read_hold;
 
+  // The backscatter value and table stay still from the cycle before a read's capture to
+  // the capture, because their read-back paths into the read hold are timed over two cycles.
+  /* verilator lint_off SYNCASYNCNET */
+  a_table_still: assert property (@(posedge clk) disable iff (!rst_n)
+    !((pending || perform) && !access_write && (write_bs_table || bs_wr_en)));
+  /* verilator lint_on SYNCASYNCNET */
+
 endmodule
