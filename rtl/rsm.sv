module rsm #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         map_valid,
  input  logic [63:0]  map_data,
  input  logic         map_last,
  input  logic [2:0]   map_frame,
  output logic         map_ready,

  input  logic         tile_valid,
  input  logic [63:0]  tile_data,
  input  logic         tile_last,
  input  logic [2:0]   tile_frame,
  output logic         tile_ready,

  input  logic         start_valid,
  input  logic [127:0] start_data,
  output logic         start_ready,

  output logic         pose_valid,
  output logic [127:0] pose_data,
  output logic         pose_last,
  input  logic         pose_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int WALKS = 4 / LANES;

  // a lane writes four banks, so the eight banks serve at most two lanes
  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("LANES must be 1 or 2");
  end
  localparam int POST_BITS = 95;

  // scan chains are stitched by the flow
  assign scan_out = 8'h00;

  // resets
  logic core_rst_n;
  logic core_hold_n;
  logic ring_reset_n;
  logic ring_hold_n;

  rsm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .hold_n    (core_hold_n),
    .rst_n_out (core_rst_n)
  );

  rsm_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .hold_n    (ring_hold_n),
    .rst_n_out (ring_reset_n)
  );

  // configuration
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

  // status
  logic         seq_idle;
  logic         seq_clearing;
  logic         seq_tile_err;
  logic         seq_frame_lost;
  logic         seq_sat;
  logic         seq_singular;
  logic         iter_done;
  logic [15:0]  iter_cycles;
  logic         tile_rec_err;
  logic         map_rec_err;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_reject;
  logic [3:0]   log_rd_index;
  logic [31:0]  log_rd_data;
  logic [3:0]   log_count;
  logic         log_overflow;

  // ring to register file handshake
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;

  rsm_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (scan_en),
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

  rsm_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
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
    .seq_idle          (seq_idle),
    .seq_clearing      (seq_clearing),
    .seq_frame_lost    (seq_frame_lost),
    .seq_sat           (seq_sat),
    .seq_singular      (seq_singular),
    .iter_done         (iter_done),
    .iter_cycles       (iter_cycles),
    .tile_rec_err      (tile_rec_err),
    .map_rec_err       (map_rec_err),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_reject       (bist_reject),
    .log_rd_index      (log_rd_index),
    .log_rd_data       (log_rd_data),
    .log_count         (log_count),
    .log_overflow      (log_overflow)
  );

  // memory BIST bus, broadcast to every wrapper
  logic         mb_en;
  logic [13:0]  mb_sel;
  logic         mb_write;
  logic         mb_read;
  logic         mb_port;
  logic [8:0]   mb_addr;
  logic [63:0]  mb_din;
  logic         mb_cmp;
  logic [63:0]  mb_expect;
  logic [255:0] mb_fail_tile;
  logic [63:0]  mb_fail_meas;
  logic [127:0] mb_fail_bank;
  logic         log_wr;
  logic [3:0]   log_macro;
  logic         log_port;
  logic [8:0]   log_addr;
  logic [63:0]  log_fail;

  logic         tile_quiet;
  logic         meas_quiet;
  logic         start_quiet;

  rsm_mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bist_start      (bist_start),
    .bist_background (bist_background),
    .seq_idle        (seq_idle),
    .tile_quiet      (tile_quiet),
    .meas_quiet      (meas_quiet),
    .start_quiet     (start_quiet),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_reject     (bist_reject),
    .mb_en           (mb_en),
    .mb_sel          (mb_sel),
    .mb_write        (mb_write),
    .mb_read         (mb_read),
    .mb_port         (mb_port),
    .mb_addr         (mb_addr),
    .mb_din          (mb_din),
    .mb_cmp          (mb_cmp),
    .mb_expect       (mb_expect),
    .mb_fail_tile    (mb_fail_tile),
    .mb_fail_meas    (mb_fail_meas),
    .mb_fail_bank    (mb_fail_bank),
    .log_wr          (log_wr),
    .log_macro       (log_macro),
    .log_port        (log_port),
    .log_addr        (log_addr),
    .log_fail        (log_fail)
  );

  rsm_mbist_log u_mbist_log (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .log_clear    (log_clear),
    .log_wr       (log_wr),
    .log_macro    (log_macro),
    .log_port     (log_port),
    .log_addr     (log_addr),
    .log_fail     (log_fail),
    .log_rd_index (log_rd_index),
    .log_rd_data  (log_rd_data),
    .log_count    (log_count),
    .log_overflow (log_overflow)
  );

  // tile store and buffers T0 to T3
  logic [3:0]   tile_men;
  logic [3:0]   tile_wen;
  logic [35:0]  tile_addr;
  logic [255:0] tile_din;
  logic [255:0] tile_dout;
  logic         tile_avail;
  logic [2:0]   tile_avail_frame;
  logic         tile_release;
  logic         tile_rd_en;
  logic [9:0]   tile_rd_addr;
  logic [63:0]  tile_rd_data;

  rsm_tile_store u_tile_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hold_n      (core_hold_n),
    .tile_valid  (tile_valid),
    .tile_data   (tile_data),
    .tile_last   (tile_last),
    .tile_frame  (tile_frame),
    .tile_ready  (tile_ready),
    .quiesce     (cfg_quiesce),
    .bist_busy   (bist_busy),
    .bist_flush  (bist_done),
    .quiet       (tile_quiet),
    .rec_err     (tile_rec_err),
    .avail       (tile_avail),
    .avail_frame (tile_avail_frame),
    .release_buf (tile_release),
    .rd_en       (tile_rd_en),
    .rd_addr     (tile_rd_addr),
    .rd_data     (tile_rd_data),
    .mem_men     (tile_men),
    .mem_wen     (tile_wen),
    .mem_addr    (tile_addr),
    .mem_din     (tile_din),
    .mem_dout    (tile_dout)
  );

  for (genvar i = 0; i < 4; i++) begin : g_tile
    rsm_sram_tile u_sram (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .men       (tile_men[i]),
      .wen       (tile_wen[i]),
      .addr      (tile_addr[9*i +: 9]),
      .din       (tile_din[64*i +: 64]),
      .dout      (tile_dout[64*i +: 64]),
      .mb_en     (mb_en),
      .mb_sel    (mb_sel[i]),
      .mb_write  (mb_write),
      .mb_read   (mb_read),
      .mb_addr   (mb_addr),
      .mb_din    (mb_din),
      .mb_cmp    (mb_cmp),
      .mb_expect (mb_expect),
      .mb_fail   (mb_fail_tile[64*i +: 64])
    );
  end

  // measured map store and buffers M0, M1
  logic [1:0]   meas_men;
  logic [1:0]   meas_wen;
  logic [17:0]  meas_addr;
  logic [63:0]  meas_din;
  logic [63:0]  meas_dout;
  logic         meas_avail;
  logic [2:0]   meas_avail_frame;
  logic         meas_release;
  logic         meas_rd_en;
  logic [8:0]   meas_rd_addr;
  logic [31:0]  meas_rd_data;

  rsm_meas_store u_meas_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hold_n      (core_hold_n),
    .map_valid   (map_valid),
    .map_data    (map_data),
    .map_last    (map_last),
    .map_frame   (map_frame),
    .map_ready   (map_ready),
    .quiesce     (cfg_quiesce),
    .bist_busy   (bist_busy),
    .bist_flush  (bist_done),
    .quiet       (meas_quiet),
    .rec_err     (map_rec_err),
    .avail       (meas_avail),
    .avail_frame (meas_avail_frame),
    .release_buf (meas_release),
    .rd_en       (meas_rd_en),
    .rd_addr     (meas_rd_addr),
    .rd_data     (meas_rd_data),
    .mem_men     (meas_men),
    .mem_wen     (meas_wen),
    .mem_addr    (meas_addr),
    .mem_din     (meas_din),
    .mem_dout    (meas_dout)
  );

  for (genvar i = 0; i < 2; i++) begin : g_meas
    rsm_sram_meas u_sram (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .men       (meas_men[i]),
      .wen       (meas_wen[i]),
      .addr      (meas_addr[9*i +: 9]),
      .din       (meas_din[32*i +: 32]),
      .dout      (meas_dout[32*i +: 32]),
      .mb_en     (mb_en),
      .mb_sel    (mb_sel[4+i]),
      .mb_write  (mb_write),
      .mb_read   (mb_read),
      .mb_addr   (mb_addr),
      .mb_din    (mb_din[31:0]),
      .mb_cmp    (mb_cmp),
      .mb_expect (mb_expect[31:0]),
      .mb_fail   (mb_fail_meas[32*i +: 32])
    );
  end

  // starting poses
  logic         st_valid;
  logic [127:0] st_data;
  logic         st_take;
  logic         st_enable;

  rsm_start_port u_start_port (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hold_n      (core_hold_n),
    .start_valid (start_valid),
    .start_data  (start_data),
    .start_ready (start_ready),
    .quiesce     (cfg_quiesce),
    .enable      (st_enable),
    .quiet       (start_quiet),
    .rec_valid   (st_valid),
    .rec_data    (st_data),
    .rec_take    (st_take)
  );

  // sequencer
  logic         geo_start;
  logic [71:0]  seq_pose;
  logic [47:0]  seq_vel;
  logic         geo_busy;
  logic         sweep_start;
  logic         sweep_done;
  logic         solve_start;
  logic         solve_done;
  logic [71:0]  solve_pose;
  logic         solve_singular;
  logic         solve_limited;
  logic [7:0]   bank_busy;
  logic [7:0]   bank_sat;
  logic         clr_en;
  logic [8:0]   clr_addr;
  logic         res_load;
  logic         res_busy;
  logic [71:0]  res_pose;
  logic [15:0]  res_status;
  logic [2:0]   res_frame;
  logic [3:0]   res_index;
  logic [287:0] acc_a;
  logic [143:0] acc_g;
  logic [47:0]  acc_e;

  rsm_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .st_valid         (st_valid),
    .st_data          (st_data),
    .st_take          (st_take),
    .st_enable        (st_enable),
    .tile_avail       (tile_avail),
    .tile_avail_frame (tile_avail_frame),
    .tile_release     (tile_release),
    .meas_avail       (meas_avail),
    .meas_avail_frame (meas_avail_frame),
    .meas_release     (meas_release),
    .geo_start        (geo_start),
    .seq_pose         (seq_pose),
    .seq_vel          (seq_vel),
    .geo_busy         (geo_busy),
    .bank_busy        (bank_busy),
    .bank_sat         (bank_sat),
    .clr_en           (clr_en),
    .clr_addr         (clr_addr),
    .sweep_start      (sweep_start),
    .sweep_done       (sweep_done),
    .solve_start      (solve_start),
    .solve_done       (solve_done),
    .solve_pose       (solve_pose),
    .solve_singular   (solve_singular),
    .solve_limited    (solve_limited),
    .res_load         (res_load),
    .res_busy         (res_busy),
    .res_pose         (res_pose),
    .res_status       (res_status),
    .res_frame        (res_frame),
    .res_index        (res_index),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .seq_idle         (seq_idle),
    .seq_clearing     (seq_clearing),
    .seq_frame_lost   (seq_frame_lost),
    .seq_sat          (seq_sat),
    .seq_singular     (seq_singular),
    .iter_done        (iter_done),
    .iter_cycles      (iter_cycles)
  );

  // geometry pipeline
  logic                 post_valid;
  logic [POST_BITS-1:0] post_data;

  rsm_geometry #(
    .WALKS (WALKS)
  ) u_geometry (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_tile_x0 (cfg_tile_x0),
    .cfg_tile_y0 (cfg_tile_y0),
    .cfg_spacing (cfg_spacing),
    .bs_wr_en    (bs_wr_en),
    .bs_wr_addr  (bs_wr_addr),
    .bs_wr_data  (bs_wr_data),
    .start       (geo_start),
    .pose        (seq_pose),
    .vel         (seq_vel),
    .busy        (geo_busy),
    .rd_en       (tile_rd_en),
    .rd_addr     (tile_rd_addr),
    .rd_data     (tile_rd_data),
    .post_valid  (post_valid),
    .post_data   (post_data)
  );

  // splat lanes
  logic [4*LANES-1:0]  lane_upd_valid;
  logic [36*LANES-1:0] lane_upd_addr;
  logic [32*LANES-1:0] lane_upd_inc;
  logic [2*LANES-1:0]  lane_upd_hyp;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    rsm_lane #(
      .LANES (LANES),
      .INDEX (j)
    ) u_lane (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .start             (geo_start),
      .vel               (seq_vel),
      .cfg_step          (cfg_step),
      .cfg_range_min     (cfg_range_min),
      .cfg_range_scale   (cfg_range_scale),
      .cfg_doppler_min   (cfg_doppler_min),
      .cfg_doppler_scale (cfg_doppler_scale),
      .post_valid        (post_valid),
      .post_data         (post_data),
      .upd_valid         (lane_upd_valid[4*j +: 4]),
      .upd_addr          (lane_upd_addr[36*j +: 36]),
      .upd_inc           (lane_upd_inc[32*j +: 32]),
      .upd_hyp           (lane_upd_hyp[2*j +: 2])
    );
  end

  // lane to bank crossbar
  logic [7:0]  bank_upd_valid;
  logic [71:0] bank_upd_addr;
  logic [63:0] bank_upd_inc;

  rsm_update_xbar #(
    .LANES (LANES)
  ) u_update_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_upd_valid (lane_upd_valid),
    .lane_upd_addr  (lane_upd_addr),
    .lane_upd_inc   (lane_upd_inc),
    .lane_upd_hyp   (lane_upd_hyp),
    .bank_upd_valid (bank_upd_valid),
    .bank_upd_addr  (bank_upd_addr),
    .bank_upd_inc   (bank_upd_inc)
  );

  // bank update units and predicted map banks P0 to P7
  logic [7:0]   sw_rd;
  logic [8:0]   sw_addr;
  logic [127:0] sw_data;
  logic [7:0]   bank_a_men;
  logic [71:0]  bank_a_addr;
  logic [127:0] bank_a_dout;
  logic [7:0]   bank_b_men;
  logic [71:0]  bank_b_addr;
  logic [127:0] bank_b_din;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rsm_bank_update u_update (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .upd_valid (bank_upd_valid[b]),
      .upd_addr  (bank_upd_addr[9*b +: 9]),
      .upd_inc   (bank_upd_inc[8*b +: 8]),
      .sw_rd     (sw_rd[b]),
      .sw_addr   (sw_addr),
      .sw_data   (sw_data[16*b +: 16]),
      .clr_en    (clr_en),
      .clr_addr  (clr_addr),
      .busy      (bank_busy[b]),
      .sat       (bank_sat[b]),
      .a_men     (bank_a_men[b]),
      .a_addr    (bank_a_addr[9*b +: 9]),
      .a_dout    (bank_a_dout[16*b +: 16]),
      .b_men     (bank_b_men[b]),
      .b_addr    (bank_b_addr[9*b +: 9]),
      .b_din     (bank_b_din[16*b +: 16])
    );

    rsm_sram_bank u_sram (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .a_men     (bank_a_men[b]),
      .a_addr    (bank_a_addr[9*b +: 9]),
      .a_dout    (bank_a_dout[16*b +: 16]),
      .b_men     (bank_b_men[b]),
      .b_addr    (bank_b_addr[9*b +: 9]),
      .b_din     (bank_b_din[16*b +: 16]),
      .mb_en     (mb_en),
      .mb_sel    (mb_sel[6+b]),
      .mb_write  (mb_write),
      .mb_read   (mb_read),
      .mb_port   (mb_port),
      .mb_addr   (mb_addr),
      .mb_din    (mb_din[15:0]),
      .mb_cmp    (mb_cmp),
      .mb_expect (mb_expect[15:0]),
      .mb_fail   (mb_fail_bank[16*b +: 16])
    );
  end

  // Gauss-Newton accumulator
  rsm_gn_accum u_gn_accum (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (sweep_start),
    .done         (sweep_done),
    .sw_rd        (sw_rd),
    .sw_addr      (sw_addr),
    .sw_data      (sw_data),
    .meas_rd_en   (meas_rd_en),
    .meas_rd_addr (meas_rd_addr),
    .meas_rd_data (meas_rd_data),
    .acc_a        (acc_a),
    .acc_g        (acc_g),
    .acc_e        (acc_e)
  );

  // solver and pose update
  rsm_solver u_solver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (solve_start),
    .done           (solve_done),
    .acc_a          (acc_a),
    .acc_g          (acc_g),
    .cfg_det_floor  (cfg_det_floor),
    .cfg_step_limit (cfg_step_limit),
    .cfg_step       (cfg_step),
    .pose_in        (seq_pose),
    .pose_out       (solve_pose),
    .singular       (solve_singular),
    .limited        (solve_limited)
  );

  // result records
  rsm_result_port u_result_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .hold_n     (core_hold_n),
    .load       (res_load),
    .busy       (res_busy),
    .rec_pose   (res_pose),
    .rec_a      (acc_a),
    .rec_e      (acc_e),
    .rec_status (res_status),
    .rec_frame  (res_frame),
    .rec_index  (res_index),
    .pose_valid (pose_valid),
    .pose_data  (pose_data),
    .pose_last  (pose_last),
    .pose_ready (pose_ready)
  );

endmodule
