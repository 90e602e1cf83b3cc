module tb_geometry #(
  parameter int WALKS = 2
);

  localparam int POSTS = 4096 * WALKS;
  localparam int LATENCY = 27;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [23:0]  cfg_tile_x0;
  logic [23:0]  cfg_tile_y0;
  logic [15:0]  cfg_spacing;
  logic         bs_wr_en = 1'b0;
  logic [5:0]   bs_wr_addr = '0;
  logic [7:0]   bs_wr_data = '0;
  logic         start = 1'b0;
  logic [71:0]  pose;
  logic [47:0]  vel;
  logic         busy;
  logic         rd_en;
  logic [9:0]   rd_addr;
  logic [63:0]  rd_data;
  logic         post_valid;
  logic [94:0]  post_data;

  rsm_geometry #(
    .WALKS (WALKS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .cfg_tile_x0 (cfg_tile_x0),
    .cfg_tile_y0 (cfg_tile_y0),
    .cfg_spacing (cfg_spacing),
    .bs_wr_en    (bs_wr_en),
    .bs_wr_addr  (bs_wr_addr),
    .bs_wr_data  (bs_wr_data),
    .start       (start),
    .pose        (pose),
    .vel         (vel),
    .busy        (busy),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .post_valid  (post_valid),
    .post_data   (post_data)
  );

  always #5 clk = ~clk;

  // tile buffer with three cycles of read latency, noise when not read
  logic [63:0]  tile [1024];
  logic [63:0]  read_stage1;
  logic [63:0]  read_stage2;
  logic         read_valid1;
  logic         read_valid2;

  always_ff @(posedge clk) begin
    read_stage1 <= tile[rd_addr];
    read_valid1 <= rd_en;
    read_stage2 <= read_stage1;
    read_valid2 <= read_valid1;
    rd_data <= read_valid2 ? read_stage2 : {$urandom, $urandom};
  end

  // expected posts and checks
  logic [94:0]  expect_post [4096];
  logic [23:0]  config_words [5];
  logic [71:0]  config_wide [5];
  logic [7:0]   table_values [64];
  string        folder;
  int           errors = 0;
  int           cycle = 0;
  int           start_cycle;
  int           seen;
  int           first_cycle;
  int           last_cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH cycle %0d: %s", cycle, message);
      end
    end
  endtask

  task automatic run_once();
    logic [94:0]  want;
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    seen = 0;
    first_cycle = -1;
    last_cycle = -1;
    while (busy || seen == 0) begin
      check(busy, "busy low before the last post");
      if (post_valid) begin
        want = expect_post[seen % 4096] | 95'(seen / 4096);
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        check(cycle == start_cycle + LATENCY + seen, $sformatf("post %0d late or early", seen));
        check(post_data == want, $sformatf("post %0d got %h want %h", seen, post_data, want));
        seen++;
        last_cycle = cycle;
      end
      @(negedge clk);
      if (cycle > start_cycle + POSTS + 100) begin
        break;
      end
    end
    check(seen == POSTS, $sformatf("%0d posts seen", seen));
    check(!busy && cycle == last_cycle + 1, "busy did not fall after the last post");
    repeat (3) begin
      check(!post_valid && !busy && !rd_en, "activity after the run");
      @(negedge clk);
    end
    $display("run: first post %0d cycles after start, %0d posts, last at +%0d", first_cycle - start_cycle, seen, last_cycle - start_cycle);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL no +case");
      $finish;
    end
    $readmemh({folder, "/config.hex"}, config_wide);
    $readmemh({folder, "/table.hex"}, table_values);
    $readmemh({folder, "/tile.hex"}, tile);
    $readmemh({folder, "/expect.hex"}, expect_post);
    cfg_tile_x0 = config_wide[0][23:0];
    cfg_tile_y0 = config_wide[1][23:0];
    cfg_spacing = config_wide[2][15:0];
    pose = config_wide[3];
    vel = config_wide[4][47:0];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!busy && !post_valid && !rd_en, "outputs after reset");
    for (int e = 0; e < 64; e++) begin
      bs_wr_en = 1'b1;
      bs_wr_addr = 6'(e);
      bs_wr_data = table_values[e];
      @(negedge clk);
    end
    bs_wr_en = 1'b0;
    repeat (5) @(negedge clk);

    run_once();
    repeat (7) @(negedge clk);
    run_once();

    if (errors == 0) begin
      $display("PASS %s walks %0d", folder, WALKS);
    end else begin
      $display("FAIL %s walks %0d: %0d mismatches", folder, WALKS, errors);
    end
    $finish;
  end

endmodule
