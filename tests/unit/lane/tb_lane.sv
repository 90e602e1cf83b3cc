module tb_lane #(
  parameter int LANES = 2,
  parameter int INDEX = 0
);

  localparam int LATENCY = 12;
  localparam int DEPTH = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [47:0]  vel;
  logic [143:0] cfg_step;
  logic [19:0]  cfg_range_min;
  logic [15:0]  cfg_range_scale;
  logic [17:0]  cfg_doppler_min;
  logic [15:0]  cfg_doppler_scale;
  logic         post_valid = 1'b0;
  logic [94:0]  post_data = '0;
  logic [3:0]   upd_valid;
  logic [35:0]  upd_addr;
  logic [31:0]  upd_inc;
  logic [1:0]   upd_hyp;

  rsm_lane #(
    .LANES (LANES),
    .INDEX (INDEX)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .vel               (vel),
    .cfg_step          (cfg_step),
    .cfg_range_min     (cfg_range_min),
    .cfg_range_scale   (cfg_range_scale),
    .cfg_doppler_min   (cfg_doppler_min),
    .cfg_doppler_scale (cfg_doppler_scale),
    .post_valid        (post_valid),
    .post_data         (post_data),
    .upd_valid         (upd_valid),
    .upd_addr          (upd_addr),
    .upd_inc           (upd_inc),
    .upd_hyp           (upd_hyp)
  );

  always #5 clk = ~clk;

  logic [143:0] config_lines [6];
  logic [95:0]  stimulus [DEPTH];
  logic [73:0]  expected [DEPTH];
  logic [31:0]  length_line [1];
  string        folder;
  int           length;
  int           errors = 0;
  int           updates = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %s", message);
      end
    end
  endtask

  task automatic compare(input int line);
    logic [73:0] want;
    want = (line >= 0 && line < length) ? expected[line] : 74'd0;
    check(upd_valid == want[73:70], $sformatf("line %0d valid %b want %b", line, upd_valid, want[73:70]));
    for (int n = 0; n < 4; n++) begin
      if (upd_valid[n]) begin
        updates++;
        check(upd_addr[9*n +: 9] == want[34 + 9*n +: 9] && upd_inc[8*n +: 8] == want[2 + 8*n +: 8],
              $sformatf("line %0d slot %0d %h/%h want %h/%h", line, n, upd_addr[9*n +: 9], upd_inc[8*n +: 8],
                        want[34 + 9*n +: 9], want[2 + 8*n +: 8]));
      end
    end
    if (|upd_valid) begin
      check(upd_hyp == want[1:0], $sformatf("line %0d hypothesis %0d want %0d", line, upd_hyp, want[1:0]));
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL no +case");
      $finish;
    end
    $readmemh({folder, "/config.hex"}, config_lines);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/length.hex"}, length_line);
    length = int'(length_line[0]);
    vel = config_lines[0][47:0];
    cfg_step = config_lines[1];
    cfg_range_min = config_lines[2][19:0];
    cfg_range_scale = config_lines[3][15:0];
    cfg_doppler_min = config_lines[4][17:0];
    cfg_doppler_scale = config_lines[5][15:0];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int cycle = 1; cycle < 26; cycle++) begin
      compare(-1);
      @(negedge clk);
    end

    // the stream starts 27 cycles after start, as from the geometry
    for (int cycle = 0; cycle < length + LATENCY + 4; cycle++) begin
      if (cycle < length) begin
        post_valid = stimulus[cycle][95];
        post_data = stimulus[cycle][94:0];
      end else begin
        post_valid = 1'b0;
      end
      compare(cycle - LATENCY);
      @(negedge clk);
    end

    if (errors == 0) begin
      $display("PASS %s lanes %0d index %0d: %0d updates", folder, LANES, INDEX, updates);
    end else begin
      $display("FAIL %s lanes %0d index %0d: %0d mismatches", folder, LANES, INDEX, errors);
    end
    $finish;
  end

endmodule
