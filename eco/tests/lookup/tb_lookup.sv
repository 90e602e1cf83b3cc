module tb_lookup #(
  parameter int WALKS = 4
);

  localparam int POSTS = 4096 * WALKS;
  localparam int LATENCY = 27;
  localparam int WINDOW = LATENCY + POSTS + 8;
  localparam int LEAD = 3;
  localparam int PERIOD = 3;
  localparam int QUIET = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [23:0]  cfg_tile_x0;
  logic [23:0]  cfg_tile_y0;
  logic [15:0]  cfg_spacing;
  logic         bs_wr_en = 1'b0;
  logic [5:0]   bs_wr_addr = '0;
  logic [7:0]   bs_wr_data = '0;
  logic         bs_lookup = 1'b0;
  logic [7:0]   bs_rd_weight;
  logic         bs_rd_hit;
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
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cfg_tile_x0  (cfg_tile_x0),
    .cfg_tile_y0  (cfg_tile_y0),
    .cfg_spacing  (cfg_spacing),
    .bs_wr_en     (bs_wr_en),
    .bs_wr_addr   (bs_wr_addr),
    .bs_wr_data   (bs_wr_data),
    .bs_lookup    (bs_lookup),
    .bs_rd_weight (bs_rd_weight),
    .bs_rd_hit    (bs_rd_hit),
    .start        (start),
    .pose         (pose),
    .vel          (vel),
    .busy         (busy),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .post_valid   (post_valid),
    .post_data    (post_data)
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

  // scene and table
  logic [94:0]  expect_post [4096];
  logic [71:0]  config_wide [5];
  logic [7:0]   case_table [64];
  logic [7:0]   table_now [64];
  string        folder;

  // tallies, one per check
  typedef enum int {
    IDLE_LOOKUP,
    IDLE_QUIET,
    AFTER_IDLE,
    PASS_MODEL,
    BUSY_BUS,
    BUSY_WEIGHT,
    IDLE_RULE,
    SWEEP_REACH,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{"idle_lookup", "idle_quiet", "after_idle", "pass_model",
                                 "busy_bus", "busy_weight", "idle_rule", "sweep_reach"};
  int    compared [CHECKS];
  int    missed [CHECKS];

  task automatic check(input check_t which, input bit condition, input string message);
    compared[which]++;
    if (!condition) begin
      missed[which]++;
      if (missed[which] <= 5) begin
        $display("MISMATCH %s: %s", check_name[which], message);
      end
    end
  endtask

  // one pass's ports by cycle from its start
  logic         got_valid [WINDOW];
  logic [94:0]  got_data [WINDOW];
  logic         got_busy [WINDOW];
  logic         got_read [WINDOW];
  logic [9:0]   got_addr [WINDOW];
  logic         base_valid [WINDOW];
  logic [94:0]  base_data [WINDOW];
  logic         base_busy [WINDOW];
  logic         base_read [WINDOW];
  logic [9:0]   base_addr [WINDOW];
  bit           reached [LEAD + WINDOW];

  bit           in_pass = 1'b0;
  bit           sweeping = 1'b0;
  bit           quiet_watch = 1'b0;
  int           offset;
  bit           pulse_before = 1'b0;
  logic         busy_before;
  logic [5:0]   name_before;
  int           pulse_cycle;
  int           busy_lookups;
  int           busy_hits;

  // The ports of one cycle are sampled at its falling edge before the inputs change, so the
  // lookup's outputs are read with the name that its pulse carried.
  task automatic step(input bit pulse, input bit go, input logic [5:0] name);
    @(negedge clk);

    if (pulse_before) begin
      if (!sweeping) begin
        check(IDLE_LOOKUP, bs_rd_hit && bs_rd_weight == table_now[name_before],
              $sformatf("idle lookup of entry %0d: hit %b weight %h, entry holds %h",
                        name_before, bs_rd_hit, bs_rd_weight, table_now[name_before]));
      end else if (!busy_before) begin
        check(IDLE_RULE, bs_rd_hit && bs_rd_weight == table_now[name_before],
              $sformatf("lookup at %0d with busy low, entry %0d: hit %b weight %h, entry holds %h",
                        pulse_cycle, name_before, bs_rd_hit, bs_rd_weight, table_now[name_before]));
      end else begin
        busy_lookups++;
        if (bs_rd_hit) begin
          busy_hits++;
          check(BUSY_WEIGHT, bs_rd_weight == table_now[name_before],
                $sformatf("lookup at %0d during the pass, entry %0d: hit with weight %h, entry holds %h",
                          pulse_cycle, name_before, bs_rd_weight, table_now[name_before]));
        end
      end
    end

    if (quiet_watch) begin
      check(IDLE_QUIET, !rd_en && !post_valid && !busy,
            $sformatf("rd_en %b post_valid %b busy %b while idle", rd_en, post_valid, busy));
    end

    if (in_pass && offset >= 0 && offset < WINDOW) begin
      got_valid[offset] = post_valid;
      got_data[offset] = post_data;
      got_busy[offset] = busy;
      got_read[offset] = rd_en;
      got_addr[offset] = rd_addr;
    end

    if (in_pass && pulse) begin
      reached[offset + LEAD] = 1'b1;
    end
    bs_lookup = pulse;
    start = go;
    if (pulse) begin
      bs_wr_addr = name;
    end
    pulse_before = pulse;
    busy_before = busy;
    name_before = bs_wr_addr;
    pulse_cycle = offset;
    offset++;
  endtask

  task automatic load_table(input logic [7:0] values [64]);
    for (int e = 0; e < 64; e++) begin
      @(negedge clk);
      bs_wr_en = 1'b1;
      bs_wr_addr = 6'(e);
      bs_wr_data = values[e];
      table_now[e] = values[e];
    end
    @(negedge clk);
    bs_wr_en = 1'b0;
  endtask

  task automatic idle_lookups(input int spacing, input bit shuffled);
    int order [64];
    for (int e = 0; e < 64; e++) begin
      order[e] = e;
    end
    if (shuffled) begin
      order.shuffle();
    end

    quiet_watch = 1'b1;
    repeat (QUIET) step(1'b0, 1'b0, '0);
    for (int n = 0; n < 64; n++) begin
      step(1'b1, 1'b0, 6'(order[n]));
      repeat (spacing - 1) step(1'b0, 1'b0, '0);
    end
    repeat (QUIET) step(1'b0, 1'b0, '0);
    quiet_watch = 1'b0;
  endtask

  // Every second lookup names the entry whose weight the base pass put on the post bus two
  // cycles later, so that lookups during a pass also meet the pass's own select.
  function automatic logic [5:0] pick_name(input int at);
    logic [5:0] name;
    name = 6'($urandom);
    if (at % 2 == 0 && at + 2 >= 0 && at + 2 < WINDOW && base_valid[at + 2]) begin
      for (int e = 63; e >= 0; e--) begin
        if (table_now[e] == base_data[at + 2][9:2]) begin
          name = 6'(e);
        end
      end
    end
    return name;
  endfunction

  task automatic run_pass(input bit lookups, input int phase);
    offset = -LEAD;
    in_pass = 1'b1;
    sweeping = lookups;
    for (int at = -LEAD; at < WINDOW; at++) begin
      step(lookups && at < WINDOW - 1 && (at + LEAD) % PERIOD == phase, at == 0, pick_name(at));
    end
    in_pass = 1'b0;
    repeat (QUIET) step(1'b0, 1'b0, '0);
    sweeping = 1'b0;
  endtask

  task automatic keep_base();
    for (int at = 0; at < WINDOW; at++) begin
      base_valid[at] = got_valid[at];
      base_data[at] = got_data[at];
      base_busy[at] = got_busy[at];
      base_read[at] = got_read[at];
      base_addr[at] = got_addr[at];
    end
  endtask

  // post bus and tile reads against the base pass
  task automatic compare_base(input check_t which, input string label);
    for (int at = 0; at < WINDOW; at++) begin
      check(which, got_valid[at] == base_valid[at] && (!got_valid[at] || got_data[at] == base_data[at]),
            $sformatf("%s cycle %0d: post_valid %b data %h, base %b %h", label, at,
                      got_valid[at], got_data[at], base_valid[at], base_data[at]));
      check(which, got_busy[at] == base_busy[at] && got_read[at] == base_read[at]
                   && (!got_read[at] || got_addr[at] == base_addr[at]),
            $sformatf("%s cycle %0d: busy %b rd_en %b rd_addr %h, base %b %b %h", label, at,
                      got_busy[at], got_read[at], got_addr[at], base_busy[at], base_read[at], base_addr[at]));
    end
  endtask

  // post bus against the model, one post a cycle from LATENCY on
  task automatic compare_model(input string label);
    int seen = 0;
    int fall = -1;
    for (int at = 0; at < WINDOW; at++) begin
      if (got_valid[at]) begin
        check(PASS_MODEL, at == LATENCY + seen && got_data[at] == (expect_post[seen % 4096] | 95'(seen / 4096)),
              $sformatf("%s post %0d at cycle %0d: %h, model %h", label, seen, at, got_data[at],
                        expect_post[seen % 4096] | 95'(seen / 4096)));
        seen++;
      end
      if (at > 0 && fall < 0 && !got_busy[at]) begin
        fall = at;
      end
    end
    check(PASS_MODEL, seen == POSTS, $sformatf("%s: %0d posts", label, seen));
    check(PASS_MODEL, got_busy[1] && fall == LATENCY + POSTS,
          $sformatf("%s: busy %b after the accept, low again at cycle %0d", label, got_busy[1], fall));
  endtask

  logic [7:0] spread_table [64];

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL no +case");
      $finish;
    end
    $readmemh({folder, "/config.hex"}, config_wide);
    $readmemh({folder, "/table.hex"}, case_table);
    $readmemh({folder, "/tile.hex"}, tile);
    $readmemh({folder, "/expect.hex"}, expect_post);
    cfg_tile_x0 = config_wide[0][23:0];
    cfg_tile_y0 = config_wide[1][23:0];
    cfg_spacing = config_wide[2][15:0];
    pose = config_wide[3];
    vel = config_wide[4][47:0];
    for (int e = 0; e < 64; e++) begin
      spread_table[e] = 8'(255 - 3 * e);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // base pass, with no lookup since reset
    load_table(case_table);
    repeat (5) step(1'b0, 1'b0, '0);
    run_pass(1'b0, 0);
    keep_base();
    compare_model("base pass");

    // idle lookups, then the same pass
    idle_lookups(2, 1'b0);
    idle_lookups(3, 1'b1);
    run_pass(1'b0, 0);
    compare_base(AFTER_IDLE, "pass after idle lookups");
    compare_model("pass after idle lookups");

    // a table of distinct weights, then the scene's table again
    load_table(spread_table);
    idle_lookups(2, 1'b1);
    load_table(case_table);
    idle_lookups(4, 1'b1);

    // lookups every third cycle, one phase a pass
    for (int phase = 0; phase < PERIOD; phase++) begin
      run_pass(1'b1, phase);
      compare_base(BUSY_BUS, $sformatf("pass with lookups at phase %0d", phase));
      compare_model($sformatf("pass with lookups at phase %0d", phase));
    end

    for (int at = -LEAD; at <= LATENCY + POSTS + LEAD; at++) begin
      check(SWEEP_REACH, reached[at + LEAD], $sformatf("no lookup at cycle %0d of a pass", at));
    end

    $display("lookups during a pass: %0d, %0d hit", busy_lookups, busy_hits);
    for (int c = 0; c < CHECKS; c++) begin
      $display("check %s %0d compared %0d missed", check_name[c], compared[c], missed[c]);
    end
    $display("done %s walks %0d", folder, WALKS);
    $finish;
  end

endmodule
