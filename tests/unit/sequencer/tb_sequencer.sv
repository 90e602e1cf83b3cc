module tb_sequencer;

  localparam int WALK_CYCLES = 300;
  localparam int SWEEP_CYCLES = 60;
  localparam int SOLVE_CYCLES = 150;
  localparam int RESULT_CYCLES = 6;

  typedef struct {
    logic [71:0] pose;
    logic [15:0] status;
    logic [2:0]  frame;
    logic [3:0]  index;
  } result_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         st_valid;
  logic [127:0] st_data;
  logic         st_take;
  logic         st_enable;
  logic         tile_avail;
  logic [2:0]   tile_avail_frame;
  logic         tile_release;
  logic         meas_avail;
  logic [2:0]   meas_avail_frame;
  logic         meas_release;
  logic         geo_start;
  logic [71:0]  seq_pose;
  logic [47:0]  seq_vel;
  logic         geo_busy = 1'b0;
  logic [7:0]   bank_busy = '0;
  logic [7:0]   bank_sat = '0;
  logic         clr_en;
  logic [8:0]   clr_addr;
  logic         sweep_start;
  logic         sweep_done = 1'b0;
  logic         solve_start;
  logic         solve_done = 1'b0;
  logic [71:0]  solve_pose = '0;
  logic         solve_singular = 1'b0;
  logic         solve_limited = 1'b0;
  logic         res_load;
  logic         res_busy = 1'b0;
  logic [71:0]  res_pose;
  logic [15:0]  res_status;
  logic [2:0]   res_frame;
  logic [3:0]   res_index;
  logic         bist_busy = 1'b0;
  logic         bist_done = 1'b0;
  logic         seq_idle;
  logic         seq_clearing;
  logic         seq_frame_lost;
  logic         seq_sat;
  logic         seq_singular;
  logic         iter_done;
  logic [15:0]  iter_cycles;

  always #5 clk = ~clk;

  rsm_sequencer #(
    .LANES (2)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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

  int passed = 0;
  int failed = 0;
  longint now = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", now, what);
    end
  endtask

  // every run-time rule below counts once as a check at the end, and each
  // breach is reported as it happens
  int breaches = 0;

  task automatic breach(input string what);
    breaches++;
    if (breaches <= 10) begin
      $display("FAIL at cycle %0d: %s", now, what);
    end
  endtask

  always @(posedge clk) begin
    now <= now + 1;
  end

  // start port with a two-entry skid buffer
  logic [127:0] link_queue [$];
  logic [127:0] skid [$];

  assign st_valid = skid.size() != 0;
  assign st_data = skid.size() != 0 ? skid[0] : '0;

  always @(posedge clk) begin
    if (st_take) begin
      if (skid.size() == 0) begin
        breach("st_take with no record");
      end else begin
        void'(skid.pop_front());
      end
    end
    if (st_enable && seq_clearing) begin
      breach("st_enable high while clearing");
    end
  end

  always @(negedge clk) begin
    if (st_enable && link_queue.size() != 0 && skid.size() < 2) begin
      skid.push_back(link_queue.pop_front());
    end
  end

  // tile and map stores, oldest full buffer first
  logic [2:0] tile_queue [$];
  logic [2:0] meas_queue [$];
  logic [2:0] tile_released [$];
  logic [2:0] meas_released [$];

  assign tile_avail = tile_queue.size() != 0;
  assign tile_avail_frame = tile_queue.size() != 0 ? tile_queue[0] : 3'd0;
  assign meas_avail = meas_queue.size() != 0;
  assign meas_avail_frame = meas_queue.size() != 0 ? meas_queue[0] : 3'd0;

  always @(posedge clk) begin
    if (tile_release && tile_queue.size() != 0) begin
      tile_released.push_back(tile_queue.pop_front());
    end
    if (meas_release && meas_queue.size() != 0) begin
      meas_released.push_back(meas_queue.pop_front());
    end
  end

  // geometry
  int walk_left = 0;
  logic [71:0] walk_pose;
  logic [47:0] walk_vel;
  longint geo_start_cycle;
  longint geo_fall_cycle;

  always @(posedge clk) begin
    if (geo_start) begin
      if (geo_busy) begin
        breach("geo_start while the geometry is busy");
      end
      geo_busy <= 1'b1;
      walk_left <= WALK_CYCLES;
      walk_pose <= seq_pose;
      walk_vel <= seq_vel;
      geo_start_cycle <= now;
    end else if (geo_busy) begin
      if (seq_pose != walk_pose || seq_vel != walk_vel) begin
        breach("pose or velocity changed during a walk");
      end
      if (walk_left == 1) begin
        geo_busy <= 1'b0;
        geo_fall_cycle <= now + 1;
      end
      walk_left <= walk_left - 1;
    end
  end

  // bank update units stay busy for bank_hold cycles after the walk
  int bank_hold = 4;
  int bank_left = 0;
  bit saturate_next = 1'b0;

  always @(posedge clk) begin
    bank_sat <= '0;
    if (geo_busy && walk_left == 1) begin
      bank_left <= bank_hold;
      bank_busy <= 8'h81;
      if (saturate_next) begin
        bank_sat <= 8'h10;
        saturate_next <= 1'b0;
      end
    end else if (bank_left > 1) begin
      bank_left <= bank_left - 1;
    end else begin
      bank_left <= 0;
      bank_busy <= '0;
    end
  end

  // accumulator
  int sweep_left = 0;
  longint sweep_start_cycle;
  longint bank_free_cycle;

  always @(posedge clk) begin
    sweep_done <= 1'b0;
    if (sweep_start) begin
      sweep_left <= SWEEP_CYCLES;
      sweep_start_cycle <= now;
      if (geo_busy || bank_busy != '0) begin
        breach("sweep_start before the banks drained");
      end
    end else if (sweep_left == 1) begin
      sweep_done <= 1'b1;
      sweep_left <= 0;
    end else if (sweep_left > 1) begin
      sweep_left <= sweep_left - 1;
    end
    if (bank_busy != '0) begin
      bank_free_cycle <= now + 1;
    end
  end

  // solver moves east by 16 each iteration
  int solve_left = 0;
  bit singular_mode = 1'b0;
  bit limited_mode = 1'b0;
  longint solve_done_cycle;

  always @(posedge clk) begin
    solve_done <= 1'b0;
    if (solve_start) begin
      solve_left <= SOLVE_CYCLES;
    end else if (solve_left == 1) begin
      solve_done <= 1'b1;
      solve_pose <= {seq_pose[71:24], seq_pose[23:0] + 24'd16};
      solve_singular <= singular_mode;
      solve_limited <= limited_mode;
      solve_left <= 0;
      solve_done_cycle <= now + 1;
    end else if (solve_left > 1) begin
      solve_left <= solve_left - 1;
    end
  end

  // iteration cycle count against the stand-in timing
  int iterations_seen = 0;
  int cycle_mismatches = 0;
  int drain_mismatches = 0;
  int last_iter_cycles = 0;

  always @(posedge clk) begin
    if (iter_done) begin
      iterations_seen++;
      last_iter_cycles = int'(iter_cycles);
      if (longint'(iter_cycles) != solve_done_cycle - geo_start_cycle + 1) begin
        cycle_mismatches++;
        breach($sformatf("iter_cycles %0d, measured %0d", iter_cycles, solve_done_cycle - geo_start_cycle + 1));
      end
    end
    if (sweep_start) begin
      // 22 cycles after geo_busy falls, and not before the banks are free
      longint expect_start;
      expect_start = geo_fall_cycle + 23;
      if (bank_free_cycle + 1 > expect_start) begin
        expect_start = bank_free_cycle + 1;
      end
      if (now != expect_start) begin
        drain_mismatches++;
        breach($sformatf("sweep_start at %0d, expected %0d", now, expect_start));
      end
    end
  end

  // result port
  result_t results [$];
  int result_left = 0;

  always @(posedge clk) begin
    if (res_load) begin
      if (res_busy) begin
        breach("res_load while the result port is busy");
      end
      results.push_back('{res_pose, res_status, res_frame, res_index});
      res_busy <= 1'b1;
      result_left <= RESULT_CYCLES;
    end else if (result_left == 1) begin
      res_busy <= 1'b0;
      result_left <= 0;
    end else if (result_left > 1) begin
      result_left <= result_left - 1;
    end
  end

  // bank clear monitor
  int clear_length = 0;
  int clear_runs = 0;
  int clear_order_errors = 0;

  always @(posedge clk) begin
    if (clr_en) begin
      if (clr_addr != 9'(clear_length)) begin
        clear_order_errors++;
      end
      clear_length++;
    end else if (clear_length != 0) begin
      clear_runs++;
      if (clear_length != 512) begin
        breach($sformatf("bank clear of %0d cycles", clear_length));
      end
      clear_length = 0;
    end
  end

  function automatic logic [127:0] start_record(input logic [2:0] frame, input logic [3:0] index,
                                                input bit last, input logic [23:0] east);
    return {frame, last, index, 16'h0003, 16'h0002, 16'h0001, 24'h000300, 24'h000200, east};
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_results(input int count);
    int guard;
    guard = 0;
    while (results.size() < count && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (!(seq_idle && !res_busy) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    @(negedge clk);
  endtask

  task automatic check_result(input int n, input logic [23:0] east, input logic [15:0] status,
                              input logic [2:0] frame, input logic [3:0] index, input string what);
    if (n >= results.size()) begin
      check(1'b0, {what, ": result missing"});
      return;
    end
    check(results[n].pose == {24'h000300, 24'h000200, east} && results[n].status == status &&
          results[n].frame == frame && results[n].index == index,
          $sformatf("%s: pose %h status %h frame %0d index %0d", what, results[n].pose,
                    results[n].status, results[n].frame, results[n].index));
  endtask

  task automatic check_clear(input string what);
    int length;
    int guard;
    length = 0;
    guard = 0;
    while (!clr_en && guard < 10) begin
      @(negedge clk);
      guard++;
    end
    check(seq_clearing && !st_enable, {what, ": clearing with st_enable low"});
    while (clr_en) begin
      @(negedge clk);
      length++;
    end
    check(length == 512, $sformatf("%s: clear lasted %0d cycles", what, length));
    wait_cycles(2);
    check(!seq_clearing && st_enable && seq_idle, {what, ": idle with st_enable high after the clear"});
  endtask

  initial begin
    int first;

    // reset and clear
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    check(!st_enable && seq_clearing, "st_enable low right after reset");
    check_clear("reset");

    // equal frames, two starts, release after the last
    tile_queue.push_back(3'd1);
    meas_queue.push_back(3'd1);
    link_queue.push_back(start_record(3'd1, 4'd0, 1'b0, 24'h000100));
    link_queue.push_back(start_record(3'd1, 4'd1, 1'b1, 24'h000500));
    wait_results(1);
    check(tile_released.size() == 0, "buffers kept after a start without the last flag");
    wait_results(2);
    wait_idle();
    check_result(0, 24'h000140, 16'h0000, 3'd1, 4'd0, "equal frame, start 0");
    check_result(1, 24'h000540, 16'h0010, 3'd1, 4'd1, "equal frame, last start");
    check(tile_released.size() == 1 && meas_released.size() == 1 && tile_released[0] == 3'd1 &&
          meas_released[0] == 3'd1, "buffers released after the last start");
    check(iterations_seen == 8, $sformatf("%0d iterations for two starts", iterations_seen));
    // geo_start, the walk, 22 drain cycles and the registered handoffs of the stand-ins
    check(last_iter_cycles == WALK_CYCLES + SWEEP_CYCLES + SOLVE_CYCLES + 28,
          $sformatf("iteration of %0d cycles", last_iter_cycles));

    // older buffers are released, then the start runs on its own frame
    first = results.size();
    tile_queue.push_back(3'd2);
    tile_queue.push_back(3'd3);
    meas_queue.push_back(3'd2);
    meas_queue.push_back(3'd3);
    link_queue.push_back(start_record(3'd3, 4'd0, 1'b1, 24'h001000));
    wait_results(first + 1);
    wait_idle();
    check_result(first, 24'h001040, 16'h0010, 3'd3, 4'd0, "older buffers skipped");
    check(tile_released.size() == 3 && tile_released[1] == 3'd2 && tile_released[2] == 3'd3,
          "older tile released unused, then its own");
    check(meas_released.size() == 3 && meas_released[1] == 3'd2 && meas_released[2] == 3'd3,
          "older map released unused, then its own");

    // newer buffers: the start is answered as lost and the buffers stay
    first = results.size();
    tile_queue.push_back(3'd5);
    meas_queue.push_back(3'd5);
    link_queue.push_back(start_record(3'd4, 4'd7, 1'b1, 24'h002000));
    wait_results(first + 1);
    wait_idle();
    check_result(first, 24'h002000, 16'h0018, 3'd4, 4'd7, "newer buffers, frame lost");
    check(tile_queue.size() == 1 && meas_queue.size() == 1, "newer buffers kept");

    // newer map with a matching tile is lost too
    first = results.size();
    tile_queue.delete();
    meas_queue.delete();
    tile_queue.push_back(3'd6);
    meas_queue.push_back(3'd7);
    link_queue.push_back(start_record(3'd6, 4'd2, 1'b0, 24'h002100));
    wait_results(first + 1);
    wait_idle();
    check_result(first, 24'h002100, 16'h0008, 3'd6, 4'd2, "newer map, frame lost");

    // frame numbers wrap: 7 is older than 0, and the start waits for its map
    first = results.size();
    tile_queue.delete();
    meas_queue.delete();
    tile_queue.push_back(3'd7);
    tile_queue.push_back(3'd0);
    link_queue.push_back(start_record(3'd0, 4'd3, 1'b1, 24'h003000));
    wait_cycles(100);
    check(results.size() == first && skid.size() == 1, "start waits without a map");
    check(tile_queue.size() == 1 && tile_queue[0] == 3'd0, "tile of frame 7 released as older than 0");
    meas_queue.push_back(3'd0);
    wait_results(first + 1);
    wait_idle();
    check_result(first, 24'h003040, 16'h0010, 3'd0, 4'd3, "wrapped frame");

    // status from the banks and the solver, and a slow bank drain
    first = results.size();
    tile_queue.push_back(3'd1);
    meas_queue.push_back(3'd1);
    saturate_next = 1'b1;
    singular_mode = 1'b1;
    limited_mode = 1'b1;
    bank_hold = 40;
    link_queue.push_back(start_record(3'd1, 4'd9, 1'b1, 24'h004000));
    fork
      begin
        int pulses;
        pulses = 0;
        repeat (4 * (WALK_CYCLES + SWEEP_CYCLES + SOLVE_CYCLES + 150)) begin
          @(negedge clk);
          pulses += int'(seq_sat) + int'(seq_singular);
        end
        check(pulses == 5, $sformatf("%0d status pulses, expected 1 saturated and 4 singular", pulses));
      end
      wait_results(first + 1);
    join
    wait_idle();
    check_result(first, 24'h004040, 16'h0017, 3'd1, 4'd9, "saturated, singular and limited");
    singular_mode = 1'b0;
    limited_mode = 1'b0;
    bank_hold = 4;

    // BIST: nothing starts while it runs, then the banks are cleared
    first = results.size();
    bist_busy = 1'b1;
    wait_cycles(3);
    check(!st_enable, "st_enable low during BIST");
    tile_queue.push_back(3'd2);
    meas_queue.push_back(3'd2);
    link_queue.push_back(start_record(3'd2, 4'd0, 1'b1, 24'h005000));
    skid.push_back(link_queue.pop_front());
    wait_cycles(50);
    check(results.size() == first && !geo_busy && skid.size() == 1, "no start during BIST");
    @(negedge clk);
    bist_busy = 1'b0;
    bist_done = 1'b1;
    @(negedge clk);
    bist_done = 1'b0;
    tile_queue.delete();
    meas_queue.delete();
    check_clear("BIST");
    tile_queue.push_back(3'd2);
    meas_queue.push_back(3'd2);
    wait_results(first + 1);
    wait_idle();
    check_result(first, 24'h005040, 16'h0010, 3'd2, 4'd0, "start after BIST");

    // core reset in the middle of a walk
    tile_queue.push_back(3'd3);
    meas_queue.push_back(3'd3);
    link_queue.push_back(start_record(3'd3, 4'd0, 1'b1, 24'h006000));
    while (!geo_busy) begin
      @(negedge clk);
    end
    wait_cycles(100);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    check(!st_enable && !clr_en && !geo_start && !res_load, "outputs quiet in reset");
    @(negedge clk);
    rst_n = 1'b1;
    check_clear("reset in a walk");

    // run-time rules
    check(breaches == 0, $sformatf("%0d breaches of the handshake rules", breaches));
    check(cycle_mismatches == 0 && iterations_seen == 24, $sformatf("iteration counts, %0d iterations", iterations_seen));
    check(drain_mismatches == 0, "sweep starts 22 cycles after the walk and after the banks");
    check(clear_order_errors == 0 && clear_runs == 3, $sformatf("%0d clears in address order", clear_runs));

    $display("iteration cycles with the stand-ins: %0d", last_iter_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sequencer mismatch");
    end
    $finish;
  end

endmodule
