module rsm_start_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold_n,
  input  logic         start_valid,
  input  logic [127:0] start_data,
  output logic         start_ready,
  input  logic         quiesce,
  input  logic         enable,
  output logic         quiet,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_take
);

  rsm_skid_buffer #(
    .WIDTH (128)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (hold_n & enable & ~quiesce),
    .in_valid  (start_valid),
    .in_data   (start_data),
    .in_ready  (start_ready),
    .out_valid (rec_valid),
    .out_data  (rec_data),
    .out_pop   (rec_take)
  );

  assign quiet = ~start_ready & ~rec_valid;

endmodule
