module rsm_mbist_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_start,
  input  logic        bist_busy,
  input  logic        log_clear,

  input  logic        log_wr,
  input  logic [3:0]  log_macro,
  input  logic        log_port,
  input  logic [8:0]  log_addr,
  input  logic [63:0] log_fail,

  input  logic [3:0]  log_rd_index,
  output logic [31:0] log_rd_data,
  output logic [3:0]  log_count,
  output logic        log_overflow
);

  localparam int ENTRIES = 8;

  function automatic logic [2:0] lowest_bit(input logic [7:0] bits);
    lowest_bit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_bit = 3'(i);
      end
    end
  endfunction

  function automatic logic [1:0] add_saturated(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    add_saturated = sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // cycle stamp
  logic        stamp_clk;
  logic [23:0] stamp;

  rsm_clock_gate u_stamp_gate (
    .clk     (clk),
    .en      (bist_start | bist_busy),
    .test_en (scan_en),
    .gclk    (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= 24'd0;
    end else if (bist_start && !bist_busy) begin
      stamp <= 24'd0;
    end else begin
      stamp <= stamp + 24'd1;
    end
  end

  // group summaries
  logic [7:0] group_bits [8];
  logic [7:0] group_rest [8];
  logic [7:0] group_more [8];
  logic [7:0] group_any;
  logic [7:0] group_two;
  logic [7:0] group_three;
  logic [2:0] group_first [8];
  logic [2:0] group_second [8];
  logic [2:0] first_group;
  logic [2:0] next_group;

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_bits[g]   = log_fail[8*g +: 8];
    assign group_rest[g]   = group_bits[g] & (group_bits[g] - 8'd1);
    assign group_more[g]   = group_rest[g] & (group_rest[g] - 8'd1);
    assign group_any[g]    = |group_bits[g];
    assign group_two[g]    = |group_rest[g];
    assign group_three[g]  = |group_more[g];
    assign group_first[g]  = lowest_bit(group_bits[g]);
    assign group_second[g] = lowest_bit(group_rest[g]);
  end

  assign first_group = lowest_bit(group_any);
  assign next_group  = lowest_bit(group_any & (group_any - 8'd1));

  // first stage
  logic        stage_valid;
  logic        stage_clk;
  logic [23:0] stage_stamp;
  logic [3:0]  stage_macro;
  logic        stage_port;
  logic [8:0]  stage_addr;
  logic [7:0]  stage_any;
  logic [7:0]  stage_two;
  logic [7:0]  stage_three;
  logic [2:0]  stage_first [8];
  logic [2:0]  stage_second [8];
  logic [2:0]  stage_first_group;
  logic [2:0]  stage_next_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= log_wr;
    end
  end

  rsm_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (log_wr),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_stamp  <= stamp;
    stage_macro  <= log_macro;
    stage_port   <= log_port;
    stage_addr   <= log_addr;
    stage_any    <= group_any;
    stage_two    <= group_two;
    stage_three  <= group_three;
    stage_first  <= group_first;
    stage_second <= group_second;
    stage_first_group <= first_group;
    stage_next_group  <= next_group;
  end

  // combine the groups
  logic [1:0] group_count [8];
  logic [1:0] pair_count [4];
  logic [1:0] half_count [2];
  logic [1:0] bit_count;
  logic [5:0] first_bit;
  logic [5:0] second_bit;

  for (genvar g = 0; g < 8; g++) begin : g_count
    assign group_count[g] = stage_three[g] ? 2'd3 : {stage_two[g], stage_any[g] & ~stage_two[g]};
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_count[p] = add_saturated(group_count[2*p], group_count[2*p+1]);
  end

  assign half_count[0] = add_saturated(pair_count[0], pair_count[1]);
  assign half_count[1] = add_saturated(pair_count[2], pair_count[3]);
  assign bit_count     = add_saturated(half_count[0], half_count[1]);

  assign first_bit  = {stage_first_group, stage_first[stage_first_group]};
  assign second_bit = stage_two[stage_first_group] ? {stage_first_group, stage_second[stage_first_group]}
                                                   : {stage_next_group, stage_first[stage_next_group]};

  // entries
  logic [52:0] entry_value;
  logic [52:0] entry [ENTRIES];
  logic        busy_q;
  logic        clear;
  logic        take;

  assign entry_value = {bit_count == 2'd3,
                        (bit_count == 2'd3) ? 2'd2 : bit_count,
                        (bit_count >= 2'd2) ? second_bit : 6'd0,
                        first_bit,
                        stage_addr,
                        stage_port,
                        stage_macro,
                        stage_stamp};
  assign clear = log_clear | (bist_busy & ~busy_q);
  assign take  = stage_valid & ~clear;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    rsm_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (take & (log_count == 4'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [52:0] value;

    always_ff @(posedge entry_clk) begin
      value <= entry_value;
    end

    assign entry[e] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      log_count    <= 4'd0;
      log_overflow <= 1'b0;
    end else begin
      busy_q <= bist_busy;
      if (clear) begin
        log_count    <= 4'd0;
        log_overflow <= 1'b0;
      end else if (take && log_count == 4'(ENTRIES)) begin
        log_overflow <= 1'b1;
      end else if (take) begin
        log_count <= log_count + 4'd1;
      end
    end
  end

  // read port
  logic [52:0] read_entry;
  logic        read_valid;

  assign read_entry  = entry[log_rd_index[3:1]];
  assign read_valid  = {1'b0, log_rd_index[3:1]} < log_count;
  assign log_rd_data = !read_valid ? 32'd0 : log_rd_index[0] ? {8'd0, read_entry[52:29]} : {3'd0, read_entry[28:0]};

endmodule
