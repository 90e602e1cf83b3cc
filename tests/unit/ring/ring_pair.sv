`timescale 1ps/1ps

module ring_pair #(
  parameter int LANES = 2,
  parameter logic [7:0] SALT = 8'h00
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic [2:0]  live,
  input  logic [7:0]  events,
  input  logic        iter_done,
  input  logic [15:0] iter_cycles,
  input  logic [3:0]  log_count,
  input  logic        log_overflow
);

  logic core_hold_n;
  logic core_rst_n;
  logic ring_hold_n;
  logic ring_reset_n;

  rsm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .hold_n    (core_hold_n),
    .rst_n_out (core_rst_n)
  );

  rsm_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (1'b0),
    .hold_n    (ring_hold_n),
    .rst_n_out (ring_reset_n)
  );

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  rsm_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (1'b0),
    .hold_n         (ring_hold_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_hold_n    (core_hold_n),
    .req            (reg_req),
    .req_write      (reg_write),
    .req_addr       (reg_addr),
    .req_wdata      (reg_wdata),
    .ack            (reg_ack),
    .rdata          (reg_rdata),
    .rerr           (reg_err)
  );

  logic [23:0]  cfg_tile_x0;
  logic [23:0]  cfg_tile_y0;
  logic [15:0]  cfg_spacing;
  logic [19:0]  cfg_range_min;
  logic [15:0]  cfg_range_scale;
  logic [17:0]  cfg_doppler_min;
  logic [15:0]  cfg_doppler_scale;
  logic [143:0] cfg_step;
  logic [31:0]  cfg_det_floor;
  logic [15:0]  cfg_step_limit;
  logic         cfg_quiesce;
  logic         bs_wr_en;
  logic [5:0]   bs_wr_addr;
  logic [7:0]   bs_wr_data;
  logic         bist_start;
  logic [1:0]   bist_background;
  logic         log_clear;
  logic [3:0]   log_rd_index;
  logic [31:0]  log_rd_data;

  // stand-in for the fail log read port
  assign log_rd_data = {SALT, 4'h0, log_rd_index, 4'h0, ~log_rd_index, 8'h5A ^ {4'h0, log_rd_index}};

  rsm_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .req               (reg_req),
    .req_write         (reg_write),
    .req_addr          (reg_addr),
    .req_wdata         (reg_wdata),
    .ack               (reg_ack),
    .rdata             (reg_rdata),
    .rerr              (reg_err),
    .cfg_tile_x0       (cfg_tile_x0),
    .cfg_tile_y0       (cfg_tile_y0),
    .cfg_spacing       (cfg_spacing),
    .cfg_range_min     (cfg_range_min),
    .cfg_range_scale   (cfg_range_scale),
    .cfg_doppler_min   (cfg_doppler_min),
    .cfg_doppler_scale (cfg_doppler_scale),
    .cfg_step          (cfg_step),
    .cfg_det_floor     (cfg_det_floor),
    .cfg_step_limit    (cfg_step_limit),
    .cfg_quiesce       (cfg_quiesce),
    .bs_wr_en          (bs_wr_en),
    .bs_wr_addr        (bs_wr_addr),
    .bs_wr_data        (bs_wr_data),
    .bist_start        (bist_start),
    .bist_background   (bist_background),
    .log_clear         (log_clear),
    .seq_idle          (live[0]),
    .seq_clearing      (live[1]),
    .seq_frame_lost    (events[5]),
    .seq_sat           (events[6]),
    .seq_singular      (events[7]),
    .iter_done         (iter_done),
    .iter_cycles       (iter_cycles),
    .tile_rec_err      (events[3]),
    .map_rec_err       (events[4]),
    .bist_busy         (live[2]),
    .bist_done         (events[0]),
    .bist_fail         (events[1]),
    .bist_reject       (events[2]),
    .log_rd_index      (log_rd_index),
    .log_rd_data       (log_rd_data),
    .log_count         (log_count),
    .log_overflow      (log_overflow)
  );

  // pulse counters
  int bist_start_count = 0;
  int log_clear_count = 0;
  int bs_write_count = 0;
  logic [13:0] bs_last = '0;
  int access_count = 0;

  always @(posedge clk) begin
    if (bist_start) bist_start_count <= bist_start_count + 1;
    if (log_clear) log_clear_count <= log_clear_count + 1;
    if (bs_wr_en) begin
      bs_write_count <= bs_write_count + 1;
      bs_last <= {bs_wr_addr, bs_wr_data};
    end
    if (u_regfile.pending) access_count <= access_count + 1;
  end

  // operands must stay put from the request until the acknowledge falls
  int operand_changes = 0;
  logic [40:0] operands_taken;

  always @(posedge clk) begin
    if (u_regfile.take) begin
      operands_taken <= {reg_write, reg_addr, reg_wdata};
    end else if ((u_regfile.pending || u_regfile.ack_q) && operands_taken != {reg_write, reg_addr, reg_wdata}) begin
      operand_changes <= operand_changes + 1;
    end
  end

endmodule
