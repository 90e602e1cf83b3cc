module tb_banks #(
  parameter int LANES = 2
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [4*LANES-1:0]  lane_upd_valid = '0;
  logic [36*LANES-1:0] lane_upd_addr = '0;
  logic [32*LANES-1:0] lane_upd_inc = '0;
  logic [2*LANES-1:0]  lane_upd_hyp = '0;

  logic [7:0]   bank_upd_valid;
  logic [71:0]  bank_upd_addr;
  logic [63:0]  bank_upd_inc;
  logic         clr_en = 1'b0;
  logic [8:0]   clr_addr = '0;
  logic [7:0]   busy;
  logic [7:0]   sat;
  logic [7:0]   a_men;
  logic [71:0]  a_addr;
  logic [127:0] a_dout;
  logic [7:0]   b_men;
  logic [71:0]  b_addr;
  logic [127:0] b_din;
  logic [127:0] sw_data;
  logic [8:0]   peek_addr = '0;
  logic [127:0] peek_data;
  int           conflicts [8];
  int           conflict_total;
  int           conflict_base;

  rsm_update_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .lane_upd_valid (lane_upd_valid),
    .lane_upd_addr  (lane_upd_addr),
    .lane_upd_inc   (lane_upd_inc),
    .lane_upd_hyp   (lane_upd_hyp),
    .bank_upd_valid (bank_upd_valid),
    .bank_upd_addr  (bank_upd_addr),
    .bank_upd_inc   (bank_upd_inc)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rsm_bank_update u_update (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .upd_valid (bank_upd_valid[b]),
      .upd_addr  (bank_upd_addr[9*b +: 9]),
      .upd_inc   (bank_upd_inc[8*b +: 8]),
      .sw_rd     (1'b0),
      .sw_addr   (9'd0),
      .sw_data   (sw_data[16*b +: 16]),
      .clr_en    (clr_en),
      .clr_addr  (clr_addr),
      .busy      (busy[b]),
      .sat       (sat[b]),
      .a_men     (a_men[b]),
      .a_addr    (a_addr[9*b +: 9]),
      .a_dout    (a_dout[16*b +: 16]),
      .b_men     (b_men[b]),
      .b_addr    (b_addr[9*b +: 9]),
      .b_din     (b_din[16*b +: 16])
    );

    sram_bank_model u_sram (
      .clk       (clk),
      .a_men     (a_men[b]),
      .a_addr    (a_addr[9*b +: 9]),
      .a_dout    (a_dout[16*b +: 16]),
      .b_men     (b_men[b]),
      .b_addr    (b_addr[9*b +: 9]),
      .b_din     (b_din[16*b +: 16]),
      .peek_addr (peek_addr),
      .peek_data (peek_data[16*b +: 16]),
      .conflicts (conflicts[b])
    );
  end

  // cycle count and per-case observations
  int cycle = 0;
  int first_lane = -1;
  int first_write = -1;
  logic sat_seen = 1'b0;
  logic counting = 1'b0;
  int forwards [3] = '{0, 0, 0};
  logic [7:0] from_write;
  logic [7:0] from_history1;
  logic [7:0] from_history2;

  for (genvar b = 0; b < 8; b++) begin : g_probe
    assign from_write[b] = g_bank[b].u_update.add_valid && g_bank[b].u_update.add_from_write;
    assign from_history1[b] = g_bank[b].u_update.add_valid && !g_bank[b].u_update.add_from_write
                              && g_bank[b].u_update.add_from_history1;
    assign from_history2[b] = g_bank[b].u_update.add_valid && !g_bank[b].u_update.add_from_write
                              && !g_bank[b].u_update.add_from_history1 && g_bank[b].u_update.add_from_history2;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (counting) begin
      if (|sat) begin
        sat_seen <= 1'b1;
      end
      forwards[0] <= forwards[0] + $countones(from_write);
      forwards[1] <= forwards[1] + $countones(from_history1);
      forwards[2] <= forwards[2] + $countones(from_history2);
      if (first_lane < 0 && |lane_upd_valid) begin
        first_lane <= cycle;
      end
      if (first_write < 0 && |b_men) begin
        first_write <= cycle;
      end
    end
  end

  string stim_path;
  string result_path;
  int stim;
  int result;
  string op;
  string name;
  logic [63:0] valid_field;
  logic [255:0] addr_field;
  logic [255:0] inc_field;
  logic [63:0] hyp_field;
  int wait_cycles;

  initial begin
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "usage: +stim=FILE +result=FILE");
    end
    stim = $fopen(stim_path, "r");
    result = $fopen(result_path, "w");
    if (stim == 0 || result == 0) begin
      $fatal(1, "cannot open %s or %s", stim_path, result_path);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while ($fscanf(stim, "%s", op) == 1) begin
      if (op == "C") begin
        void'($fscanf(stim, "%s", name));

        // bank clear as the sequencer runs it
        for (int w = 0; w < 512; w++) begin
          @(negedge clk);
          clr_en = 1'b1;
          clr_addr = 9'(w);
        end
        @(negedge clk);
        clr_en = 1'b0;
        repeat (3) @(negedge clk);
        sat_seen = 1'b0;
        first_lane = -1;
        first_write = -1;
        forwards = '{0, 0, 0};
        conflict_base = 0;
        for (int b = 0; b < 8; b++) begin
          conflict_base += conflicts[b];
        end
        counting = 1'b1;
      end else if (op == "U") begin
        void'($fscanf(stim, "%h %h %h %h", valid_field, addr_field, inc_field, hyp_field));
        @(negedge clk);
        lane_upd_valid = valid_field[4*LANES-1:0];
        lane_upd_addr = addr_field[36*LANES-1:0];
        lane_upd_inc = inc_field[32*LANES-1:0];
        lane_upd_hyp = hyp_field[2*LANES-1:0];
      end else if (op == "E") begin
        @(negedge clk);
        lane_upd_valid = '0;

        wait_cycles = 0;
        repeat (3) @(negedge clk);
        while (busy != 8'h00 || bank_upd_valid != 8'h00) begin
          @(negedge clk);
          wait_cycles++;
          if (wait_cycles > 20) begin
            $fatal(1, "case %s: banks still busy", name);
          end
        end
        @(negedge clk);
        counting = 1'b0;

        conflict_total = -conflict_base;
        for (int b = 0; b < 8; b++) begin
          conflict_total += conflicts[b];
        end
        $fwrite(result, "case %s sat %0d latency %0d forward %0d %0d %0d conflicts %0d\n", name, sat_seen,
                first_write - first_lane, forwards[0], forwards[1], forwards[2], conflict_total);
        for (int w = 0; w < 512; w++) begin
          peek_addr = 9'(w);
          #1;
          $fwrite(result, "%032h\n", peek_data);
        end
      end else begin
        $fatal(1, "bad stimulus line %s", op);
      end
    end

    $fclose(result);
    $finish;
  end

endmodule
