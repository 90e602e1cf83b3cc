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

  // Keep the low part of a sum within 17 bits. The zero bin after the last bin has carry-save
  // words that are zero only below bit 17, and above it they would leave a carry behind.
  localparam int LOW_BITS = 17;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;

  // minus the sum of 2^(17 + 2k) over the nine Booth rows, modulo 2^43
  localparam logic [SUM_BITS-1:0] BOOTH_OFFSET = 43'h7FD_5556_0000;

  logic               fetch_active;
  logic [9:0]         fetch_index;
  logic               fetch_next_active;
  logic [9:0]         fetch_next_index;
  logic               request_last;

  logic               wait_valid;
  logic               wait_odd;
  logic               wait_row_odd;
  logic               wait_last;
  logic               arrive_valid;
  logic               arrive_odd;
  logic               arrive_row_odd;
  logic               arrive_last;
  logic               capture_valid;
  logic               capture_last;
  logic               operand_valid;
  logic               operand_last;
  logic               partial_valid;
  logic               partial_last;
  logic               flush;
  logic               pipe_busy;

  logic [15:0]        meas_odd;
  logic [15:0]        capture_meas;
  // packed, since synthesis folds an unpacked array into 32-bit words under other names
  logic [3:0][15:0]   capture_map;
  logic [15:0]        minuend [4];
  logic [SUM_BITS-1:0] sum [PRODUCTS];

  function automatic logic [SUM_BITS-1:0] carries(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // clock gates
  logic gclk_pipe;
  logic gclk_sum;

  assign pipe_busy = fetch_active | (|sw_rd) | wait_valid | arrive_valid | capture_valid | operand_valid
                   | partial_valid;

  rsm_clock_gate u_gate_pipe (
    .clk     (clk),
    .en      (start | pipe_busy),
    .test_en (scan_en),
    .gclk    (gclk_pipe)
  );

  rsm_clock_gate u_gate_sum (
    .clk     (clk),
    .en      (partial_valid | flush),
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
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      flush <= 1'b0;
      done <= 1'b0;
    end else begin
      wait_valid <= |sw_rd;
      arrive_valid <= wait_valid;
      capture_valid <= arrive_valid;
      operand_valid <= capture_valid;
      partial_valid <= operand_valid;
      flush <= partial_valid & partial_last;
      done <= flush;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    wait_odd <= sw_rd[1];
    wait_row_odd <= sw_addr[4];
    wait_last <= request_last;
    arrive_odd <= wait_odd;
    arrive_row_odd <= wait_row_odd;
    arrive_last <= wait_last;
    capture_last <= arrive_last;
    operand_last <= capture_last;
    partial_last <= operand_last;
  end

  // Capture, the odd bin's measured value comes from the word read for the even bin. Every
  // value is zero after the last bin, so that the pipeline then carries a bin with zero
  // products that takes the last low carry into the high sums. In odd Doppler rows map k is
  // read from the bank pair of map k + 1.
  always_ff @(posedge gclk_pipe) begin
    meas_odd <= meas_rd_data[31:16];
    if (!arrive_valid) begin
      capture_meas <= '0;
    end else if (arrive_odd) begin
      capture_meas <= meas_odd;
    end else begin
      capture_meas <= meas_rd_data[15:0];
    end
    for (int k = 0; k < 4; k++) begin
      if (!arrive_valid) begin
        capture_map[k] <= '0;
      end else if (arrive_row_odd) begin
        capture_map[k] <= sw_data[32*((k + 1) % 4) + 16*arrive_odd +: 16];
      end else begin
        capture_map[k] <= sw_data[32*k + 16*arrive_odd +: 16];
      end
    end
  end

  assign minuend[0] = capture_meas;
  assign minuend[1] = capture_map[1];
  assign minuend[2] = capture_map[2];
  assign minuend[3] = capture_map[3];

  // products in carry-save form
  for (genvar n = 0; n < PRODUCTS; n++) begin : g_product
    logic [SUM_BITS-1:0] partial_sum;
    logic [SUM_BITS-1:0] partial_carry;
    logic                load;
    logic [LOW_BITS-1:0] sum_low;
    logic [1:0]          low_carry;
    logic [HIGH_BITS-1:0] sum_high;

    if (LEFT[n] == RIGHT[n]) begin : g_square
      logic [15:0]         magnitude;
      logic [3:0]          digit [4];
      logic [SUM_BITS-1:0] row [4];
      logic [SUM_BITS-1:0] level_sum;
      logic [SUM_BITS-1:0] level_carry;

      // magnitude of the difference, which fits 16 bits
      always_ff @(posedge gclk_pipe) begin
        if (minuend[LEFT[n]] >= capture_map[0]) begin
          magnitude <= minuend[LEFT[n]] - capture_map[0];
        end else begin
          magnitude <= capture_map[0] - minuend[LEFT[n]];
        end
      end

      for (genvar i = 0; i < 4; i++) begin : g_digit
        assign digit[i] = magnitude[4*i +: 4];
      end

      // The digit squares lie side by side in one row. The doubled products of two digits
      // go in three rows at bits 5, 9 and 13, where they do not overlap.
      always_comb begin
        row[0] = '0;
        for (int i = 0; i < 4; i++) begin
          row[0][8*i +: 8] = 8'(digit[i]) * 8'(digit[i]);
        end
        row[1] = SUM_BITS'({8'(digit[2]) * 8'(digit[3]), 8'(digit[0]) * 8'(digit[3]),
                            8'(digit[0]) * 8'(digit[1])}) << 5;
        row[2] = SUM_BITS'({8'(digit[1]) * 8'(digit[3]), 8'(digit[0]) * 8'(digit[2])}) << 9;
        row[3] = SUM_BITS'(8'(digit[1]) * 8'(digit[2])) << 13;
      end

      // four rows to two
      assign level_sum = row[0] ^ row[1] ^ row[2];
      assign level_carry = carries(row[0], row[1], row[2]);

      always_ff @(posedge gclk_pipe) begin
        partial_sum <= level_sum ^ level_carry ^ row[3];
        partial_carry <= carries(level_sum, level_carry, row[3]);
      end
    end else begin : g_multiply
      logic                gclk_operand;
      logic signed [16:0]  left;
      logic signed [16:0]  right;
      logic [18:0]         recode;
      logic [SUM_BITS-1:0] row [11];
      logic [SUM_BITS-1:0] level1 [8];
      logic [SUM_BITS-1:0] level2 [6];
      logic [SUM_BITS-1:0] level3 [4];
      logic [SUM_BITS-1:0] level4 [3];

      // Every cross product keeps its own copy of both differences behind its own clock gate.
      // On a shared clock synthesis merges the copies, and the operand fan-out comes back.
      rsm_clock_gate u_gate_operand (
        .clk     (clk),
        .en      (capture_valid | operand_valid),
        .test_en (scan_en),
        .gclk    (gclk_operand)
      );

      always_ff @(posedge gclk_operand) begin
        left <= $signed({1'b0, minuend[LEFT[n]]}) - $signed({1'b0, capture_map[0]});
        right <= $signed({1'b0, minuend[RIGHT[n]]}) - $signed({1'b0, capture_map[0]});
      end

      // Radix-4 Booth rows of left recoded from right, with the negation ones in row 9. Each
      // row keeps its 18 bits with the sign bit inverted, and row 10 holds the constant that
      // turns the inverted sign bits back into sign extensions.
      assign recode = {right[16], right, 1'b0};

      always_comb begin
        row[9] = '0;
        row[10] = BOOTH_OFFSET;
        for (int k = 0; k < 9; k++) begin
          logic [2:0]  triple;
          logic [17:0] multiple;

          triple = recode[2*k +: 3];
          if (triple == 3'b011 || triple == 3'b100) begin
            multiple = {left, 1'b0};
          end else if (triple[1] != triple[0]) begin
            multiple = 18'(left);
          end else begin
            multiple = '0;
          end
          if (triple[2]) begin
            multiple = ~multiple;
          end
          row[k] = SUM_BITS'({~multiple[17], multiple[16:0]}) << (2*k);
          row[9][2*k] = triple[2];
        end
      end

      // eleven rows to two in five levels
      always_comb begin
        for (int i = 0; i < 3; i++) begin
          level1[2*i] = row[3*i] ^ row[3*i + 1] ^ row[3*i + 2];
          level1[2*i + 1] = carries(row[3*i], row[3*i + 1], row[3*i + 2]);
        end
        level1[6] = row[9];
        level1[7] = row[10];

        for (int i = 0; i < 2; i++) begin
          level2[2*i] = level1[3*i] ^ level1[3*i + 1] ^ level1[3*i + 2];
          level2[2*i + 1] = carries(level1[3*i], level1[3*i + 1], level1[3*i + 2]);
        end
        level2[4] = level1[6];
        level2[5] = level1[7];

        for (int i = 0; i < 2; i++) begin
          level3[2*i] = level2[3*i] ^ level2[3*i + 1] ^ level2[3*i + 2];
          level3[2*i + 1] = carries(level2[3*i], level2[3*i + 1], level2[3*i + 2]);
        end

        level4[0] = level3[0] ^ level3[1] ^ level3[2];
        level4[1] = carries(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
      end

      // Above bit 33 the sum word is all ones for every pair of operands, so only the low
      // bits are registered. Synthesis ties the constant bits off, and registers that hold
      // a one from every clock on would have no partner in the netlist.
      logic [33:0] product_sum;

      always_ff @(posedge gclk_pipe) begin
        product_sum <= 34'(level4[0] ^ level4[1] ^ level4[2]);
        partial_carry <= carries(level4[0], level4[1], level4[2]);
      end

      assign partial_sum = {{(SUM_BITS - 34){1'b1}}, product_sum};
    end

    // The first bin of a sweep is loaded instead of added. The flag is kept per product and
    // written as gates, so that synthesis cannot merge the copies into one flop for every sum bit.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= 1'b0;
      end else begin
        load <= start | (load & ~partial_valid);
      end
    end

    // The carry out of the low bits is added to the high bits one bin later, and the zero bin
    // after the last one adds the final carry.
    always_ff @(posedge gclk_sum) begin
      if (load) begin
        {low_carry, sum_low} <= (LOW_BITS + 2)'(partial_sum[LOW_BITS-1:0])
                              + (LOW_BITS + 2)'(partial_carry[LOW_BITS-1:0]);
        sum_high <= partial_sum[SUM_BITS-1:LOW_BITS] + partial_carry[SUM_BITS-1:LOW_BITS];
      end else begin
        {low_carry, sum_low} <= (LOW_BITS + 2)'(sum_low)
                              + (LOW_BITS + 2)'(partial_sum[LOW_BITS-1:0])
                              + (LOW_BITS + 2)'(partial_carry[LOW_BITS-1:0]);
        sum_high <= sum_high + partial_sum[SUM_BITS-1:LOW_BITS]
                  + partial_carry[SUM_BITS-1:LOW_BITS] + HIGH_BITS'(low_carry);
      end
    end

    assign sum[n] = {sum_high, sum_low};
  end

  for (genvar n = 0; n < 6; n++) begin : g_acc_a
    assign acc_a[48*n +: 48] = 48'($signed(sum[n]));
  end

  for (genvar n = 0; n < 3; n++) begin : g_acc_g
    assign acc_g[48*n +: 48] = 48'($signed(sum[6 + n]));
  end

  assign acc_e = 48'($signed(sum[9]));

  /* verilator lint_off SYNCASYNCNET */
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(start && (pipe_busy || flush)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
