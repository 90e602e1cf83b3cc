module rsm_regfile #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic         rerr,

  output logic [23:0]  cfg_tile_x0,
  output logic [23:0]  cfg_tile_y0,
  output logic [15:0]  cfg_spacing,
  output logic [19:0]  cfg_range_min,
  output logic [15:0]  cfg_range_scale,
  output logic [17:0]  cfg_doppler_min,
  output logic [15:0]  cfg_doppler_scale,
  output logic [143:0] cfg_step,
  output logic [31:0]  cfg_det_floor,
  output logic [15:0]  cfg_step_limit,
  output logic         cfg_quiesce,
  output logic         bs_wr_en,
  output logic [5:0]   bs_wr_addr,
  output logic [7:0]   bs_wr_data,
  output logic         bist_start,
  output logic [1:0]   bist_background,
  output logic         log_clear,

  input  logic         seq_idle,
  input  logic         seq_clearing,
  input  logic         seq_frame_lost,
  input  logic         seq_sat,
  input  logic         seq_singular,
  input  logic         iter_done,
  input  logic [15:0]  iter_cycles,
  input  logic         tile_rec_err,
  input  logic         map_rec_err,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         bist_reject,
  output logic [3:0]   log_rd_index,
  input  logic [31:0]  log_rd_data,
  input  logic [3:0]   log_count,
  input  logic         log_overflow
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_CMD           = 8'h02;
  localparam logic [7:0] ADDR_STATUS        = 8'h03;
  localparam logic [7:0] ADDR_ITER_LAST     = 8'h04;
  localparam logic [7:0] ADDR_ITER_MAX      = 8'h05;
  localparam logic [7:0] ADDR_CYCLES        = 8'h06;
  localparam logic [7:0] ADDR_TILE_X0       = 8'h08;
  localparam logic [7:0] ADDR_TILE_Y0       = 8'h09;
  localparam logic [7:0] ADDR_SPACING       = 8'h0A;
  localparam logic [7:0] ADDR_RANGE_MIN     = 8'h0B;
  localparam logic [7:0] ADDR_RANGE_SCALE   = 8'h0C;
  localparam logic [7:0] ADDR_DOPPLER_MIN   = 8'h0D;
  localparam logic [7:0] ADDR_DOPPLER_SCALE = 8'h0E;
  localparam logic [7:0] ADDR_STEP1_XY      = 8'h10;
  localparam logic [7:0] ADDR_STEP1_Z       = 8'h11;
  localparam logic [7:0] ADDR_STEP2_XY      = 8'h12;
  localparam logic [7:0] ADDR_STEP2_Z       = 8'h13;
  localparam logic [7:0] ADDR_STEP3_XY      = 8'h14;
  localparam logic [7:0] ADDR_STEP3_Z       = 8'h15;
  localparam logic [7:0] ADDR_DET_FLOOR     = 8'h16;
  localparam logic [7:0] ADDR_STEP_LIMIT    = 8'h17;
  localparam logic [7:0] ADDR_BS_TABLE      = 8'h18;
  localparam logic [7:0] ADDR_BIST_CTRL     = 8'h20;
  localparam logic [7:0] ADDR_BIST_STATUS   = 8'h21;
  localparam logic [3:0] PAGE_BIST_LOG      = 4'h3;

  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h01, 8'(LANES)};

  // request crossing from ring_clk
  logic req_sync;

  rsm_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  logic take;
  logic pending;
  logic perform;
  logic ack_q;

  assign take = req_sync & ~pending & ~perform & ~ack_q;

  // the access is performed one cycle after the operand capture, which leaves the
  // round trip through the fail log read port a cycle of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      perform <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      pending <= take;
      perform <= pending;
      if (perform) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign ack  = ack_q;
  assign rerr = 1'b0;

  // operands, captured once the request is seen
  logic        access_clk;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  rsm_clock_gate u_access_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= req_write;
    access_addr  <= req_addr;
    access_wdata <= req_wdata;
  end

  // write strobes
  logic write_strobe;
  logic read_strobe;

  assign write_strobe = perform & access_write;
  assign read_strobe  = perform & ~access_write;

  logic write_ctrl;
  logic write_cmd;
  logic write_status;
  logic write_iter_max;
  logic write_tile_x0;
  logic write_tile_y0;
  logic write_spacing;
  logic write_range_min;
  logic write_range_scale;
  logic write_doppler_min;
  logic write_doppler_scale;
  logic write_det_floor;
  logic write_step_limit;
  logic write_bs_table;
  logic write_bist_ctrl;

  assign write_ctrl          = write_strobe & (access_addr == ADDR_CTRL);
  assign write_cmd           = write_strobe & (access_addr == ADDR_CMD);
  assign write_status        = write_strobe & (access_addr == ADDR_STATUS);
  assign write_iter_max      = write_strobe & (access_addr == ADDR_ITER_MAX);
  assign write_tile_x0       = write_strobe & (access_addr == ADDR_TILE_X0);
  assign write_tile_y0       = write_strobe & (access_addr == ADDR_TILE_Y0);
  assign write_spacing       = write_strobe & (access_addr == ADDR_SPACING);
  assign write_range_min     = write_strobe & (access_addr == ADDR_RANGE_MIN);
  assign write_range_scale   = write_strobe & (access_addr == ADDR_RANGE_SCALE);
  assign write_doppler_min   = write_strobe & (access_addr == ADDR_DOPPLER_MIN);
  assign write_doppler_scale = write_strobe & (access_addr == ADDR_DOPPLER_SCALE);
  assign write_det_floor     = write_strobe & (access_addr == ADDR_DET_FLOOR);
  assign write_step_limit    = write_strobe & (access_addr == ADDR_STEP_LIMIT);
  assign write_bs_table      = write_strobe & (access_addr == ADDR_BS_TABLE);
  assign write_bist_ctrl     = write_strobe & (access_addr == ADDR_BIST_CTRL);

  // control, command and BIST control
  logic [1:0] cmd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_quiesce     <= 1'b0;
      cmd             <= 2'b00;
      bist_start      <= 1'b0;
      log_clear       <= 1'b0;
      bist_background <= 2'b00;
      bs_wr_en        <= 1'b0;
    end else begin
      if (write_ctrl) begin
        cfg_quiesce <= access_wdata[0];
      end

      bist_start <= write_cmd & access_wdata[0] & ~cmd[0];
      log_clear  <= write_cmd & access_wdata[1] & ~cmd[1];
      if (write_cmd) begin
        cmd <= access_wdata[1:0];
      end

      if (write_bist_ctrl) begin
        bist_background <= access_wdata[1:0];
      end

      bs_wr_en <= write_bs_table;
    end
  end

  // status
  logic [7:0] events;
  logic [7:0] sticky;
  logic [7:0] sticky_clear;

  logic       bist_fail_q;
  logic       bist_fail_rise;

  // bist_fail is a level held until the next start, so only its rise sets the sticky bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_q <= 1'b0;
    end else begin
      bist_fail_q <= bist_fail;
    end
  end

  assign bist_fail_rise = bist_fail & ~bist_fail_q;
  assign events = {seq_singular, seq_sat, seq_frame_lost, map_rec_err, tile_rec_err, bist_reject, bist_fail_rise, bist_done};
  assign sticky_clear = write_status ? access_wdata[10:3] : 8'h00;

  // an event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 8'h00;
    end else begin
      sticky <= (sticky & ~sticky_clear) | events;
    end
  end

  // cycle counter
  logic [31:0] cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 32'd0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  // iteration lengths
  logic        iter_last_clk;
  logic [15:0] iter_last;

  rsm_clock_gate u_iter_last_gate (
    .clk     (clk),
    .en      (iter_done),
    .test_en (scan_en),
    .gclk    (iter_last_clk)
  );

  always_ff @(posedge iter_last_clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_last <= 16'd0;
    end else begin
      iter_last <= iter_cycles;
    end
  end

  logic        iter_longer;
  logic        iter_max_load;
  logic        iter_max_clk;
  logic [15:0] iter_max;

  assign iter_longer   = iter_done & (iter_cycles > iter_max);
  assign iter_max_load = iter_longer | write_iter_max;

  rsm_clock_gate u_iter_max_gate (
    .clk     (clk),
    .en      (iter_max_load),
    .test_en (scan_en),
    .gclk    (iter_max_clk)
  );

  // an iteration that ends with the clearing write is the first one counted
  always_ff @(posedge iter_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_max <= 16'd0;
    end else begin
      iter_max <= iter_done ? iter_cycles : 16'd0;
    end
  end

  // geometry configuration
  logic tile_x0_clk;
  logic tile_y0_clk;
  logic spacing_clk;

  rsm_clock_gate u_tile_x0_gate (
    .clk     (clk),
    .en      (write_tile_x0),
    .test_en (scan_en),
    .gclk    (tile_x0_clk)
  );

  rsm_clock_gate u_tile_y0_gate (
    .clk     (clk),
    .en      (write_tile_y0),
    .test_en (scan_en),
    .gclk    (tile_y0_clk)
  );

  rsm_clock_gate u_spacing_gate (
    .clk     (clk),
    .en      (write_spacing),
    .test_en (scan_en),
    .gclk    (spacing_clk)
  );

  always_ff @(posedge tile_x0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tile_x0 <= 24'd0;
    end else begin
      cfg_tile_x0 <= access_wdata[23:0];
    end
  end

  always_ff @(posedge tile_y0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tile_y0 <= 24'd0;
    end else begin
      cfg_tile_y0 <= access_wdata[23:0];
    end
  end

  always_ff @(posedge spacing_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_spacing <= 16'd0;
    end else begin
      cfg_spacing <= access_wdata[15:0];
    end
  end

  // binning configuration
  logic range_min_clk;
  logic range_scale_clk;
  logic doppler_min_clk;
  logic doppler_scale_clk;

  rsm_clock_gate u_range_min_gate (
    .clk     (clk),
    .en      (write_range_min),
    .test_en (scan_en),
    .gclk    (range_min_clk)
  );

  rsm_clock_gate u_range_scale_gate (
    .clk     (clk),
    .en      (write_range_scale),
    .test_en (scan_en),
    .gclk    (range_scale_clk)
  );

  rsm_clock_gate u_doppler_min_gate (
    .clk     (clk),
    .en      (write_doppler_min),
    .test_en (scan_en),
    .gclk    (doppler_min_clk)
  );

  rsm_clock_gate u_doppler_scale_gate (
    .clk     (clk),
    .en      (write_doppler_scale),
    .test_en (scan_en),
    .gclk    (doppler_scale_clk)
  );

  always_ff @(posedge range_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_range_min <= 20'd0;
    end else begin
      cfg_range_min <= access_wdata[19:0];
    end
  end

  always_ff @(posedge range_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_range_scale <= 16'd0;
    end else begin
      cfg_range_scale <= access_wdata[15:0];
    end
  end

  always_ff @(posedge doppler_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_doppler_min <= 18'd0;
    end else begin
      cfg_doppler_min <= access_wdata[17:0];
    end
  end

  always_ff @(posedge doppler_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_doppler_scale <= 16'd0;
    end else begin
      cfg_doppler_scale <= access_wdata[15:0];
    end
  end

  // step vectors, {Z, Y, X} per step with STEP1 at the bottom
  for (genvar n = 0; n < 3; n++) begin : g_step
    logic [7:0]  xy_addr;
    logic [7:0]  z_addr;
    logic        xy_write;
    logic        z_write;
    logic        xy_clk;
    logic        z_clk;
    logic [31:0] xy;
    logic [15:0] z;

    assign xy_addr  = ADDR_STEP1_XY + 8'(2 * n);
    assign z_addr   = ADDR_STEP1_XY + 8'(2 * n + 1);
    assign xy_write = write_strobe & (access_addr == xy_addr);
    assign z_write  = write_strobe & (access_addr == z_addr);

    rsm_clock_gate u_xy_gate (
      .clk     (clk),
      .en      (xy_write),
      .test_en (scan_en),
      .gclk    (xy_clk)
    );

    rsm_clock_gate u_z_gate (
      .clk     (clk),
      .en      (z_write),
      .test_en (scan_en),
      .gclk    (z_clk)
    );

    always_ff @(posedge xy_clk or negedge rst_n) begin
      if (!rst_n) begin
        xy <= 32'd0;
      end else begin
        xy <= access_wdata;
      end
    end

    always_ff @(posedge z_clk or negedge rst_n) begin
      if (!rst_n) begin
        z <= 16'd0;
      end else begin
        z <= access_wdata[15:0];
      end
    end

    assign cfg_step[48*n +: 48] = {z, xy};
  end

  // solver limits
  logic det_floor_clk;
  logic step_limit_clk;

  rsm_clock_gate u_det_floor_gate (
    .clk     (clk),
    .en      (write_det_floor),
    .test_en (scan_en),
    .gclk    (det_floor_clk)
  );

  rsm_clock_gate u_step_limit_gate (
    .clk     (clk),
    .en      (write_step_limit),
    .test_en (scan_en),
    .gclk    (step_limit_clk)
  );

  always_ff @(posedge det_floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_det_floor <= 32'd1;
    end else begin
      cfg_det_floor <= access_wdata;
    end
  end

  always_ff @(posedge step_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step_limit <= 16'h1000;
    end else begin
      cfg_step_limit <= access_wdata[15:0];
    end
  end

  // backscatter table write port
  logic        bs_clk;
  logic [13:0] bs_value;

  rsm_clock_gate u_bs_gate (
    .clk     (clk),
    .en      (write_bs_table),
    .test_en (scan_en),
    .gclk    (bs_clk)
  );

  always_ff @(posedge bs_clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_value <= 14'd0;
    end else begin
      bs_value <= access_wdata[13:0];
    end
  end

  assign bs_wr_addr = bs_value[13:8];
  assign bs_wr_data = bs_value[7:0];

  // read path
  logic        log_clk;
  logic [31:0] log_word;

  assign log_rd_index = access_addr[3:0];

  rsm_clock_gate u_log_gate (
    .clk     (clk),
    .en      (pending & ~access_write),
    .test_en (scan_en),
    .gclk    (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_word <= log_rd_data;
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value = {31'd0, cfg_quiesce};
      ADDR_CMD:           read_value = {30'd0, cmd};
      ADDR_STATUS:        read_value = {21'd0, sticky, bist_busy, seq_clearing, seq_idle};
      ADDR_ITER_LAST:     read_value = {16'd0, iter_last};
      ADDR_ITER_MAX:      read_value = {16'd0, iter_max};
      ADDR_CYCLES:        read_value = cycles;
      ADDR_TILE_X0:       read_value = {8'd0, cfg_tile_x0};
      ADDR_TILE_Y0:       read_value = {8'd0, cfg_tile_y0};
      ADDR_SPACING:       read_value = {16'd0, cfg_spacing};
      ADDR_RANGE_MIN:     read_value = {12'd0, cfg_range_min};
      ADDR_RANGE_SCALE:   read_value = {16'd0, cfg_range_scale};
      ADDR_DOPPLER_MIN:   read_value = {14'd0, cfg_doppler_min};
      ADDR_DOPPLER_SCALE: read_value = {16'd0, cfg_doppler_scale};
      ADDR_STEP1_XY:      read_value = cfg_step[31:0];
      ADDR_STEP1_Z:       read_value = {16'd0, cfg_step[47:32]};
      ADDR_STEP2_XY:      read_value = cfg_step[79:48];
      ADDR_STEP2_Z:       read_value = {16'd0, cfg_step[95:80]};
      ADDR_STEP3_XY:      read_value = cfg_step[127:96];
      ADDR_STEP3_Z:       read_value = {16'd0, cfg_step[143:128]};
      ADDR_DET_FLOOR:     read_value = cfg_det_floor;
      ADDR_STEP_LIMIT:    read_value = {16'd0, cfg_step_limit};
      ADDR_BS_TABLE:      read_value = {18'd0, bs_value};
      ADDR_BIST_CTRL:     read_value = {30'd0, bist_background};
      ADDR_BIST_STATUS:   read_value = {25'd0, bist_fail, bist_busy, log_overflow, log_count};
      default: begin
        if (access_addr[7:4] == PAGE_BIST_LOG) begin
          read_value = log_word;
        end
      end
    endcase
  end

  // read hold, kept without reset so that a core reset cannot change it under the node's capture
  logic read_clk;
  logic [31:0] read_hold;

  rsm_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_strobe),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

  assign rdata = read_hold;

endmodule
