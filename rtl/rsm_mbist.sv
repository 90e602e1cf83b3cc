module rsm_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bist_start,
  input  logic [1:0]   bist_background,
  input  logic         seq_idle,
  input  logic         tile_quiet,
  input  logic         meas_quiet,
  input  logic         start_quiet,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic         bist_reject,

  output logic         mb_en,
  output logic [13:0]  mb_sel,
  output logic         mb_write,
  output logic         mb_read,
  output logic         mb_port,
  output logic [8:0]   mb_addr,
  output logic [63:0]  mb_din,
  output logic         mb_cmp,
  output logic [63:0]  mb_expect,
  input  logic [255:0] mb_fail_tile,
  input  logic [63:0]  mb_fail_meas,
  input  logic [127:0] mb_fail_bank,

  output logic         log_wr,
  output logic [3:0]   log_macro,
  output logic         log_port,
  output logic [8:0]   log_addr,
  output logic [63:0]  log_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    GAP,
    EXIT
  } state_t;

  localparam logic [3:0] LAST_MACRO = 4'd13;
  localparam logic [3:0] FIRST_BANK = 4'd6;

  state_t     state;
  logic [1:0] count;
  logic       both;
  logic [3:0] macro;
  logic       port;
  logic       checkerboard;
  logic [2:0] element;
  logic       second;
  logic [8:0] addr;

  // start
  logic accept;

  assign accept = bist_start & (state == IDLE) & seq_idle & tile_quiet & meas_quiet & start_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_reject <= 1'b0;
    end else begin
      bist_reject <= bist_start & ~accept;
    end
  end

  // march position
  logic descending;
  logic paired;
  logic last_addr;
  logic step_addr;
  logic element_end;
  logic pass_end;
  logic run_end;

  assign descending  = (element == 3'd3) | (element == 3'd4);
  assign paired      = (element != 3'd0) & (element != 3'd5);
  assign last_addr   = descending ? (addr == 9'd0) : (addr == 9'd511);
  assign step_addr   = ~paired | second;
  assign element_end = step_addr & last_addr;
  assign pass_end    = element_end & (element == 3'd5);
  assign run_end     = (macro == LAST_MACRO) & port & (~both | checkerboard);

  // sequence, clocked only while a run is requested or active
  logic engine_clk;

  rsm_clock_gate u_engine_gate (
    .clk     (clk),
    .en      (bist_start | bist_busy),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      count        <= 2'd0;
      both         <= 1'b0;
      macro        <= 4'd0;
      port         <= 1'b0;
      checkerboard <= 1'b0;
      element      <= 3'd0;
      second       <= 1'b0;
      addr         <= 9'd0;
      bist_busy    <= 1'b0;
      mb_en        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state        <= ENTER;
            count        <= 2'd0;
            both         <= bist_background[1];
            macro        <= 4'd0;
            port         <= 1'b0;
            checkerboard <= bist_background == 2'd1;
            element      <= 3'd0;
            second       <= 1'b0;
            addr         <= 9'd0;
            bist_busy    <= 1'b1;
          end
        end

        // BIST_EN rises with every macro idle for two cycles on both sides
        ENTER: begin
          count <= count + 2'd1;
          if (count == 2'd1) begin
            mb_en <= 1'b1;
          end
          if (count == 2'd2) begin
            state <= RUN;
          end
        end

        RUN: begin
          second <= paired & ~second;
          if (step_addr) begin
            addr <= descending ? addr - 9'd1 : addr + 9'd1;
          end
          if (element_end) begin
            element <= element + 3'd1;
            addr    <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
          end
          if (pass_end) begin
            state   <= GAP;
            count   <= 2'd0;
            element <= 3'd0;
            addr    <= 9'd0;
          end
        end

        // the selection holds until the last read of the pass is compared
        GAP: begin
          count <= count + 2'd1;
          if (count == 2'd1) begin
            count <= 2'd0;
            state <= RUN;
            if (both) begin
              checkerboard <= ~checkerboard;
            end
            if (!both || checkerboard) begin
              if (run_end) begin
                state <= EXIT;
              end else if (macro >= FIRST_BANK && !port) begin
                port <= 1'b1;
              end else begin
                macro <= macro + 4'd1;
                port  <= 1'b0;
              end
            end
          end
        end

        // BIST_EN falls, and the run ends once the log has taken the last fail
        EXIT: begin
          count <= count + 2'd1;
          if (count == 2'd0) begin
            mb_en <= 1'b0;
          end
          if (count == 2'd3) begin
            state     <= IDLE;
            bist_busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= (state == EXIT) & (count == 2'd3);
    end
  end

  // operation of this cycle
  logic issue;
  logic op_write;
  logic op_read;
  logic op_value;
  logic even_bit;
  logic odd_bit;

  assign issue    = state == RUN;
  assign op_write = (element == 3'd0) | (paired & second);
  assign op_read  = (element == 3'd5) | (paired & ~second);
  assign op_value = paired & (second ^ ~element[0]);
  assign even_bit = op_value ^ (checkerboard & ~addr[0]);
  assign odd_bit  = op_value ^ (checkerboard & addr[0]);

  // bist bus, one register stage ahead of the macros
  logic       din_even;
  logic       din_odd;
  logic       cmp_next;
  logic       expect_even_next;
  logic       expect_odd_next;
  logic       expect_even;
  logic       expect_odd;
  logic [3:0] sel_macro;
  logic [8:0] read_addr;
  logic [8:0] cmp_addr;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_sel           <= 14'd0;
      mb_port          <= 1'b0;
      mb_write         <= 1'b0;
      mb_read          <= 1'b0;
      mb_addr          <= 9'd0;
      din_even         <= 1'b0;
      din_odd          <= 1'b0;
      sel_macro        <= 4'd0;
      cmp_next         <= 1'b0;
      mb_cmp           <= 1'b0;
      expect_even_next <= 1'b0;
      expect_odd_next  <= 1'b0;
      expect_even      <= 1'b0;
      expect_odd       <= 1'b0;
      read_addr        <= 9'd0;
      cmp_addr         <= 9'd0;
    end else begin
      mb_sel           <= (state == RUN || state == GAP) ? 14'(1) << macro : 14'd0;
      mb_port          <= port;
      mb_write         <= issue & op_write;
      mb_read          <= issue & op_read;
      mb_addr          <= addr;
      din_even         <= even_bit;
      din_odd          <= odd_bit;
      sel_macro        <= macro;
      cmp_next         <= mb_read;
      mb_cmp           <= cmp_next;
      expect_even_next <= din_even;
      expect_odd_next  <= din_odd;
      expect_even      <= expect_even_next;
      expect_odd       <= expect_odd_next;
      read_addr        <= mb_addr;
      cmp_addr         <= read_addr;
    end
  end

  assign mb_din    = {32{din_odd, din_even}};
  assign mb_expect = {32{expect_odd, expect_even}};

  // fail vectors, registered per macro group before they are combined, because the
  // wrapper comparators and the long return wires leave no room for the OR in the same cycle
  logic        fail_clk;
  logic        fail_valid;
  logic [63:0] tile_fail;
  logic [31:0] meas_fail;
  logic [15:0] bank_fail;
  logic [3:0]  fail_macro;
  logic        fail_port;
  logic [8:0]  fail_addr;

  rsm_clock_gate u_fail_gate (
    .clk     (clk),
    .en      (mb_cmp),
    .test_en (scan_en),
    .gclk    (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    tile_fail  <= mb_fail_tile[63:0] | mb_fail_tile[127:64] | mb_fail_tile[191:128] | mb_fail_tile[255:192];
    meas_fail  <= mb_fail_meas[31:0] | mb_fail_meas[63:32];
    bank_fail  <= mb_fail_bank[15:0] | mb_fail_bank[31:16] | mb_fail_bank[47:32] | mb_fail_bank[63:48]
                | mb_fail_bank[79:64] | mb_fail_bank[95:80] | mb_fail_bank[111:96] | mb_fail_bank[127:112];
    fail_macro <= sel_macro;
    fail_port  <= mb_port;
    fail_addr  <= cmp_addr;
  end

  // combined vector to the log
  logic [63:0] fail_vector;
  logic        log_clk;

  assign fail_vector = tile_fail | {32'd0, meas_fail} | {48'd0, bank_fail};

  rsm_clock_gate u_log_gate (
    .clk     (clk),
    .en      (fail_valid),
    .test_en (scan_en),
    .gclk    (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_fail  <= fail_vector;
    log_macro <= fail_macro;
    log_port  <= fail_port;
    log_addr  <= fail_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_valid <= 1'b0;
      log_wr     <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      fail_valid <= mb_cmp;
      log_wr     <= fail_valid & |fail_vector;
      bist_fail  <= ~accept & (bist_fail | log_wr);
    end
  end

endmodule
