module rsm_gn_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         done,

  output logic [7:0]   sw_rd,
  output logic [8:0]   sw_addr,
  input  logic [127:0] sw_data,

  output logic         meas_rd_en,
  output logic [8:0]   meas_rd_addr,
  input  logic [31:0]  meas_rd_data,

  output logic [287:0] acc_a,
  output logic [143:0] acc_g,
  output logic [47:0]  acc_e
);

  // product n multiplies term LEFT[n] by term RIGHT[n], term 0 is e and term k is J_k
  localparam int PRODUCTS = 10;
  localparam int LEFT [PRODUCTS] = '{1, 1, 1, 2, 2, 3, 1, 2, 3, 0};
  localparam int RIGHT [PRODUCTS] = '{1, 2, 3, 2, 3, 3, 0, 0, 0, 0};

  // 1,024 products below 2^32 in magnitude stay within 43 bits signed, so the sums are kept
  // in 43 bits and sign-extended to the 48-bit outputs
  localparam int SUM_BITS = 43;

  logic               fetch_active;
  logic [9:0]         fetch_index;
  logic               fetch_next_active;
  logic [9:0]         fetch_next_index;
  logic               request_last;

  logic               wait_valid;
  logic               wait_odd;
  logic               wait_last;
  logic               arrive_valid;
  logic               arrive_odd;
  logic               arrive_last;
  logic               capture_valid;
  logic               capture_last;
  logic               diff_valid;
  logic               diff_last;
  logic               product_valid;
  logic               product_last;
  logic               pipe_busy;

  logic [15:0]        meas_odd;
  logic [15:0]        capture_meas;
  logic [15:0]        capture_map [4];
  logic signed [16:0] term [4];
  logic signed [33:0] product [PRODUCTS];
  logic signed [SUM_BITS-1:0] sum [PRODUCTS];

  // clock gates
  logic gclk_pipe;
  logic gclk_sum;

  assign pipe_busy = fetch_active | (|sw_rd) | wait_valid | arrive_valid | capture_valid | diff_valid;

  rsm_clock_gate u_gate_pipe (
    .clk     (clk),
    .en      (start | pipe_busy),
    .test_en (scan_en),
    .gclk    (gclk_pipe)
  );

  rsm_clock_gate u_gate_sum (
    .clk     (clk),
    .en      (start | product_valid),
    .test_en (scan_en),
    .gclk    (gclk_sum)
  );

  // bin counter, one cycle ahead of the bank reads
  assign fetch_next_active = start | (fetch_active && fetch_index != 10'd1023);
  assign fetch_next_index = start ? 10'd0 : fetch_index + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      meas_rd_en <= 1'b0;
      sw_rd <= '0;
    end else begin
      fetch_active <= fetch_next_active;
      meas_rd_en <= fetch_next_active & ~fetch_next_index[0];
      if (!fetch_active) begin
        sw_rd <= 8'h00;
      end else if (fetch_index[0]) begin
        sw_rd <= 8'hAA;
      end else begin
        sw_rd <= 8'h55;
      end
    end
  end

  always_ff @(posedge gclk_pipe) begin
    fetch_index <= fetch_next_index;
    meas_rd_addr <= fetch_next_index[9:1];
    sw_addr <= fetch_index[9:1];
    request_last <= fetch_index == 10'd1023;
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      arrive_valid <= 1'b0;
      capture_valid <= 1'b0;
      diff_valid <= 1'b0;
      product_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      wait_valid <= |sw_rd;
      arrive_valid <= wait_valid;
      capture_valid <= arrive_valid;
      diff_valid <= capture_valid;
      product_valid <= diff_valid;
      done <= product_valid & product_last;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    wait_odd <= sw_rd[1];
    wait_last <= request_last;
    arrive_odd <= wait_odd;
    arrive_last <= wait_last;
    capture_last <= arrive_last;
    diff_last <= capture_last;
    product_last <= diff_last;
  end

  // capture, the odd bin's measured value comes from the word read for the even bin
  always_ff @(posedge gclk_pipe) begin
    meas_odd <= meas_rd_data[31:16];
    capture_meas <= arrive_odd ? meas_odd : meas_rd_data[15:0];
    for (int k = 0; k < 4; k++) begin
      capture_map[k] <= arrive_odd ? sw_data[32*k + 16 +: 16] : sw_data[32*k +: 16];
    end
  end

  // residual and differences
  always_ff @(posedge gclk_pipe) begin
    term[0] <= $signed({1'b0, capture_meas}) - $signed({1'b0, capture_map[0]});
    for (int k = 1; k < 4; k++) begin
      term[k] <= $signed({1'b0, capture_map[k]}) - $signed({1'b0, capture_map[0]});
    end
  end

  // products
  always_ff @(posedge gclk_pipe) begin
    for (int n = 0; n < PRODUCTS; n++) begin
      product[n] <= term[LEFT[n]] * term[RIGHT[n]];
    end
  end

  // sums
  always_ff @(posedge gclk_sum) begin
    for (int n = 0; n < PRODUCTS; n++) begin
      if (start) begin
        sum[n] <= '0;
      end else begin
        sum[n] <= sum[n] + SUM_BITS'(product[n]);
      end
    end
  end

  for (genvar n = 0; n < 6; n++) begin : g_acc_a
    assign acc_a[48*n +: 48] = 48'(sum[n]);
  end

  for (genvar n = 0; n < 3; n++) begin : g_acc_g
    assign acc_g[48*n +: 48] = 48'(sum[6 + n]);
  end

  assign acc_e = 48'(sum[9]);

  /* verilator lint_off SYNCASYNCNET */
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(start && (pipe_busy || product_valid)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
