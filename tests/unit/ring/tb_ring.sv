`timescale 1ps/1ps

module tb_ring;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;
  localparam logic [1:0] OP_DONE  = 2'd3;

  localparam logic [7:0] ACCEPTED = 8'h01;
  localparam logic [7:0] ERROR    = 8'h02;
  localparam logic [7:0] BUSY     = 8'h04;
  localparam logic [7:0] DATA     = 8'h08;

  localparam int PAIRS = 2;

  // clocks, periods in ps
  int ring_period = 50000;
  int clk_period_a = 8510;
  int clk_period_b = 9370;
  int strict = 1;

  logic ring_clk = 1'b0;
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;

  initial begin
    void'($value$plusargs("ring_ps=%d", ring_period));
    void'($value$plusargs("clk_a_ps=%d", clk_period_a));
    void'($value$plusargs("clk_b_ps=%d", clk_period_b));
    void'($value$plusargs("strict=%d", strict));
  end

  initial begin
    #(1000 + $urandom_range(0, ring_period));
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  initial begin
    #(1000 + $urandom_range(0, clk_period_a));
    forever #(clk_period_a / 2) clk_a = ~clk_a;
  end

  initial begin
    #(1000 + $urandom_range(0, clk_period_b));
    forever #(clk_period_b / 2) clk_b = ~clk_b;
  end

  int ring_cycle = 0;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // two pairs in a chain: master -> A -> B -> monitor
  logic ring_rst_n_a = 1'b0;
  logic ring_rst_n_b = 1'b0;
  logic rst_n_a = 1'b0;
  logic rst_n_b = 1'b0;

  logic       in_valid = 1'b0;
  logic [7:0] in_data = 8'h00;
  logic       a_valid;
  logic [7:0] a_data;
  logic       b_valid;
  logic [7:0] b_data;

  logic [2:0]  live [PAIRS];
  logic [7:0]  events [PAIRS];
  logic        iter_done [PAIRS];
  logic [15:0] iter_cycles [PAIRS];
  logic [3:0]  log_count [PAIRS];
  logic        log_overflow [PAIRS];

  initial begin
    for (int p = 0; p < PAIRS; p++) begin
      live[p] = 3'b001;
      events[p] = 8'h00;
      iter_done[p] = 1'b0;
      iter_cycles[p] = 16'd0;
      log_count[p] = 4'd0;
      log_overflow[p] = 1'b0;
    end
  end

  ring_pair #(.LANES(2), .SALT(8'hA0)) pair_a (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_a),
    .clk            (clk_a),
    .rst_n          (rst_n_a),
    .ring_in_valid  (in_valid),
    .ring_in_data   (in_data),
    .ring_out_valid (a_valid),
    .ring_out_data  (a_data),
    .live           (live[0]),
    .events         (events[0]),
    .iter_done      (iter_done[0]),
    .iter_cycles    (iter_cycles[0]),
    .log_count      (log_count[0]),
    .log_overflow   (log_overflow[0])
  );

  ring_pair #(.LANES(4), .SALT(8'hB1)) pair_b (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_b),
    .clk            (clk_b),
    .rst_n          (rst_n_b),
    .ring_in_valid  (a_valid),
    .ring_in_data   (a_data),
    .ring_out_valid (b_valid),
    .ring_out_data  (b_data),
    .live           (live[1]),
    .events         (events[1]),
    .iter_done      (iter_done[1]),
    .iter_cycles    (iter_cycles[1]),
    .log_count      (log_count[1]),
    .log_overflow   (log_overflow[1])
  );

  // a reset synchronizer on its own, for its latency and test mode
  logic sync_in = 1'b0;
  logic sync_test = 1'b0;
  logic sync_hold_n;
  logic sync_rst_n;

  rsm_reset_sync u_reset_sync (
    .clk       (clk_a),
    .rst_n_in  (sync_in),
    .test_mode (sync_test),
    .hold_n    (sync_hold_n),
    .rst_n_out (sync_rst_n)
  );

  // frame monitors at the outputs of A and B
  typedef struct {
    int          length;
    logic [63:0] bytes;
    int          start;
  } frame_t;

  frame_t frames_a[$];
  frame_t frames_b[$];
  frame_t build_a;
  frame_t build_b;

  initial begin
    build_a.length = 0;
    build_b.length = 0;
  end

  always @(posedge ring_clk) begin
    if (a_valid) begin
      if (build_a.length == 0) build_a.start = ring_cycle;
      if (build_a.length < 8) build_a.bytes[8*build_a.length +: 8] = a_data;
      build_a.length++;
    end else if (build_a.length != 0) begin
      frames_a.push_back(build_a);
      build_a.length = 0;
      build_a.bytes = '0;
    end
    if (b_valid) begin
      if (build_b.length == 0) build_b.start = ring_cycle;
      if (build_b.length < 8) build_b.bytes[8*build_b.length +: 8] = b_data;
      build_b.length++;
    end else if (build_b.length != 0) begin
      frames_b.push_back(build_b);
      build_b.length = 0;
      build_b.bytes = '0;
    end
  end

  // results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int busy_seen = 0;
  int cut_taken = 0;
  int cut_kept = 0;
  int heads_cut = 0;
  int error_replies = 0;
  int follow_lost = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors < 40) $display("FAIL %s: %s", test_name, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    errors = 0;
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("ok   %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  // register model
  logic [31:0] shadow [PAIRS][64];
  logic [7:0]  sticky [PAIRS];
  logic [15:0] iter_last [PAIRS];
  logic [15:0] iter_max [PAIRS];
  int          bist_start_expect [PAIRS];
  int          log_clear_expect [PAIRS];
  int          bs_write_expect [PAIRS];

  int rw_addresses [19] = '{8'h01, 8'h02, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E,
                            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h20};
  int plain_addresses [16] = '{8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E,
                               8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h20};

  function automatic int pick_plain();
    return plain_addresses[$urandom_range(0, 15)];
  endfunction

  function automatic logic [31:0] write_mask(int address);
    case (address)
      8'h01: return 32'h1;
      8'h02: return 32'h3;
      8'h08, 8'h09: return 32'hFF_FFFF;
      8'h0A, 8'h0C, 8'h0E: return 32'hFFFF;
      8'h0B: return 32'hF_FFFF;
      8'h0D: return 32'h3_FFFF;
      8'h10, 8'h12, 8'h14, 8'h16: return 32'hFFFF_FFFF;
      8'h11, 8'h13, 8'h15, 8'h17: return 32'hFFFF;
      8'h18: return 32'h3FFF;
      8'h20: return 32'h3;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int address);
    case (address)
      8'h16: return 32'h1;
      8'h17: return 32'h1000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void model_core_reset(int p);
    for (int address = 0; address < 64; address++) shadow[p][address] = reset_value(address);
    sticky[p] = 8'h00;
    iter_last[p] = 16'd0;
    iter_max[p] = 16'd0;
  endfunction

  function automatic void model_write(int p, int address, logic [31:0] value);
    if (address == 8'h02) begin
      if (value[0] && !shadow[p][2][0]) bist_start_expect[p]++;
      if (value[1] && !shadow[p][2][1]) log_clear_expect[p]++;
    end
    if (address == 8'h18) bs_write_expect[p]++;
    if (address == 8'h03) sticky[p] &= ~value[10:3];
    if (address == 8'h05) iter_max[p] = 16'd0;
    shadow[p][address] = (shadow[p][address] & ~write_mask(address)) | (value & write_mask(address));
  endfunction

  function automatic logic [31:0] log_word(int p, int index);
    logic [3:0] i4 = 4'(index);
    return {(p == 0) ? 8'hA0 : 8'hB1, 4'h0, i4, 4'h0, ~i4, 8'h5A ^ {4'h0, i4}};
  endfunction

  function automatic logic [31:0] expected(int p, int address);
    case (address)
      8'h00: return {16'h5253, 8'h01, (p == 0) ? 8'd2 : 8'd4};
      8'h03: return {21'd0, sticky[p], live[p]};
      8'h04: return {16'd0, iter_last[p]};
      8'h05: return {16'd0, iter_max[p]};
      8'h21: return {25'd0, events[p][1], live[p][2], log_overflow[p], log_count[p]};
      default: begin
        if (address >= 8'h30 && address <= 8'h3F) return log_word(p, address - 8'h30);
        return shadow[p][address];
      end
    endcase
  endfunction

  // ring master
  // stimulus changes 1 ns after the edge, like a registered neighbour
  task automatic send_frame(logic [55:0] frame);
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk);
      #1000;
      in_valid = 1'b1;
      in_data = frame[8*i +: 8];
    end
    @(posedge ring_clk);
    #1000;
    in_valid = 1'b0;
    in_data = 8'h00;
  endtask

  function automatic logic [55:0] make_frame(int hop, logic [1:0] op, logic [7:0] address, logic [31:0] data);
    return {8'h00, data, address, 4'(hop), op, 2'b00};
  endfunction

  task automatic core_edge(int p);
    if (p == 0) @(posedge clk_a);
    else @(posedge clk_b);
    #500;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic flush_frames();
    idle_cycles(4);
    frames_a.delete();
    frames_b.delete();
  endtask

  // one frame out and its reply back, hop counted from A
  task automatic transact(int hop, logic [1:0] op, logic [7:0] address, logic [31:0] data,
                          output logic [7:0] status, output logic [31:0] reply);
    int waited = 0;
    frames_b.delete();
    send_frame(make_frame(hop, op, address, data));
    while (frames_b.size() == 0 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    status = 8'hFF;
    reply = 32'hX;
    if (frames_b.size() == 0) begin
      fail($sformatf("no reply to hop %0d op %0d address %02h", hop, op, address));
      return;
    end
    begin
      frame_t f = frames_b.pop_front();
      logic [7:0] header = (hop <= 1) ? 8'h0C : {4'(hop - 2), op, 2'b00};
      if (f.length != 7) fail($sformatf("reply has %0d bytes", f.length));
      if (f.bytes[7:0] != header) fail($sformatf("reply header %02h, expected %02h", f.bytes[7:0], header));
      if (f.bytes[15:8] != address) fail($sformatf("reply address %02h, expected %02h", f.bytes[15:8], address));
      if (op != OP_FETCH && f.bytes[47:16] != data) fail("reply data changed");
      status = f.bytes[55:48];
      reply = f.bytes[47:16];
    end
  endtask

  task automatic reg_write(int p, int address, logic [31:0] value);
    logic [7:0] status;
    logic [31:0] reply;
    for (int attempt = 0; attempt < 50; attempt++) begin
      transact(p, OP_WRITE, 8'(address), value, status, reply);
      if (status == ACCEPTED) begin
        model_write(p, address, value);
        return;
      end
      if (status != BUSY) begin
        fail($sformatf("write %02h to pair %0d: status %02h", address, p, status));
        return;
      end
      busy_seen++;
    end
    fail("write stayed busy");
  endtask

  task automatic reg_read(int p, int address, output logic [31:0] value);
    logic [7:0] status;
    logic [31:0] reply;
    value = 32'hX;
    for (int attempt = 0; attempt < 50; attempt++) begin
      transact(p, OP_READ, 8'(address), 32'h0, status, reply);
      if (status == ACCEPTED) break;
      if (status != BUSY) begin
        fail($sformatf("read %02h of pair %0d: status %02h", address, p, status));
        return;
      end
      busy_seen++;
    end
    for (int attempt = 0; attempt < 50; attempt++) begin
      transact(p, OP_FETCH, 8'(address), 32'h0, status, reply);
      if (status == DATA) begin
        value = reply;
        return;
      end
      if (status != ERROR || reply != 32'h0) begin
        fail($sformatf("fetch %02h of pair %0d: status %02h data %08h", address, p, status, reply));
        return;
      end
      if (strict != 0) fail("fetch right after its read was not ready");
      idle_cycles(4);
    end
    fail("fetch never returned data");
  endtask

  task automatic check_register(int p, int address);
    logic [31:0] value;
    reg_read(p, address, value);
    if (value !== expected(p, address))
      fail($sformatf("pair %0d register %02h reads %08h, expected %08h", p, address, value, expected(p, address)));
  endtask

  task automatic check_all(int p);
    for (int address = 0; address < 64; address++) begin
      if (address != 8'h06) check_register(p, address);
    end
  endtask

  task automatic check_outputs(int p);
    logic [31:0] got [17];
    if (p == 0) begin
      got = '{pair_a.cfg_tile_x0, pair_a.cfg_tile_y0, pair_a.cfg_spacing, pair_a.cfg_range_min,
              pair_a.cfg_range_scale, pair_a.cfg_doppler_min, pair_a.cfg_doppler_scale,
              pair_a.cfg_step[31:0], pair_a.cfg_step[47:32], pair_a.cfg_step[79:48], pair_a.cfg_step[95:80],
              pair_a.cfg_step[127:96], pair_a.cfg_step[143:128], pair_a.cfg_det_floor, pair_a.cfg_step_limit,
              pair_a.cfg_quiesce, pair_a.bist_background};
    end else begin
      got = '{pair_b.cfg_tile_x0, pair_b.cfg_tile_y0, pair_b.cfg_spacing, pair_b.cfg_range_min,
              pair_b.cfg_range_scale, pair_b.cfg_doppler_min, pair_b.cfg_doppler_scale,
              pair_b.cfg_step[31:0], pair_b.cfg_step[47:32], pair_b.cfg_step[79:48], pair_b.cfg_step[95:80],
              pair_b.cfg_step[127:96], pair_b.cfg_step[143:128], pair_b.cfg_det_floor, pair_b.cfg_step_limit,
              pair_b.cfg_quiesce, pair_b.bist_background};
    end
    begin
      int source [17] = '{8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h10, 8'h11, 8'h12, 8'h13,
                          8'h14, 8'h15, 8'h16, 8'h17, 8'h01, 8'h20};
      for (int i = 0; i < 17; i++) begin
        if (got[i] != shadow[p][source[i]])
          fail($sformatf("pair %0d output of register %02h is %08h, expected %08h", p, source[i], got[i], shadow[p][source[i]]));
      end
    end
  endtask

  // counts from the power-up state are taken out
  int start_base [PAIRS];
  int clear_base [PAIRS];
  int table_base [PAIRS];
  int change_base [PAIRS];

  task automatic take_baselines();
    start_base = '{pair_a.bist_start_count, pair_b.bist_start_count};
    clear_base = '{pair_a.log_clear_count, pair_b.log_clear_count};
    table_base = '{pair_a.bs_write_count, pair_b.bs_write_count};
    change_base = '{pair_a.operand_changes, pair_b.operand_changes};
  endtask

  task automatic check_counts(int p);
    int starts = ((p == 0) ? pair_a.bist_start_count : pair_b.bist_start_count) - start_base[p];
    int clears = ((p == 0) ? pair_a.log_clear_count : pair_b.log_clear_count) - clear_base[p];
    int tables = ((p == 0) ? pair_a.bs_write_count : pair_b.bs_write_count) - table_base[p];
    int changes = ((p == 0) ? pair_a.operand_changes : pair_b.operand_changes) - change_base[p];
    if (starts != bist_start_expect[p]) fail($sformatf("pair %0d bist_start pulsed %0d times, expected %0d", p, starts, bist_start_expect[p]));
    if (clears != log_clear_expect[p]) fail($sformatf("pair %0d log_clear pulsed %0d times, expected %0d", p, clears, log_clear_expect[p]));
    if (tables != bs_write_expect[p]) fail($sformatf("pair %0d bs_wr_en pulsed %0d times, expected %0d", p, tables, bs_write_expect[p]));
    if (changes != 0) fail($sformatf("pair %0d operands changed %0d times during a handshake", p, changes));
  endtask

  task automatic randomize_registers();
    foreach (rw_addresses[i]) begin
      if (rw_addresses[i] != 8'h02) begin
        reg_write(0, rw_addresses[i], $urandom());
        reg_write(1, rw_addresses[i], $urandom());
      end
    end
  endtask

  // resets, minimum lengths from the specification
  int ring_reset_ps;
  int core_reset_ps;

  function automatic int larger(int x, int y);
    return (x > y) ? x : y;
  endfunction

  task automatic wait_core_up(int p);
    int waited = 0;
    if (p == 0) begin
      while (!pair_a.u_ring_node.core_up && waited < 200) begin
        @(posedge ring_clk);
        waited++;
      end
    end else begin
      while (!pair_b.u_ring_node.core_up && waited < 200) begin
        @(posedge ring_clk);
        waited++;
      end
    end
    idle_cycles(4);
  endtask

  // a write or read with a reset cut into it, then an access in the first cycle after the reset
  task automatic reset_case(int target, logic [1:0] op, int offset, bit ring_reset, bit core_reset);
    int address = pick_plain();
    int follow = pick_plain();
    logic [31:0] value = $urandom();
    logic [31:0] follow_value = $urandom();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [31:0] reply;
    logic [7:0]  status;
    bit a_full = 0;
    frame_t replies[$];
    int phase = $urandom_range(0, ring_period - 1);
    int length = 0;

    if (follow == address) follow = (address == 8'h08) ? 8'h09 : 8'h08;
    if (ring_reset) length = ring_reset_ps;
    if (core_reset) length = larger(length, core_reset_ps);
    old_value = shadow[target][address];
    new_value = (old_value & ~write_mask(address)) | (value & write_mask(address));

    flush_frames();
    fork
      send_frame(make_frame(target, op, 8'(address), value));
      begin
        idle_cycles(offset);
        #(phase);
        if (ring_reset) ring_rst_n_a = 1'b0;
        if (core_reset) rst_n_a = 1'b0;
        #(length);
        ring_rst_n_a = 1'b1;
        rst_n_a = 1'b1;
      end
    join

    // first cycle after the reset, or after the cut frame if that ends later
    frames_b.delete();
    send_frame(make_frame(0, OP_WRITE, 8'(follow), follow_value));
    idle_cycles(40);
    replies = frames_b;

    // at A's output only a frame head may appear, never a tail
    foreach (frames_a[i]) begin
      logic [63:0] expect_bytes;
      logic [63:0] mask;
      frame_t f = frames_a[i];
      if (f.bytes[7:0] == 8'h0C) continue;
      expect_bytes = {8'h00, make_frame(target - 1, op, 8'(address), value)};
      mask = (64'h1 << (8 * f.length)) - 64'h1;
      if (f.length > 7) fail("A forwarded a frame longer than seven bytes");
      else if ((f.bytes & mask) != (expect_bytes & mask)) fail($sformatf("A forwarded a partial frame tail %h", f.bytes));
      if (f.length == 7) a_full = 1;
      else heads_cut++;
    end

    if (core_reset) model_core_reset(0);

    if (target == 1) begin
      if (op == OP_WRITE && a_full) model_write(1, address, value);
    end else if (op == OP_WRITE) begin
      logic [31:0] other = core_reset ? reset_value(address) : old_value;
      reg_read(0, address, seen);
      if (seen == new_value && seen != other) begin
        cut_taken++;
        model_write(0, address, value);
        foreach (replies[i]) begin
          if (replies[i].length == 7 && replies[i].bytes[15:8] == 8'(address) && replies[i].bytes[55:48] == ERROR)
            fail("a write answered ERROR took effect");
        end
      end else if (seen == other) begin
        cut_kept++;
      end else begin
        fail($sformatf("cut write left %08h in %02h (kept %08h, new %08h)", seen, address, other, new_value));
      end
    end

    // the access just after the reset
    foreach (replies[i]) begin
      if (replies[i].length == 7 && replies[i].bytes[55:48] == ERROR) error_replies++;
    end
    if (replies.size() == 0 || replies[replies.size() - 1].bytes[15:8] != 8'(follow)) follow_lost++;
    foreach (replies[i]) begin
      frame_t f = replies[i];
      if (f.bytes[15:8] != 8'(follow) || f.bytes[7:0] != 8'h0C) continue;
      if (f.length != 7) fail("follow-up reply is partial");
      else if (f.bytes[55:48] == ACCEPTED) model_write(0, follow, follow_value);
      else if (f.bytes[55:48] != ERROR) fail($sformatf("follow-up status %02h", f.bytes[55:48]));
    end

    // a read cut by the reset has nothing for the fetch
    if (op == OP_READ) begin
      transact(target, OP_FETCH, 8'(address), 32'h0, status, reply);
      if (target == 0 && !(status == ERROR && reply == 32'h0)) fail($sformatf("fetch after a cut read gave %02h %08h", status, reply));
      if (target == 1) begin
        if (a_full && !(status == DATA && reply == expected(1, address))) fail($sformatf("B fetch gave %02h %08h", status, reply));
        if (!a_full && !(status == ERROR && reply == 32'h0)) fail($sformatf("B executed a partial read, fetch %02h", status));
      end
    end

    check_all(0);
    check_all(1);
    check_counts(0);
    check_counts(1);
  endtask

  logic [31:0] value;
  logic [31:0] previous;
  logic [7:0]  status;
  logic [31:0] reply;

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int p = 0; p < PAIRS; p++) begin
      model_core_reset(p);
      bist_start_expect[p] = 0;
      log_clear_expect[p] = 0;
      bs_write_expect[p] = 0;
    end
    #1;
    ring_reset_ps = larger(4 * ring_period, 10 * clk_period_a);
    core_reset_ps = larger(32 * clk_period_a, 4 * ring_period);
    $display("ring_clk %0d ps, clk A %0d ps, clk B %0d ps, ring reset %0d ps, core reset %0d ps",
             ring_period, clk_period_a, clk_period_b, ring_reset_ps, core_reset_ps);

    #(larger(ring_reset_ps, core_reset_ps) + 5 * ring_period);
    ring_rst_n_a = 1'b1;
    ring_rst_n_b = 1'b1;
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    wait_core_up(0);
    wait_core_up(1);
    take_baselines();

    begin_test("reset values of both nodes");
    check_all(0);
    check_all(1);
    check_outputs(0);
    check_outputs(1);
    end_test();

    begin_test("fetch without a read");
    transact(0, OP_FETCH, 8'h00, 32'h0, status, reply);
    if (status != ERROR || reply != 32'h0) fail($sformatf("fetch gave %02h %08h", status, reply));
    check_register(0, 8'h00);
    transact(0, OP_FETCH, 8'h00, 32'h0, status, reply);
    if (status != ERROR || reply != 32'h0) fail($sformatf("second fetch gave %02h %08h", status, reply));
    end_test();

    begin_test("write and read back every address");
    for (int p = 0; p < PAIRS; p++) begin
      for (int address = 0; address < 64; address++) begin
        if (address != 8'h02 && address != 8'h03 && address != 8'h05 && address != 8'h18)
          reg_write(p, address, $urandom());
      end
      check_all(p);
      check_outputs(p);
    end
    check_counts(0);
    check_counts(1);
    end_test();

    begin_test("step vector packing");
    reg_write(0, 8'h10, 32'h2222_1111);
    reg_write(0, 8'h11, 32'hFFFF_3333);
    reg_write(0, 8'h12, 32'h5555_4444);
    reg_write(0, 8'h13, 32'h0000_6666);
    reg_write(0, 8'h14, 32'h8888_7777);
    reg_write(0, 8'h15, 32'h0000_9999);
    check_register(0, 8'h11);
    if (pair_a.cfg_step != 144'h9999_8888_7777_6666_5555_4444_3333_2222_1111)
      fail($sformatf("cfg_step %h", pair_a.cfg_step));
    check_register(0, 8'h11);
    end_test();

    begin_test("backscatter table writes");
    reg_write(0, 8'h18, 32'hFFFF_2A5C);
    check_register(0, 8'h18);
    if (pair_a.bs_last != 14'h2A5C) fail($sformatf("table write %h", pair_a.bs_last));
    reg_write(1, 8'h18, 32'h0000_3F01);
    check_register(1, 8'h18);
    if (pair_b.bs_last != 14'h3F01) fail($sformatf("table write %h", pair_b.bs_last));
    check_counts(0);
    check_counts(1);
    end_test();

    begin_test("command bits act once");
    reg_write(0, 8'h02, 32'h1);
    reg_write(0, 8'h02, 32'h1);
    reg_write(0, 8'h02, 32'h3);
    reg_write(0, 8'h02, 32'h3);
    reg_write(0, 8'h02, 32'h0);
    reg_write(0, 8'h02, 32'h1);
    reg_write(1, 8'h02, 32'h2);
    reg_write(1, 8'h02, 32'h2);
    check_register(0, 8'h02);
    check_register(1, 8'h02);
    if (bist_start_expect[0] != 2 || log_clear_expect[0] != 1) fail("model count");
    check_counts(0);
    check_counts(1);
    end_test();

    begin_test("status live and sticky bits");
    for (int p = 0; p < PAIRS; p++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        core_edge(p);
        events[p] = 8'(1 << bit_index);
        core_edge(p);
        events[p] = 8'h00;
        sticky[p][bit_index] = 1'b1;
        check_register(p, 8'h03);
      end
      live[p] = 3'b110;
      check_register(p, 8'h03);
      live[p] = 3'b001;
      reg_write(p, 8'h03, 32'h0000_0000);
      check_register(p, 8'h03);
      reg_write(p, 8'h03, 32'h0000_0528);
      check_register(p, 8'h03);
      reg_write(p, 8'h03, 32'hFFFF_FFFF);
      check_register(p, 8'h03);
    end
    end_test();

    begin_test("iteration lengths");
    foreach (iter_cycles[p]) begin
      automatic int lengths [4] = '{9496, 9500, 9321, 12};
      for (int i = 0; i < 4; i++) begin
        core_edge(p);
        iter_done[p] = 1'b1;
        iter_cycles[p] = 16'(lengths[i] + p);
        core_edge(p);
        iter_done[p] = 1'b0;
        iter_last[p] = 16'(lengths[i] + p);
        if (iter_last[p] > iter_max[p]) iter_max[p] = iter_last[p];
        check_register(p, 8'h04);
        check_register(p, 8'h05);
      end
      reg_write(p, 8'h05, 32'h0);
      check_register(p, 8'h05);
      check_register(p, 8'h04);
    end
    end_test();

    begin_test("BIST status and log");
    log_count[0] = 4'd8;
    log_overflow[0] = 1'b1;
    live[0] = 3'b100;
    events[0] = 8'h02;
    check_register(0, 8'h21);
    events[0] = 8'h00;
    sticky[0][1] = 1'b1;
    live[0] = 3'b001;
    log_count[1] = 4'd3;
    check_register(1, 8'h21);
    for (int address = 8'h30; address < 8'h40; address++) begin
      check_register(0, address);
      check_register(1, address);
    end
    end_test();

    begin_test("cycle counter reads rise");
    for (int p = 0; p < PAIRS; p++) begin
      automatic int period = (p == 0) ? clk_period_a : clk_period_b;
      automatic int slack = 3 * ring_period / period + 8;
      automatic longint previous_time = 0;
      previous = 0;
      for (int i = 0; i < 20; i++) begin
        automatic longint now = $time;
        reg_read(p, 8'h06, value);
        if (i > 0) begin
          automatic longint elapsed = (now - previous_time) / period;
          automatic longint delta = longint'(value) - longint'(previous);
          if (value <= previous) fail($sformatf("CYCLES went from %08h to %08h", previous, value));
          if (delta < elapsed - slack || delta > elapsed + slack) fail($sformatf("CYCLES rose by %0d in %0d cycles", delta, elapsed));
        end
        previous = value;
        previous_time = now;
      end
    end
    end_test();

    begin_test("pass-through and hop count");
    flush_frames();
    begin
      automatic int sent = ring_cycle;
      send_frame(make_frame(3, OP_WRITE, 8'h08, 32'hDEAD_BEEF));
      send_frame(make_frame(2, OP_FETCH, 8'h08, 32'h1234_5678));
      send_frame({8'h00, 32'h0102_0304, 8'h08, 4'h0, OP_DONE, 2'b00});
      send_frame({8'h55, 32'hCAFE_F00D, 8'h09, 4'hF, OP_READ, 2'b00});
      idle_cycles(6);
      if (frames_b.size() != 4 || frames_a.size() != 4) fail($sformatf("%0d frames at A, %0d at B", frames_a.size(), frames_b.size()));
      else begin
        logic [55:0] expect_b [4];
        expect_b[0] = make_frame(1, OP_WRITE, 8'h08, 32'hDEAD_BEEF);
        expect_b[1] = make_frame(0, OP_FETCH, 8'h08, 32'h1234_5678);
        expect_b[2] = {8'h00, 32'h0102_0304, 8'h08, 4'h0, OP_DONE, 2'b00};
        expect_b[3] = {8'h55, 32'hCAFE_F00D, 8'h09, 4'hD, OP_READ, 2'b00};
        for (int i = 0; i < 4; i++) begin
          if (frames_b[i].length != 7 || frames_b[i].bytes[55:0] != expect_b[i])
            fail($sformatf("frame %0d left B as %h", i, frames_b[i].bytes));
          if (frames_a[i].start != sent + 3 + 8 * i) fail($sformatf("frame %0d left A at cycle %0d", i, frames_a[i].start - sent));
          if (frames_b[i].start != sent + 4 + 8 * i) fail($sformatf("frame %0d left B at cycle %0d", i, frames_b[i].start - sent));
        end
      end
    end
    check_all(0);
    check_all(1);
    end_test();

    begin_test("back-to-back frames at the minimum gap");
    flush_frames();
    begin
      logic [55:0] sequence_frames [$];
      logic [7:0]  sequence_status [$];
      logic [31:0] sequence_data [$];
      bit          sequence_fetch [$];
      for (int i = 0; i < 12; i++) begin
        automatic int p = i % 2;
        automatic int address = pick_plain();
        automatic logic [31:0] data = $urandom();
        sequence_frames.push_back(make_frame(p, OP_WRITE, 8'(address), data));
        sequence_status.push_back(ACCEPTED);
        sequence_data.push_back(data);
        sequence_fetch.push_back(0);
        model_write(p, address, data);
        sequence_frames.push_back(make_frame(p, OP_WRITE, 8'h0A, data ^ 32'h0000_5A5A));
        sequence_status.push_back(ACCEPTED);
        sequence_data.push_back(data ^ 32'h0000_5A5A);
        sequence_fetch.push_back(0);
        model_write(p, 8'h0A, data ^ 32'h0000_5A5A);
        sequence_frames.push_back(make_frame(p, OP_READ, 8'(address), 32'h0));
        sequence_status.push_back(ACCEPTED);
        sequence_data.push_back(32'h0);
        sequence_fetch.push_back(0);
        sequence_frames.push_back(make_frame(p, OP_FETCH, 8'(address), 32'h0));
        sequence_status.push_back(DATA);
        sequence_data.push_back(expected(p, address));
        sequence_fetch.push_back(1);
      end
      foreach (sequence_frames[i]) send_frame(sequence_frames[i]);
      idle_cycles(6);
      if (frames_b.size() != sequence_frames.size()) fail($sformatf("%0d replies for %0d frames", frames_b.size(), sequence_frames.size()));
      else begin
        foreach (frames_b[i]) begin
          automatic logic [7:0] got = frames_b[i].bytes[55:48];
          if (strict == 0) begin
            if (got == BUSY) busy_seen++;
            if (sequence_fetch[i] ? (got != DATA && got != ERROR) : (got != ACCEPTED && got != BUSY))
              fail($sformatf("frame %0d status %02h", i, got));
            continue;
          end
          if (frames_b[i].bytes[55:48] != sequence_status[i]) fail($sformatf("frame %0d status %02h, expected %02h", i, frames_b[i].bytes[55:48], sequence_status[i]));
          else if (frames_b[i].bytes[47:16] != sequence_data[i]) fail($sformatf("frame %0d data %08h, expected %08h", i, frames_b[i].bytes[47:16], sequence_data[i]));
        end
      end
      if (strict == 0) begin
        // unchecked writes may have been refused, so take the registers as they now read
        for (int p = 0; p < PAIRS; p++) begin
          foreach (plain_addresses[i]) begin
            reg_read(p, plain_addresses[i], value);
            shadow[p][plain_addresses[i]] = value;
          end
        end
      end
    end
    check_all(0);
    check_all(1);
    end_test();

    begin_test("core reset of B while A is used");
    rst_n_b = 1'b0;
    idle_cycles(3);
    reg_write(0, 8'h09, 32'h0012_3456);
    transact(1, OP_WRITE, 8'h09, 32'h0065_4321, status, reply);
    if (status != ERROR) fail($sformatf("write to B in reset gave %02h", status));
    transact(1, OP_READ, 8'h09, 32'h0, status, reply);
    if (status != ERROR) fail($sformatf("read of B in reset gave %02h", status));
    transact(1, OP_FETCH, 8'h09, 32'h0, status, reply);
    if (status != ERROR || reply != 32'h0) fail($sformatf("fetch of B in reset gave %02h", status));
    check_register(0, 8'h09);
    #(core_reset_ps);
    rst_n_b = 1'b1;
    model_core_reset(1);
    wait_core_up(1);
    check_all(1);
    check_all(0);
    end_test();

    begin_test("ring reset in each cycle of a write to A");
    randomize_registers();
    for (int offset = 0; offset < 20; offset++) reset_case(0, OP_WRITE, offset, 1, 0);
    end_test();

    begin_test("ring reset in each cycle of a read of A");
    for (int offset = 0; offset < 20; offset++) reset_case(0, OP_READ, offset, 1, 0);
    end_test();

    begin_test("ring reset of A in each cycle of a write to B");
    for (int offset = 0; offset < 12; offset++) reset_case(1, OP_WRITE, offset, 1, 0);
    end_test();

    begin_test("ring reset of A in each cycle of a read of B");
    for (int offset = 0; offset < 12; offset++) reset_case(1, OP_READ, offset, 1, 0);
    end_test();

    begin_test("core reset in each cycle of a write");
    randomize_registers();
    for (int offset = 0; offset < 20; offset++) begin
      reset_case(0, OP_WRITE, offset, 0, 1);
      randomize_registers();
    end
    end_test();

    begin_test("core reset in each cycle of a read");
    for (int offset = 0; offset < 20; offset++) reset_case(0, OP_READ, offset, 0, 1);
    end_test();

    begin_test("ring and core reset together");
    for (int offset = 0; offset < 20; offset++) begin
      randomize_registers();
      reset_case(offset % 2, (offset % 4 < 2) ? OP_WRITE : OP_READ, offset, 1, 1);
    end
    end_test();

    begin_test("command bit across a ring reset");
    for (int offset = 0; offset < 14; offset++) begin
      automatic int starts_before = pair_a.bist_start_count;
      reg_write(0, 8'h02, 32'h0);
      check_register(0, 8'h00);
      starts_before = pair_a.bist_start_count;
      flush_frames();
      fork
        send_frame(make_frame(0, OP_WRITE, 8'h02, 32'h1));
        begin
          idle_cycles(offset);
          ring_rst_n_a = 1'b0;
          #(ring_reset_ps);
          ring_rst_n_a = 1'b1;
        end
      join
      idle_cycles(30);
      // the master repeats a write whose reply it lost
      reg_write(0, 8'h02, 32'h1);
      check_register(0, 8'h00);
      if (pair_a.bist_start_count != starts_before + 1) fail($sformatf("offset %0d: %0d starts", offset, pair_a.bist_start_count - starts_before));
      bist_start_expect[0] = pair_a.bist_start_count - start_base[0];
    end
    check_counts(0);
    end_test();

    begin_test("reset synchronizer latency and test mode");
    begin
      automatic int hold_edge = -1;
      automatic int reset_edge = -1;
      core_edge(0);
      sync_in = 1'b1;
      repeat (6) core_edge(0);
      if (!sync_hold_n || !sync_rst_n) fail("not released");
      sync_in = 1'b0;
      for (int i = 1; i <= 8; i++) begin
        core_edge(0);
        if (!sync_hold_n && hold_edge < 0) hold_edge = i;
        if (!sync_rst_n && reset_edge < 0) reset_edge = i;
      end
      if (hold_edge != 3 || reset_edge != 5) fail($sformatf("hold_n fell after %0d edges, rst_n_out after %0d", hold_edge, reset_edge));
      sync_in = 1'b1;
      for (int i = 1; i <= 4; i++) begin
        core_edge(0);
        if (sync_hold_n != sync_rst_n) fail("hold_n and rst_n_out released apart");
        if ((i < 3) == sync_hold_n) fail($sformatf("release seen after %0d edges", i));
      end
      sync_test = 1'b1;
      sync_in = 1'b0;
      #1;
      if (sync_hold_n || sync_rst_n) fail("test mode does not pass the reset through");
      sync_in = 1'b1;
      #1;
      if (!sync_hold_n || !sync_rst_n) fail("test mode does not pass the release through");
      sync_test = 1'b0;
    end
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    if (busy_seen != 0) $display("note: %0d BUSY replies retried", busy_seen);
    $display("note: cut writes %0d taken, %0d not taken; %0d frame heads cut at A; %0d ERROR replies; %0d first accesses after a reset lost",
             cut_taken, cut_kept, heads_cut, error_replies, follow_lost);
    if (failed != 0) $fatal(1, "ring unit test failed");
    $finish;
  end

  // watchdog
  initial begin
    #200ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
