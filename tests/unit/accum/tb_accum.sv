module tb_accum;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         start = 1'b0;
  logic         done;
  logic [7:0]   sw_rd;
  logic [8:0]   sw_addr;
  logic [127:0] sw_data;
  logic         meas_rd_en;
  logic [8:0]   meas_rd_addr;
  logic [31:0]  meas_rd_data;
  logic [287:0] acc_a;
  logic [143:0] acc_g;
  logic [47:0]  acc_e;

  logic [7:0]   busy;
  logic [7:0]   sat;
  logic [7:0]   a_men;
  logic [71:0]  a_addr;
  logic [127:0] a_dout;
  logic [7:0]   b_men;
  logic [71:0]  b_addr;
  logic [127:0] b_din;
  logic [8:0]   peek_addr = '0;
  logic [127:0] peek_data;
  int           conflicts [8];
  logic [15:0]  bank_image [8][512];
  logic         load = 1'b0;

  rsm_gn_accum u_accum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .done         (done),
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

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rsm_bank_update u_update (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .upd_valid (1'b0),
      .upd_addr  (9'd0),
      .upd_inc   (8'd0),
      .sw_rd     (sw_rd[b]),
      .sw_addr   (sw_addr),
      .sw_data   (sw_data[16*b +: 16]),
      .clr_en    (1'b0),
      .clr_addr  (9'd0),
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

    always @(posedge load) begin
      for (int w = 0; w < 512; w++) begin
        u_sram.mem[w] = bank_image[b][w];
      end
    end
  end

  // measured map store, data three cycles after the request and random otherwise
  logic [31:0] meas_mem [512];
  logic [31:0] meas_stage [3];

  always @(posedge clk) begin
    meas_stage[0] <= meas_rd_en ? meas_mem[meas_rd_addr] : $urandom;
    meas_stage[1] <= meas_stage[0];
    meas_stage[2] <= meas_stage[1];
  end

  assign meas_rd_data = meas_stage[2];

  // observation
  int cycle = 0;
  int start_cycle;
  int done_cycle;
  int done_count;
  int late_requests;
  int sat_count;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start) begin
      start_cycle <= cycle;
    end
    if (done) begin
      done_cycle <= cycle;
      done_count <= done_count + 1;
    end
    if (done_count > 0 && (sw_rd != 8'h00 || meas_rd_en)) begin
      late_requests <= late_requests + 1;
    end
    if (|sat) begin
      sat_count <= sat_count + 1;
    end
  end

  string stim_path;
  string result_path;
  int stim;
  int result;
  string op;
  string name;
  int preload;
  int hold;
  logic [15:0] value;
  logic [287:0] held_a;
  logic [143:0] held_g;
  logic [47:0] held_e;
  int changed;
  int conflict_total;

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
      if (op != "C") begin
        $fatal(1, "bad stimulus line %s", op);
      end
      void'($fscanf(stim, "%s %d %d", name, preload, hold));

      if (preload != 0) begin
        for (int b = 0; b < 8; b++) begin
          for (int w = 0; w < 512; w++) begin
            void'($fscanf(stim, "%h", value));
            bank_image[b][w] = value;
          end
        end
        load = 1'b1;
        #1;
        load = 1'b0;
      end
      for (int i = 0; i < 1024; i++) begin
        void'($fscanf(stim, "%h", value));
        meas_mem[i / 2][16 * (i % 2) +: 16] = value;
      end

      done_count = 0;
      late_requests = 0;
      sat_count = 0;
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      while (done_count == 0) begin
        @(negedge clk);
        if (cycle - start_cycle > 2000) begin
          $fatal(1, "case %s: no done", name);
        end
      end

      // sums must hold until the next start
      held_a = acc_a;
      held_g = acc_g;
      held_e = acc_e;
      changed = 0;
      repeat (hold) begin
        @(negedge clk);
        if (acc_a != held_a || acc_g != held_g || acc_e != held_e) begin
          changed++;
        end
      end

      conflict_total = 0;
      for (int b = 0; b < 8; b++) begin
        conflict_total += conflicts[b];
      end
      $fwrite(result, "case %s cycles %0d done %0d late %0d changed %0d conflicts %0d sat %0d\n",
              name, done_cycle - start_cycle, done_count, late_requests, changed, conflict_total, sat_count);
      $fwrite(result, "%072h\n%036h\n%012h\n", held_a, held_g, held_e);
      for (int w = 0; w < 512; w++) begin
        peek_addr = 9'(w);
        #1;
        $fwrite(result, "%032h\n", peek_data);
      end
    end

    $fclose(result);
    $finish;
  end

endmodule
