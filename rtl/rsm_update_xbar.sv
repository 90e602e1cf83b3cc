module rsm_update_xbar #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [4*LANES-1:0]  lane_upd_valid,
  input  logic [36*LANES-1:0] lane_upd_addr,
  input  logic [32*LANES-1:0] lane_upd_inc,
  input  logic [2*LANES-1:0]  lane_upd_hyp,

  output logic [7:0]          bank_upd_valid,
  output logic [71:0]         bank_upd_addr,
  output logic [63:0]         bank_upd_inc
);

  logic [4*LANES-1:0]  in_valid;
  logic [32*LANES-1:0] in_addr;
  logic [32*LANES-1:0] in_inc;
  logic [2*LANES-1:0]  in_hyp;

  logic [2*LANES-1:0]  match [8];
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

  // a slot's address bit 4 is its Doppler row parity, which equals the slot's pd, so it is
  // rebuilt at the bank and not registered here
  always_ff @(posedge gclk) begin
    for (int s = 0; s < 4*LANES; s++) begin
      in_addr[8*s +: 8] <= {lane_upd_addr[9*s + 5 +: 4], lane_upd_addr[9*s +: 4]};
    end
    in_inc <= lane_upd_inc;
    in_hyp <= lane_upd_hyp;
  end

  // routing, bank 2m + pr takes slot 2 pd + pr of the lane serving hypothesis m - pd
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      route_addr[9*b +: 9] = '0;
      route_inc[8*b +: 8] = '0;
      for (int j = 0; j < LANES; j++) begin
        for (int pd = 0; pd < 2; pd++) begin
          match[b][2*j + pd] = in_valid[4*j + 2*pd + b%2] && (in_hyp[2*j +: 2] + 2'(pd) == 2'(b/2));
          if (match[b][2*j + pd]) begin
            route_addr[9*b +: 9] = route_addr[9*b +: 9] |
              {in_addr[32*j + 8*(2*pd + b%2) + 4 +: 4], 1'(pd), in_addr[32*j + 8*(2*pd + b%2) +: 4]};
            route_inc[8*b +: 8] = route_inc[8*b +: 8] | in_inc[32*j + 8*(2*pd + b%2) +: 8];
          end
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
  // lanes of one walk use different bank pairs
  for (genvar b = 0; b < 8; b++) begin : g_check
    a_one_lane: assert property (@(posedge clk) disable iff (!rst_n) (match[b] & (match[b] - 1'b1)) == '0);
  end
  // slots 2 and 3 of a lane carry the odd Doppler rows
  for (genvar s = 0; s < 4*LANES; s++) begin : g_parity
    a_row_parity: assert property (@(posedge clk) disable iff (!rst_n)
      !lane_upd_valid[s] || lane_upd_addr[9*s + 4] == ((s % 4) >= 2));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
