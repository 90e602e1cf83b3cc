module tb_ports;

  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  logic rst_n = 1'b0;
  logic hold_n = 1'b0;

  // start port
  logic         start_valid = 1'b0;
  logic [127:0] start_data = '0;
  logic         start_ready;
  logic         quiesce = 1'b0;
  logic         enable = 1'b1;
  logic         quiet;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_take = 1'b0;

  rsm_start_port u_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .hold_n      (hold_n),
    .start_valid (start_valid),
    .start_data  (start_data),
    .start_ready (start_ready),
    .quiesce     (quiesce),
    .enable      (enable),
    .quiet       (quiet),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_take    (rec_take)
  );

  // result port
  logic         load = 1'b0;
  logic         busy;
  logic [71:0]  rec_pose = '0;
  logic [287:0] rec_a = '0;
  logic [47:0]  rec_e = '0;
  logic [15:0]  rec_status = '0;
  logic [2:0]   rec_frame = '0;
  logic [3:0]   rec_index = '0;
  logic         pose_valid;
  logic [127:0] pose_data;
  logic         pose_last;
  logic         pose_ready = 1'b0;

  rsm_result_port u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .hold_n     (hold_n),
    .load       (load),
    .busy       (busy),
    .rec_pose   (rec_pose),
    .rec_a      (rec_a),
    .rec_e      (rec_e),
    .rec_status (rec_status),
    .rec_frame  (rec_frame),
    .rec_index  (rec_index),
    .pose_valid (pose_valid),
    .pose_data  (pose_data),
    .pose_last  (pose_last),
    .pose_ready (pose_ready)
  );

  // results
  string test_name = "";
  int    test_errors = 0;
  int    passed = 0;
  int    failed = 0;

  function automatic void fail(string message);
    test_errors++;
    if (test_errors <= 5) begin
      $display("  %s: %s (cycle %0d)", test_name, message, cycle);
    end
  endfunction

  function automatic void begin_test(string name);
    test_name = name;
    test_errors = 0;
  endfunction

  function automatic void end_test();
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // start producer and taker
  logic [127:0] start_q[$];
  logic [127:0] start_expect[$];
  int           start_gap = 0;
  int           take_gap = 0;
  logic         take_on = 1'b1;
  logic         start_accepted = 1'b0;
  int           start_first = -1;
  int           start_last = 0;
  int           starts_taken = 0;

  function automatic logic [127:0] random_wide();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  always @(posedge clk) begin
    #1;
    if (!start_valid || start_accepted) begin
      start_valid = 1'b0;
      start_data  = random_wide();
      if (start_q.size() > 0 && $urandom_range(99) >= start_gap) begin
        start_valid = 1'b1;
        start_data  = start_q.pop_front();
      end
    end
    rec_take = take_on && rec_valid && $urandom_range(99) >= take_gap;
  end

  // result loader and receiver
  typedef struct packed {
    logic [71:0]  pose;
    logic [287:0] a;
    logic [47:0]  e;
    logic [15:0]  status;
    logic [2:0]   frame;
    logic [3:0]   index;
  } result_t;

  result_t      result_q[$];
  logic [127:0] beat_expect[$];
  int           load_gap = 0;
  int           ready_gap = 0;
  logic         ready_real = 1'b0;
  int           beats_seen = 0;

  function automatic logic [41:0] clamp(logic [47:0] value);
    longint number;
    number = longint'(signed'(value));
    if (number > (64'sd1 <<< 41) - 1) begin
      number = (64'sd1 <<< 41) - 1;
    end
    if (number < -(64'sd1 <<< 41)) begin
      number = -(64'sd1 <<< 41);
    end
    return number[41:0];
  endfunction

  function automatic void expect_beats(result_t item);
    logic [127:0] beat;
    beat        = '0;
    beat[5:2]   = item.index;
    beat[8:6]   = item.frame;
    beat[9]     = item.status[4];
    beat[13:10] = item.status[3:0];
    beat[49:26] = item.pose[23:0];
    beat[73:50] = item.pose[47:24];
    beat[97:74] = item.pose[71:48];
    beat_expect.push_back(beat);
    for (int row = 0; row < 2; row++) begin
      beat = '0;
      beat[1:0] = 2'(row + 1);
      for (int k = 0; k < 3; k++) begin
        beat[2 + 42*k +: 42] = item.status[3] ? 42'd0 : clamp(item.a[48*(3*row + k) +: 48]);
      end
      beat_expect.push_back(beat);
    end
    beat       = '0;
    beat[1:0]  = 2'd3;
    beat[43:2] = item.status[3] ? 42'd0 : clamp(item.e);
    beat_expect.push_back(beat);
  endfunction

  function automatic logic [47:0] random_sum();
    logic [47:0] value;
    value = {$urandom(), $urandom()};
    case ($urandom_range(5))
      0: value = 48'(signed'(value[40:0]));
      1: value = 48'(signed'(value[41:0]));
      2: value = 48'((64'sd1 <<< 41) - 1 + longint'($urandom_range(2)) - 1);
      3: value = 48'(-(64'sd1 <<< 41) + longint'($urandom_range(2)) - 1);
      default: value = value;
    endcase
    return value;
  endfunction

  function automatic result_t random_result();
    result_t item;
    item.pose   = {$urandom(), $urandom(), $urandom()};
    item.e      = random_sum();
    item.status = 16'($urandom());
    item.frame  = 3'($urandom());
    item.index  = 4'($urandom());
    for (int k = 0; k < 6; k++) begin
      item.a[48*k +: 48] = random_sum();
    end
    return item;
  endfunction

  always @(posedge clk) begin
    #1;

    // a decoy value first, so that a valid that follows ready shows up
    pose_ready = ~pose_ready;
    ready_real = $urandom_range(99) >= ready_gap;

    // loads come after a reset release in the same cycle
    #1;
    load = 1'b0;
    if (result_q.size() > 0 && !busy && rst_n && $urandom_range(99) >= load_gap) begin
      result_t item;
      item       = result_q.pop_front();
      load       = 1'b1;
      rec_pose   = item.pose;
      rec_a      = item.a;
      rec_e      = item.e;
      rec_status = item.status;
      rec_frame  = item.frame;
      rec_index  = item.index;
      expect_beats(item);
    end else begin
      rec_pose = {$urandom(), $urandom(), $urandom()};
      rec_e    = {$urandom(), $urandom()};
    end
    #1;
    pose_ready = ready_real;
  end

  // monitor
  logic         rst_n_prev = 1'b0;
  logic         hold_n_prev = 1'b0;
  logic         enable_prev = 1'b1;
  logic         quiesce_prev = 1'b0;
  logic         early_valid;
  logic [127:0] early_data;
  logic         pose_wait = 1'b0;
  logic [127:0] pose_wait_data = '0;
  logic         model_busy = 1'b0;
  int           poke_cycle = -1;

  always @(posedge clk) begin
    #2;
    early_valid = pose_valid;
    early_data  = pose_data;
  end

  always @(negedge clk) begin
    // start port
    start_accepted = start_valid & start_ready;
    if (start_ready && (!rst_n || !hold_n_prev || !enable_prev || quiesce_prev || (rst_n && !rst_n_prev))) begin
      fail("start_ready high when it must be low");
    end
    if (quiet && (start_ready || rec_valid)) begin
      fail("quiet with a record or ready");
    end
    if (poke_cycle == cycle && rec_valid) begin
      fail("record presented in the first cycle after reset");
    end
    if (start_accepted) begin
      start_expect.push_back(start_data);
      if (start_first < 0) begin
        start_first = cycle;
      end
      start_last = cycle;
    end
    if (rec_take && rec_valid) begin
      if (start_expect.size() == 0) begin
        fail("start record taken with none expected");
      end else begin
        if (rec_data !== start_expect[0]) begin
          fail($sformatf("start record %h, expected %h", rec_data, start_expect[0]));
        end
        void'(start_expect.pop_front());
        starts_taken++;
      end
    end

    // result port
    if (pose_valid !== early_valid || pose_data !== early_data) begin
      fail("pose outputs changed within a cycle");
    end
    if (pose_wait && (!pose_valid || pose_data !== pose_wait_data) && hold_n_prev && rst_n) begin
      fail("pose beat withdrawn or changed while waiting");
    end
    if (pose_valid && (!rst_n || !hold_n_prev || (rst_n && !rst_n_prev))) begin
      fail("pose_valid high when it must be low");
    end
    if (rst_n && busy !== model_busy) begin
      fail($sformatf("busy %0d, expected %0d", busy, model_busy));
    end
    if (rst_n && hold_n_prev && pose_valid !== model_busy) begin
      fail("pose_valid differs from busy");
    end
    if (pose_valid && pose_ready) begin
      if (beat_expect.size() == 0) begin
        fail("pose beat with none expected");
      end else begin
        if (pose_data !== beat_expect[0]) begin
          fail($sformatf("pose beat %h, expected %h", pose_data, beat_expect[0]));
        end
        if (pose_last !== (beat_expect.size() == 1)) begin
          fail("pose_last wrong");
        end
        void'(beat_expect.pop_front());
        beats_seen++;
      end
      if (beat_expect.size() == 0) begin
        model_busy = 1'b0;
      end
    end
    if (load && !busy) begin
      model_busy = 1'b1;
    end
    pose_wait      = pose_valid & ~pose_ready;
    pose_wait_data = pose_data;

    if (!rst_n && rst_n_prev) begin
      start_expect.delete();
      beat_expect.delete();
      model_busy = 1'b0;
    end

    rst_n_prev   = rst_n;
    hold_n_prev  = hold_n;
    enable_prev  = enable;
    quiesce_prev = quiesce;
  end

  task automatic core_reset(int length);
    @(posedge clk);
    #1;
    hold_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #1;
    rst_n  = 1'b1;
    hold_n = 1'b1;
    poke_cycle = cycle;
    #3;
    rec_take = 1'b1;
  endtask

  task automatic wait_start_idle(int limit);
    int waited;
    waited = 0;
    while (start_q.size() > 0 || start_valid || start_expect.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout, %0d starts unsent, %0d untaken", start_q.size(), start_expect.size()));
        return;
      end
    end
  endtask

  task automatic wait_result_idle(int limit);
    int waited;
    waited = 0;
    while (result_q.size() > 0 || beat_expect.size() > 0 || busy) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout, %0d results unsent, %0d beats missing", result_q.size(), beat_expect.size()));
        return;
      end
    end
  endtask

  // start port tests
  task automatic test_start_stream();
    begin_test("start_stream");
    start_gap = 40;
    take_gap  = 40;
    repeat (300) begin
      start_q.push_back(random_wide());
    end
    wait_start_idle(3000);
    end_test();
  endtask

  task automatic test_start_full_rate();
    begin_test("start_full_rate");
    start_gap = 0;
    take_gap  = 0;
    start_first = -1;
    repeat (100) begin
      start_q.push_back(random_wide());
    end
    wait_start_idle(300);
    if (start_last - start_first != 99) begin
      fail($sformatf("100 starts took %0d cycles", start_last - start_first + 1));
    end
    end_test();
  endtask

  task automatic test_start_enable();
    int unsent;
    begin_test("start_enable");
    start_gap = 0;
    take_gap  = 30;
    repeat (200) begin
      start_q.push_back(random_wide());
    end
    wait_cycles(40);
    enable = 1'b0;
    wait_cycles(60);
    if (!quiet) begin
      fail("quiet low with enable low and the buffer drained");
    end
    unsent = start_q.size();
    wait_cycles(20);
    if (start_q.size() != unsent) begin
      fail("starts taken with enable low");
    end
    enable = 1'b1;
    wait_start_idle(2000);
    end_test();
  endtask

  task automatic test_start_quiesce();
    begin_test("start_quiesce");
    start_gap = 20;
    take_gap  = 50;
    repeat (200) begin
      start_q.push_back(random_wide());
    end
    wait_cycles(50);
    quiesce = 1'b1;
    wait_cycles(60);
    if (!quiet) begin
      fail("quiet low under quiesce");
    end
    quiesce = 1'b0;
    wait_start_idle(2000);
    end_test();
  endtask

  task automatic test_start_reset();
    begin_test("start_reset");
    start_gap = 0;
    take_gap  = 0;
    take_on   = 1'b0;
    repeat (20) begin
      start_q.push_back(random_wide());
    end
    wait_cycles(10);
    if (!rec_valid) begin
      fail("no start record held");
    end
    core_reset(4);
    @(negedge clk);
    take_on = 1'b1;
    wait_start_idle(500);

    // resets at random points of a stream
    start_gap = 30;
    take_gap  = 30;
    repeat (300) begin
      start_q.push_back(random_wide());
    end
    repeat (4) begin
      wait_cycles($urandom_range(120, 5));
      core_reset($urandom_range(6, 3));
    end
    wait_start_idle(3000);
    end_test();
  endtask

  // result port tests
  task automatic test_result_format();
    result_t item;
    int      first;
    begin_test("result_format");
    ready_gap = 0;
    load_gap  = 0;
    item.pose   = {24'h80_0001, 24'h7F_FFFE, 24'h12_3456};
    item.a      = {48'hFFFF_FFFF_FFFF, 48'h0000_0000_0001, 48'h0001_FFFF_FFFF, 48'hFFFE_0000_0000,
                   48'h0000_0123_4567, 48'hFFFF_FEDC_BA98};
    item.e      = 48'h0000_8765_4321;
    item.status = 16'h001B;
    item.frame  = 3'd5;
    item.index  = 4'd12;
    result_q.push_back(item);
    first = beats_seen;
    wait_result_idle(50);
    if (beats_seen - first != 4) begin
      fail("result was not four beats");
    end
    end_test();
  endtask

  task automatic test_result_saturation();
    result_t item;
    logic [47:0] edges [8];
    begin_test("result_saturation");
    edges = '{48'h01FF_FFFF_FFFF, 48'h0200_0000_0000, 48'hFE00_0000_0000, 48'hFDFF_FFFF_FFFF,
              48'h7FFF_FFFF_FFFF, 48'h8000_0000_0000, 48'h0000_0000_0000, 48'hFFFF_FFFF_FFFF};
    ready_gap = 30;
    for (int r = 0; r < 8; r++) begin
      item = random_result();
      for (int k = 0; k < 6; k++) begin
        item.a[48*k +: 48] = edges[(r + k) % 8];
      end
      item.e = edges[r];
      result_q.push_back(item);
    end
    wait_result_idle(400);
    end_test();
  endtask

  task automatic test_result_backpressure();
    begin_test("result_backpressure");
    ready_gap = 50;
    load_gap  = 40;
    repeat (60) begin
      result_q.push_back(random_result());
    end
    wait_result_idle(3000);
    end_test();
  endtask

  task automatic test_result_back_to_back();
    int first;
    int start;
    begin_test("result_back_to_back");
    ready_gap = 0;
    load_gap  = 0;
    first = beats_seen;
    start = cycle;
    repeat (20) begin
      result_q.push_back(random_result());
    end
    wait_result_idle(200);
    if (beats_seen - first != 80 || cycle - start > 20 * 5 + 4) begin
      fail($sformatf("%0d beats in %0d cycles", beats_seen - first, cycle - start));
    end
    end_test();
  endtask

  task automatic test_result_reset();
    int waited;
    begin_test("result_reset");
    ready_gap = 0;
    load_gap  = 0;
    result_q.push_back(random_result());
    result_q.push_back(random_result());

    // cut the record while beat 2 is shown
    waited = 0;
    while (!(pose_valid && pose_data[1:0] == 2'd2) && waited < 100) begin
      @(posedge clk);
      #4;
      waited++;
    end
    core_reset(4);
    wait_result_idle(200);

    // and at random points under back-pressure
    ready_gap = 40;
    load_gap  = 30;
    repeat (40) begin
      result_q.push_back(random_result());
    end
    repeat (4) begin
      wait_cycles($urandom_range(60, 3));
      core_reset($urandom_range(6, 3));
    end
    wait_result_idle(2000);
    end_test();
  endtask

  initial begin
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    repeat (5) @(posedge clk);
    #1;
    rst_n  = 1'b1;
    hold_n = 1'b1;
    wait_cycles(3);

    test_start_stream();
    test_start_full_rate();
    test_start_enable();
    test_start_quiesce();
    test_start_reset();
    test_result_format();
    test_result_saturation();
    test_result_backpressure();
    test_result_back_to_back();
    test_result_reset();

    $display("ports: %0d starts taken, %0d result beats checked, %0d cycles", starts_taken, beats_seen, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "port tests failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "port tests timed out");
  end

endmodule
