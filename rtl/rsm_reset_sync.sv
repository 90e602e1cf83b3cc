module rsm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic hold_n,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic hold_q;
  logic hold_delay;
  logic reset_q;

  // no asynchronous reset here, so the pin acts on clock edges only
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // the reset register rises on the same edge as hold_q, and both are fed
  // from stage2 because stage1 may only drive stage2
  always_ff @(posedge clk) begin
    hold_q     <= stage2;
    hold_delay <= hold_q;
    reset_q    <= stage2 | hold_q | hold_delay;
  end

  // scan controls the resets
  assign hold_n    = test_mode ? rst_n_in : hold_q;
  assign rst_n_out = test_mode ? rst_n_in : reset_q;

endmodule
