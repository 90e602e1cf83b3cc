module rsm_update_xbar #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [2*LANES-1:0]  lane_upd_valid,
  input  logic [18*LANES-1:0] lane_upd_addr,
  input  logic [16*LANES-1:0] lane_upd_inc,
  input  logic [2*LANES-1:0]  lane_upd_hyp,

  output logic [7:0]          bank_upd_valid,
  output logic [71:0]         bank_upd_addr,
  output logic [63:0]         bank_upd_inc
);

  logic [2*LANES-1:0]  in_valid;
  logic [18*LANES-1:0] in_addr;
  logic [16*LANES-1:0] in_inc;
  logic [2*LANES-1:0]  in_hyp;

  logic [LANES-1:0]    match [8];
  logic [7:0]          route_valid;
  logic [71:0]         route_addr;
  logic [63:0]         route_inc;

  // data registers
  logic gclk;

  rsm_clock_gate u_gate (
    .clk     (clk),
    .en      ((|lane_upd_valid) | (|in_valid)),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= lane_upd_valid;
    end
  end

  always_ff @(posedge gclk) begin
    in_addr <= lane_upd_addr;
    in_inc <= lane_upd_inc;
    in_hyp <= lane_upd_hyp;
  end

  // routing, bank 2k + p takes parity p of the lane serving hypothesis k
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      route_addr[9*b +: 9] = '0;
      route_inc[8*b +: 8] = '0;
      for (int j = 0; j < LANES; j++) begin
        match[b][j] = in_valid[2*j + b%2] && (in_hyp[2*j +: 2] == 2'(b/2));
        if (match[b][j]) begin
          route_addr[9*b +: 9] = route_addr[9*b +: 9] | in_addr[18*j + 9*(b%2) +: 9];
          route_inc[8*b +: 8] = route_inc[8*b +: 8] | in_inc[16*j + 8*(b%2) +: 8];
        end
      end
      route_valid[b] = |match[b];
    end
  end

  // output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_upd_valid <= '0;
    end else begin
      bank_upd_valid <= route_valid;
    end
  end

  always_ff @(posedge gclk) begin
    bank_upd_addr <= route_addr;
    bank_upd_inc <= route_inc;
  end

  /* verilator lint_off SYNCASYNCNET */
  // lanes of one walk serve different hypotheses
  for (genvar b = 0; b < 8; b++) begin : g_check
    a_one_lane: assert property (@(posedge clk) disable iff (!rst_n) (match[b] & (match[b] - 1'b1)) == '0);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
