`timescale 1ns/1ps

module rsm_tb;

  // register map
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h01;
  localparam logic [7:0] REG_CMD           = 8'h02;
  localparam logic [7:0] REG_STATUS        = 8'h03;
  localparam logic [7:0] REG_ITER_LAST     = 8'h04;
  localparam logic [7:0] REG_ITER_MAX      = 8'h05;
  localparam logic [7:0] REG_CYCLES        = 8'h06;
  localparam logic [7:0] REG_BS_TABLE      = 8'h18;
  localparam logic [7:0] REG_BIST_CTRL     = 8'h20;
  localparam logic [7:0] REG_BIST_STATUS   = 8'h21;
  localparam logic [7:0] REG_BIST_LOG      = 8'h30;

  localparam int ST_SEQ_IDLE    = 0;
  localparam int ST_CLEARING    = 1;
  localparam int ST_BIST_BUSY   = 2;
  localparam int ST_BIST_DONE   = 3;
  localparam int ST_BIST_FAIL   = 4;
  localparam int ST_BIST_REJECT = 5;
  localparam int ST_TILE_ERR    = 6;
  localparam int ST_MAP_ERR     = 7;
  localparam int ST_FRAME_LOST  = 8;
  localparam int ST_SATURATED   = 9;
  localparam int ST_SINGULAR    = 10;

  // ring frame fields
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;
  localparam logic [1:0] OP_DONE  = 2'd3;

  localparam logic [7:0] RS_ACCEPTED = 8'h01;
  localparam logic [7:0] RS_ERROR    = 8'h02;
  localparam logic [7:0] RS_BUSY     = 8'h04;
  localparam logic [7:0] RS_DATA     = 8'h08;
  localparam logic [7:0] RS_LOST     = 8'hff;

  // clocks
  real clk_ns = 8.51;
  real ring_ns = 50.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("ring_ns=%f", ring_ns));
  end

  always #(clk_ns / 2.0) clk = ~clk;

  initial begin
    #(ring_ns * 0.37);
    forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         map_valid = 1'b0;
  logic [63:0]  map_data = '0;
  logic         map_last = 1'b0;
  logic [2:0]   map_frame = '0;
  logic         map_ready;
  logic         tile_valid = 1'b0;
  logic [63:0]  tile_data = '0;
  logic         tile_last = 1'b0;
  logic [2:0]   tile_frame = '0;
  logic         tile_ready;
  logic         start_valid = 1'b0;
  logic [127:0] start_data = '0;
  logic         start_ready;
  logic         pose_valid;
  logic [127:0] pose_data;
  logic         pose_last;
  logic         pose_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rsm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .map_valid      (map_valid),
    .map_data       (map_data),
    .map_last       (map_last),
    .map_frame      (map_frame),
    .map_ready      (map_ready),
    .tile_valid     (tile_valid),
    .tile_data      (tile_data),
    .tile_last      (tile_last),
    .tile_frame     (tile_frame),
    .tile_ready     (tile_ready),
    .start_valid    (start_valid),
    .start_data     (start_data),
    .start_ready    (start_ready),
    .pose_valid     (pose_valid),
    .pose_data      (pose_data),
    .pose_last      (pose_last),
    .pose_ready     (pose_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // error reporting
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  // watchdog
  real watchdog_ns = 20000000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #10000;
    $display("[%0t] ERROR watchdog expired in test %s", $time, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // scene data
  localparam int MAX_CFG = 256;
  localparam int MAX_STARTS = 16;

  logic [39:0]  scene_cfg [0:MAX_CFG-1];
  logic [31:0]  scene_meta [0:15];
  logic [63:0]  scene_tile [0:2047];
  logic [63:0]  scene_map [0:511];
  logic [127:0] scene_start [0:MAX_STARTS-1];
  logic [127:0] scene_result [0:4*MAX_STARTS-1];
  int           scene_cfg_count = 0;
  int           scene_frames = 0;
  int           scene_starts = 0;
  int           scene_frame_id [0:1];

  task automatic load_scene(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      scene_meta[i] = '0;
    $readmemh({folder, "meta.hex"}, scene_meta);
    scene_cfg_count = int'(scene_meta[0]);
    scene_frames = int'(scene_meta[1]);
    scene_starts = int'(scene_meta[2]);
    scene_frame_id[0] = int'(scene_meta[3]);
    scene_frame_id[1] = int'(scene_meta[4]);
    if (scene_cfg_count == 0 || scene_frames == 0 || scene_frames > 2 || scene_starts > MAX_STARTS) begin
      fail($sformatf("scene %s has no usable meta.hex", name));
      scene_frames = 0;
      return;
    end
    $readmemh({folder, "config.hex"}, scene_cfg, 0, scene_cfg_count - 1);
    for (int f = 0; f < scene_frames; f++) begin
      $readmemh({folder, $sformatf("tile%0d.hex", f)}, scene_tile, 1024 * f, 1024 * f + 1023);
      $readmemh({folder, $sformatf("map%0d.hex", f)}, scene_map, 256 * f, 256 * f + 255);
    end
    if (scene_starts > 0) begin
      $readmemh({folder, "starts.hex"}, scene_start, 0, scene_starts - 1);
      $readmemh({folder, "results.hex"}, scene_result, 0, 4 * scene_starts - 1);
    end
  endtask

  // port outputs move only at their own clock edge, also when a reset falls between edges
  realtime clk_edge_ns = 0;
  realtime ring_edge_ns = 0;

  always @(posedge clk) clk_edge_ns = $realtime;
  always @(posedge ring_clk) ring_edge_ns = $realtime;

  // with test_mode high the reset pins act at once, between edges
  always @(map_ready or tile_ready or start_ready or pose_valid or pose_last or pose_data)
    if ($realtime != clk_edge_ns && !test_mode)
      fail($sformatf("a clk port output changed %0.3f ns after the clock edge", $realtime - clk_edge_ns));

  always @(ring_out_valid or ring_out_data)
    if ($realtime != ring_edge_ns && !test_mode)
      fail($sformatf("a ring port output changed %0.3f ns after the ring clock edge", $realtime - ring_edge_ns));

  // ring monitor
  logic [55:0] ring_returned [$];
  logic [55:0] ring_current = '0;
  int          ring_count = 0;
  bit          ring_cut_allowed = 1'b1;
  realtime     ring_frame_ns = 0;
  realtime     ring_reset_fall_ns = 0;

  bit ring_trace = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_trace && (ring_in_valid || ring_out_valid))
      $display("[%0t] ring in %0d %h out %0d %h", $time, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (ring_out_valid) begin
      if (ring_count == 0)
        ring_frame_ns = $realtime;
      if (ring_count < 7)
        ring_current[8*ring_count +: 8] = ring_out_data;
      ring_count++;
    end else if (ring_count != 0) begin
      if (ring_count == 7) begin
        ring_returned.push_back(ring_current);
      end else begin
        if (!ring_cut_allowed || ring_frame_ns > ring_reset_fall_ns + 5.0 * ring_ns)
          fail($sformatf("ring_out frame of %0d bytes", ring_count));
      end
      ring_count = 0;
      ring_current = '0;
    end
  end

  // ring driver
  function automatic logic [55:0] ring_pack(input logic [3:0] hop, input logic [1:0] op,
                                            input logic [7:0] addr, input logic [31:0] data);
    return {8'h00, data, addr, hop, op, 2'b00};
  endfunction

  // inputs change on the falling edge, so the sampling edge never races
  // with the bench.
  task automatic ring_put(input logic [55:0] frame);
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // sends one frame and waits for the frame that leaves on ring_out. A frame
  // that does not come back within a few ring cycles is reported as lost.
  task automatic ring_access(input logic [55:0] frame, output logic [55:0] returned, output bit lost);
    ring_returned.delete();
    ring_put(frame);
    lost = 1'b1;
    returned = '0;
    for (int i = 0; i < 4 && lost; i++) begin
      @(negedge ring_clk);
      #1;
      if (ring_returned.size() != 0) begin
        returned = ring_returned.pop_front();
        lost = 1'b0;
      end
    end
  endtask

  // executes a frame on this node and checks the forwarded copy.
  task automatic node_access(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] data_out);
    logic [55:0] frame;
    logic [55:0] returned;
    bit lost;
    frame = ring_pack(4'd0, op, addr, data);
    ring_access(frame, returned, lost);
    if (lost) begin
      status = RS_LOST;
      data_out = '0;
      return;
    end
    status = returned[55:48];
    data_out = returned[47:16];
    check(returned[7:0] == {4'd0, OP_DONE, 2'b00},
          $sformatf("ring header %h after executed op %0d", returned[7:0], op));
    check(returned[15:8] == addr, $sformatf("ring address %h returned as %h", addr, returned[15:8]));
    if (op != OP_FETCH)
      check(returned[47:16] == data, $sformatf("ring data of op %0d changed to %h", op, returned[47:16]));
    if (op == OP_FETCH)
      check(status == RS_DATA || (status == RS_ERROR && data_out == 0),
            $sformatf("fetch status %h data %h", status, data_out));
    else
      check(status == RS_ACCEPTED || status == RS_BUSY || status == RS_ERROR,
            $sformatf("op %0d status %h", op, status));
  endtask

  int ring_retry_limit = 400;

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] unused;
    for (int tries = 0; tries < ring_retry_limit; tries++) begin
      node_access(OP_WRITE, addr, data, status, unused);
      if (status == RS_ACCEPTED)
        return;
    end
    fail($sformatf("write to %h never accepted", addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic [7:0] status;
    logic [31:0] unused;
    bit started;
    data = '0;
    started = 1'b0;
    for (int tries = 0; tries < ring_retry_limit && !started; tries++) begin
      node_access(OP_READ, addr, 32'h0, status, unused);
      started = (status == RS_ACCEPTED);
    end
    if (!started) begin
      fail($sformatf("read of %h never accepted", addr));
      return;
    end
    for (int tries = 0; tries < 20; tries++) begin
      node_access(OP_FETCH, addr, 32'h0, status, data);
      if (status == RS_DATA)
        return;
    end
    fail($sformatf("read of %h never returned data", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (value & mask),
          $sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  task automatic status_wait(input int bit_index, input bit value, input int ring_cycles);
    logic [31:0] data;
    for (int i = 0; i < ring_cycles / 16; i++) begin
      reg_read(REG_STATUS, data);
      if (data[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d did not reach %0d", bit_index, value));
  endtask

  int lanes = 0;

  task automatic read_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    check(id[31:8] == 24'h525301, $sformatf("ID reads %h", id));
    lanes = int'(id[7:0]);
    check(lanes == 1 || lanes == 2 || lanes == 4, $sformatf("ID gives %0d lanes", lanes));
    if (lanes == 0)
      lanes = 2;
  endtask

  function automatic logic [31:0] config_value(input logic [7:0] addr);
    for (int i = 0; i < scene_cfg_count; i++)
      if (scene_cfg[i][39:32] == addr)
        return scene_cfg[i][31:0];
    return 32'h0;
  endfunction

  task automatic apply_config();
    for (int i = 0; i < scene_cfg_count; i++)
      reg_write(scene_cfg[i][39:32], scene_cfg[i][31:0]);
  endtask

  // link traffic settings
  int tile_idle_pct = 0;
  int map_idle_pct = 0;
  int start_idle_pct = 0;
  int pose_stall_pct = 0;

  bit pose_hold = 1'b0;


  // tile and map drivers
  int tile_beats_sent = 0;
  int map_beats_sent = 0;

  task automatic send_tile(input int slot, input logic [2:0] frame, input int beats, input int last_at);
    @(negedge clk);
    for (int b = 0; b < beats; b++) begin
      while (tile_idle_pct != 0 && $urandom_range(99) < tile_idle_pct) begin
        tile_valid = 1'b0;
        @(negedge clk);
      end
      tile_valid = 1'b1;
      tile_data = scene_tile[1024 * slot + (b % 1024)];
      tile_last = (b == last_at);
      tile_frame = frame;
      while (!tile_ready)
        @(negedge clk);
      tile_beats_sent = b + 1;
      @(negedge clk);
    end
    tile_valid = 1'b0;
    tile_last = 1'b0;
  endtask

  task automatic send_map(input int slot, input logic [2:0] frame, input int beats, input int last_at);
    @(negedge clk);
    for (int b = 0; b < beats; b++) begin
      while (map_idle_pct != 0 && $urandom_range(99) < map_idle_pct) begin
        map_valid = 1'b0;
        @(negedge clk);
      end
      map_valid = 1'b1;
      map_data = scene_map[256 * slot + (b % 256)];
      map_last = (b == last_at);
      map_frame = frame;
      while (!map_ready)
        @(negedge clk);
      map_beats_sent = b + 1;
      @(negedge clk);
    end
    map_valid = 1'b0;
    map_last = 1'b0;
  endtask

  task automatic send_frame_data(input int slot, input logic [2:0] frame);
    fork
      send_tile(slot, frame, 1024, 1023);
      send_map(slot, frame, 256, 255);
    join
  endtask

  // start driver
  realtime start_taken_ns = 0;

  task automatic send_start(input logic [127:0] record);
    @(negedge clk);
    while (start_idle_pct != 0 && $urandom_range(99) < start_idle_pct)
      @(negedge clk);
    start_valid = 1'b1;
    start_data = record;
    while (!start_ready)
      @(negedge clk);
    start_taken_ns = $realtime + clk_ns / 2.0;
    @(negedge clk);
    start_valid = 1'b0;
  endtask

  // expected results
  logic [127:0] expect_beats [$];
  int           results_seen = 0;
  realtime      result_last_ns = 0;
  logic [127:0] result_current [0:3];
  logic [127:0] result_heads [$];
  int           result_beat = 0;

  task automatic expect_scene_result(input int index);
    for (int k = 0; k < 4; k++)
      expect_beats.push_back(scene_result[4 * index + k]);
  endtask

  // a start whose frame is lost is answered with its own pose, zero sums and FRAME_LOST.
  task automatic expect_frame_lost(input logic [127:0] record);
    logic [127:0] beat0;
    beat0 = '0;
    beat0[5:2] = record[123:120];
    beat0[8:6] = record[127:125];
    beat0[9] = record[124];
    beat0[25:10] = 16'h0008;
    beat0[49:26] = record[23:0];
    beat0[73:50] = record[47:24];
    beat0[97:74] = record[71:48];
    expect_beats.push_back(beat0);
    expect_beats.push_back(128'h1);
    expect_beats.push_back(128'h2);
    expect_beats.push_back(128'h3);
  endtask

  // result monitor, pose_ready driver and link rules
  bit           core_resetting = 1'b1;
  logic         pose_waiting = 1'b0;
  logic [127:0] pose_data_prev = '0;
  int           core_reset_cycles = 0;

  always @(negedge clk) begin
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (core_reset_cycles > 5)
      check(!tile_ready && !map_ready && !start_ready && !pose_valid, "a ready or valid is high during core reset");

    if (!core_resetting && pose_waiting) begin
      check(pose_valid, "pose_valid dropped before its transfer");
      check(pose_data == pose_data_prev, "pose_data changed while waiting");
    end

    // ready for the coming edge, then the transfer that edge makes
    if (pose_hold)
      pose_ready = 1'b0;
    else if (pose_stall_pct == 0)
      pose_ready = 1'b1;
    else
      pose_ready = ($urandom_range(99) >= pose_stall_pct);

    if (core_resetting) begin
      result_beat = 0;
    end else if (pose_valid && pose_ready) begin
      check(pose_data[1:0] == result_beat[1:0],
            $sformatf("result beat %0d carries number %0d", result_beat, pose_data[1:0]));
      check(pose_last == (result_beat == 3), $sformatf("pose_last %0d on beat %0d", pose_last, result_beat));
      result_current[result_beat] = pose_data;
      result_beat++;
      if (result_beat == 4) begin
        result_beat = 0;
        results_seen++;
        result_heads.push_back(result_current[0]);
        result_last_ns = $realtime + clk_ns / 2.0;
        if (expect_beats.size() < 4) begin
          fail($sformatf("unexpected result record, beat 0 %h", result_current[0]));
        end else begin
          for (int k = 0; k < 4; k++) begin
            logic [127:0] want;
            want = expect_beats.pop_front();
            check(result_current[k] == want,
                  $sformatf("result %0d beat %0d is %h, expected %h", results_seen, k, result_current[k], want));
          end
        end
      end
    end
    pose_waiting = pose_valid && !pose_ready;
    pose_data_prev = pose_data;
  end

  task automatic wait_results(input int count, input int max_cycles);
    int cycles;
    cycles = 0;
    while (results_seen < count && cycles < max_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (results_seen < count)
      fail($sformatf("%0d of %0d results after %0d cycles", results_seen, count, max_cycles));
  endtask

  int ring_reset_cycles = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_cycles++;
    else
      ring_reset_cycles = 0;
    if (ring_reset_cycles > 5)
      check(!ring_out_valid, "ring_out_valid high during ring reset");
  end

  // resets
  function automatic real core_reset_ns();
    return (32.0 * clk_ns > 4.0 * ring_ns) ? 32.0 * clk_ns : 4.0 * ring_ns;
  endfunction

  function automatic real ring_reset_ns();
    return (4.0 * ring_ns > 10.0 * clk_ns) ? 4.0 * ring_ns : 10.0 * clk_ns;
  endfunction

  // the bench forgets the results of starts that a core reset cuts off.
  task automatic core_reset(input real length_ns);
    core_resetting = 1'b1;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    expect_beats.delete();
    @(posedge clk);
    core_resetting = 1'b0;
  endtask

  task automatic ring_reset(input real length_ns);
    ring_cut_allowed = 1'b1;
    ring_reset_fall_ns = $realtime;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset(input real length_ns);
    core_resetting = 1'b1;
    ring_cut_allowed = 1'b1;
    ring_reset_fall_ns = $realtime;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    expect_beats.delete();
    @(posedge clk);
    core_resetting = 1'b0;
  endtask

  // a ring reset may cut a frame on ring_out, so short frames are allowed
  // until the ring has been quiet for a few cycles.
  task automatic ring_settle();
    repeat (4) @(posedge ring_clk);
    ring_returned.delete();
    ring_cut_allowed = 1'b0;
  endtask

  // both resets start high so that the reset synchronizers see a falling
  // edge. A simulation that starts every flop at zero would otherwise never
  // trigger the asynchronous resets.
  task automatic power_on();
    core_resetting = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_reset_fall_ns = $realtime;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_resetting = 1'b0;
    ring_settle();
  endtask

  // waits until the bank clear has finished and the sequencer is idle.
  task automatic wait_idle();
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, data);
      if (data[ST_SEQ_IDLE] && !data[ST_CLEARING])
        return;
    end
    fail("sequencer never became idle");
  endtask

  // sends a single beat with the last flag, which ends the discard that
  // follows a core reset.
  task automatic flush_links();
    fork
      send_tile(0, 3'd0, 1, 0);
      send_map(0, 3'd0, 1, 0);
    join
  endtask

  // results of model scenes under other frame numbers
  task automatic expect_record(input int index, input logic [127:0] record);
    logic [127:0] beat0;
    beat0 = scene_result[4 * index];
    beat0[5:2] = record[123:120];
    beat0[8:6] = record[127:125];
    beat0[9] = record[124];
    expect_beats.push_back(beat0);
    for (int k = 1; k < 4; k++)
      expect_beats.push_back(scene_result[4 * index + k]);
  endtask

  function automatic logic [127:0] retag(input logic [127:0] record, input logic [2:0] frame,
                                         input logic [3:0] index, input bit last);
    logic [127:0] result;
    result = record;
    result[127:125] = frame;
    result[124] = last;
    result[123:120] = index;
    return result;
  endfunction

  function automatic int start_slot(input int index);
    logic [2:0] frame;
    frame = scene_start[index][127:125];
    return (scene_frames > 1 && frame == 3'(scene_frame_id[1])) ? 1 : 0;
  endfunction

  function automatic int start_limit();
    return 4 * (1300 + 16400 / lanes) + 400;
  endfunction

  // streams every tile and map of the loaded scene and sends its starts, all
  // three links at once, and checks every result.
  task automatic run_scene();
    int first;
    first = results_seen;
    for (int i = 0; i < scene_starts; i++)
      expect_scene_result(i);
    fork
      begin
        for (int f = 0; f < scene_frames; f++)
          send_tile(f, 3'(scene_frame_id[f]), 1024, 1023);
      end
      begin
        for (int f = 0; f < scene_frames; f++)
          send_map(f, 3'(scene_frame_id[f]), 256, 255);
      end
      begin
        for (int i = 0; i < scene_starts; i++)
          send_start(scene_start[i]);
      end
    join
    wait_results(first + scene_starts, scene_starts * start_limit() * (pose_stall_pct + 100) / 100 + 4000);
  endtask

  task automatic bring_up();
    power_on();
    read_id();
    wait_idle();
    apply_config();
    flush_links();
  endtask

  task automatic test_workload();
    realtime taken_ns;
    realtime peak_from_ns;
    realtime peak_to_ns;
    realtime pass_end_ns;
    int start_cycles;
    int iteration_cycles;
    logic [31:0] iter_max;
    logic [31:0] iter_last;
    logic [31:0] status;

    watchdog_ns = 3000000.0;
    load_scene("workload");
    bring_up();
    send_frame_data(0, 3'(scene_frame_id[0]));

    // first start, with the next frame streaming in during its first prediction pass
    expect_scene_result(0);
    send_start(scene_start[0]);
    taken_ns = start_taken_ns;
    repeat (40) @(posedge clk);
    peak_from_ns = $realtime;
    send_frame_data(1, 3'(scene_frame_id[1]));
    peak_to_ns = $realtime;
    pass_end_ns = taken_ns + 4096.0 * (4 / lanes) * clk_ns;
    check(peak_to_ns < pass_end_ns, "next tile and map did not arrive within the first prediction pass");
    wait_results(1, start_limit());
    start_cycles = int'((result_last_ns - taken_ns) / clk_ns);

    reg_read(REG_ITER_MAX, iter_max);
    reg_read(REG_ITER_LAST, iter_last);
    reg_read(REG_STATUS, status);
    check(iter_last[15:0] != 0 && iter_last[15:0] <= iter_max[15:0],
          $sformatf("ITER_LAST %0d against ITER_MAX %0d", iter_last[15:0], iter_max[15:0]));
    check(iter_max[31:16] == 0 && iter_last[31:16] == 0, "iteration counters have high bits set");

    // no step of an iteration waits on an input, so every iteration has the same length
    iteration_cycles = 1264 + 4096 * (4 / lanes);
    check(iter_last[15:0] == iteration_cycles && iter_max[15:0] == iteration_cycles,
          $sformatf("ITER_LAST %0d and ITER_MAX %0d, expected %0d", iter_last[15:0], iter_max[15:0], iteration_cycles));
    check(status[ST_SEQ_IDLE], "sequencer not idle after the workload");
    check(status[10:3] == 0, $sformatf("STATUS %h after the workload", status));

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE iteration_cycles %0d", iter_max[15:0]);
    $display("FIGURE start_cycles %0d", start_cycles);
    $display("FIGURE peak_from_ns %0d", int'(peak_from_ns));
    $display("FIGURE peak_to_ns %0d", int'(peak_to_ns));
  endtask

  task automatic test_hazards();
    watchdog_ns = 8000000.0;
    load_scene("hazards");
    bring_up();
    run_scene();
    load_scene("hover");
    apply_config();
    run_scene();
    load_scene("glare");
    apply_config();
    run_scene();
  endtask

  // squared distance of two poses, each 24 bits a component in 1/256 m
  function automatic longint pose_distance2(input logic [71:0] a, input logic [71:0] b);
    longint total;
    total = 0;
    for (int axis = 0; axis < 3; axis++) begin
      longint delta;
      delta = longint'($signed(a[24*axis +: 24])) - longint'($signed(b[24*axis +: 24]));
      total += delta * delta;
    end
    return total;
  endfunction

  // results match the model bit for bit, and every start ends nearer the scene's truth than it began
  task automatic test_converge();
    logic [71:0] truth [0:0];
    int first;
    watchdog_ns = 4000000.0;
    load_scene("converge");
    truth[0] = 'x;
    $readmemh("tests/cases/converge/truth.hex", truth);
    if ($isunknown(truth[0]))
      fail("scene converge has no usable truth.hex");
    bring_up();
    first = result_heads.size();
    run_scene();
    check(result_heads.size() == first + scene_starts,
          $sformatf("%0d results for %0d starts", result_heads.size() - first, scene_starts));
    for (int i = 0; i < scene_starts && first + i < result_heads.size(); i++) begin
      longint start_error;
      longint end_error;
      start_error = pose_distance2(scene_start[i][71:0], truth[0]);
      end_error = pose_distance2(result_heads[first + i][97:26], truth[0]);
      $display("start %0d pose error %0.2f m, after four iterations %0.2f m", i,
               $sqrt(real'(start_error)) / 256.0, $sqrt(real'(end_error)) / 256.0);
      check(end_error < start_error, $sformatf("start %0d moved away from the truth", i));
    end
  endtask

  task automatic test_stalls();
    watchdog_ns = 8000000.0;
    tile_idle_pct = $urandom_range(10, 60);
    map_idle_pct = $urandom_range(10, 60);
    start_idle_pct = $urandom_range(10, 90);
    pose_stall_pct = $urandom_range(20, 80);
    $display("idle tile %0d%% map %0d%% start %0d%%, pose_ready low %0d%%",
             tile_idle_pct, map_idle_pct, start_idle_pct, pose_stall_pct);
    load_scene("stalls");
    bring_up();
    run_scene();
  endtask

  // resets
  task automatic wait_tile_beats(input int beats);
    while (tile_beats_sent < beats)
      @(posedge clk);
  endtask

  task automatic wait_map_beats(input int beats);
    while (map_beats_sent < beats)
      @(posedge clk);
  endtask

  // checks that no result arrives while a start waits for its buffers.
  task automatic expect_no_result(input int cycles);
    int seen_before;
    seen_before = results_seen;
    repeat (cycles) @(posedge clk);
    check(results_seen == seen_before, "a start ran without a matching tile and map");
  endtask

  task automatic config_expect();
    for (int i = 0; i < scene_cfg_count; i++) begin
      if (scene_cfg[i][39:32] != REG_BS_TABLE && i % 4 == 0)
        reg_expect(scene_cfg[i][39:32], 32'hffffffff, scene_cfg[i][31:0]);
    end
  endtask

  // core reset at tile beat 500 and at map beat 100, links held valid
  task automatic reset_in_records();
    logic [31:0] status;
    tile_beats_sent = 0;
    map_beats_sent = 0;
    fork
      send_tile(0, 3'(scene_frame_id[0]), 1024, 1023);
      begin
        repeat (300) @(posedge clk);
        send_map(0, 3'(scene_frame_id[0]), 256, 255);
      end
      begin
        wait_tile_beats(500);
        core_reset(core_reset_ns());
      end
    join
    wait_idle();
    reg_read(REG_STATUS, status);
    check(!status[ST_TILE_ERR] && !status[ST_MAP_ERR],
          $sformatf("STATUS %h after the discard of cut records", status));
    apply_config();

    tile_beats_sent = 0;
    map_beats_sent = 0;
    fork
      send_tile(0, 3'(scene_frame_id[0]), 1024, 1023);
      send_map(0, 3'(scene_frame_id[0]), 256, 255);
      begin
        wait_map_beats(100);
        core_reset(core_reset_ns());
      end
    join
    wait_idle();
    reg_read(REG_STATUS, status);
    check(!status[ST_TILE_ERR] && !status[ST_MAP_ERR],
          $sformatf("STATUS %h after the discard of cut records", status));
    apply_config();
  endtask

  // a record that follows a reset whole is discarded too, so the start must
  // wait for the second copy.
  task automatic reload_after_reset(input int slot, input int index);
    send_frame_data(slot, 3'(scene_frame_id[slot]));
    expect_no_result(3000);
    expect_scene_result(index);
    send_frame_data(slot, 3'(scene_frame_id[slot]));
    wait_results(results_seen + 1, start_limit());
  endtask

  task automatic reset_at_result_beat(input int hold_beat);
    int seen_before;
    send_frame_data(0, 3'(scene_frame_id[0]));
    seen_before = results_seen;
    expect_scene_result(0);
    send_start(scene_start[0]);
    while (result_beat < hold_beat && results_seen == seen_before)
      @(posedge clk);
    pose_hold = 1'b1;
    repeat ($urandom_range(1, 6)) @(posedge clk);
    core_reset(core_reset_ns());
    pose_hold = 1'b0;
    check(results_seen == seen_before, "the cut result record was completed");
    wait_idle();
    apply_config();
  endtask

  // core reset at post 2,000 of walk 0 with the next start in the skid buffer,
  // then a full start, which needs the bank clear.
  task automatic reset_in_prediction();
    realtime first_ns;
    flush_links();
    send_frame_data(0, 3'(scene_frame_id[0]));
    send_start(scene_start[0]);
    first_ns = start_taken_ns;
    send_start(scene_start[0]);
    while ($realtime < first_ns + (2000.0 + 24.0 + $urandom_range(0, 8)) * clk_ns)
      @(posedge clk);
    fork
      core_reset(core_reset_ns());
      begin
        @(posedge rst_n);
        send_start(scene_start[0]);
      end
      begin
        @(posedge rst_n);
        wait_idle();
        apply_config();
      end
    join
    reload_after_reset(0, 0);
  endtask

  // a release that the synchronizer samples at one clk edge is still a release,
  // so the link readies rise for exactly one cycle before the new reset lowers them
  task automatic reset_released_one_cycle();
    int tile_cycles;
    int map_cycles;
    int start_cycles;
    core_resetting = 1'b1;
    rst_n = 1'b0;
    #(core_reset_ns());
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    tile_cycles = 0;
    map_cycles = 0;
    start_cycles = 0;
    repeat (int'(core_reset_ns() / clk_ns) + 1) begin
      @(negedge clk);
      tile_cycles += int'(tile_ready);
      map_cycles += int'(map_ready);
      start_cycles += int'(start_ready);
    end
    rst_n = 1'b1;
    expect_beats.delete();
    @(posedge clk);
    core_resetting = 1'b0;
    check(tile_cycles == 1 && map_cycles == 1 && start_cycles == 0,
          $sformatf("a one-cycle release raised tile_ready for %0d, map_ready for %0d and start_ready for %0d cycles",
                    tile_cycles, map_cycles, start_cycles));
    wait_idle();
    apply_config();
  endtask

  // test_mode core reset between two clk edges while lane updates to bank P5
  // are in flight, then the same start again, which must find every bank clear.
  // In the hover scene hypothesis 2 updates P5 at posts 1,934 to 2,419 of its
  // walk without a gap, and word 0 of P5 holds a sum from post 576 on.
  task automatic bypass_reset_in_prediction();
    int walk;
    load_scene("hover");
    apply_config();
    send_frame_data(0, 3'(scene_frame_id[0]));
    send_start(scene_start[0]);
    walk = 2 / lanes;
    while ($realtime < start_taken_ns + (4096.0 * walk + 2170.0 + 40.0) * clk_ns)
      @(posedge clk);
    @(negedge clk);
    #(clk_ns / 8.0);
    core_resetting = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b0;
    #(clk_ns / 8.0);
    rst_n = 1'b1;
    #(clk_ns / 8.0);
    test_mode = 1'b0;
    expect_beats.delete();
    core_resetting = 1'b0;
    wait_idle();
    apply_config();
    flush_links();
    send_frame_data(0, 3'(scene_frame_id[0]));
    expect_scene_result(0);
    send_start(scene_start[0]);
    wait_results(results_seen + 1, start_limit());
  endtask

  // a reset that lands anywhere in a register transfer, from the middle of
  // the frame to the return of the handshake. A cut write may or may not take
  // effect, and a neighbouring register must keep its value.
  task automatic reset_in_transfer(input bit core, input bit ring, input int steps, input real step_ns,
                                   input int first_step);
    logic [31:0] old_x0;
    logic [31:0] old_y0;
    logic [31:0] new_x0;
    logic [31:0] data;
    logic [7:0] status;
    old_x0 = config_value(8'h08);
    old_y0 = config_value(8'h09);
    for (int k = first_step; k < steps; k++) begin
      bit is_read;
      logic [55:0] frame;
      is_read = (k % 3 == 2);
      new_x0 = {8'h00, 24'($urandom)};
      // data bytes that form a write header and address if taken as a frame start
      if (!is_read)
        new_x0 = {8'h00, 8'h5a, 8'h09, 8'h00};
      frame = ring_pack(4'd0, is_read ? OP_READ : OP_WRITE, 8'h08, new_x0);
      fork
        ring_put(frame);
        begin
          @(negedge ring_clk);
          #(5.5 * ring_ns + k * step_ns + 1.0);
          if (core && ring)
            both_reset(core_reset_ns());
          else if (core)
            core_reset(core_reset_ns());
          else
            ring_reset(ring_reset_ns());
        end
      join
      ring_settle();
      if (core)
        wait_idle();
      reg_read(8'h08, data);
      if (is_read)
        check(data == (core ? 32'h0 : old_x0), $sformatf("TILE_X0 %h after a read cut at step %0d", data, k));
      else
        check(data == (core ? 32'h0 : old_x0) || data == new_x0,
              $sformatf("TILE_X0 %h after a write cut at step %0d", data, k));
      reg_read(8'h09, data);
      check(data == (core ? 32'h0 : old_y0), $sformatf("TILE_Y0 %h after a reset at step %0d", data, k));
      node_access(OP_FETCH, 8'h08, 32'h0, status, data);
      check(status == RS_ERROR && data == 0, $sformatf("second fetch after a reset gives %h %h", status, data));
      if (!core)
        reg_write(8'h08, old_x0);
    end
  endtask

  // an access in the first ring cycle after a ring reset is either lost
  // whole or executed.
  task automatic ring_probe();
    logic [7:0] status;
    logic [31:0] data;
    node_access(OP_READ, REG_ID, 32'h0, status, data);
    check(status == RS_LOST || status == RS_ACCEPTED, $sformatf("read right after a ring reset gives %h", status));
  endtask

  task automatic test_resets();
    realtime mark_ns;
    watchdog_ns = 12000000.0;
    load_scene("workload");
    bring_up();

    // each reset alone and both together in the middle of link traffic
    reset_in_records();
    if (!$test$plusargs("short"))
      reset_at_result_beat(2);
    else
      reset_at_result_beat(3);
    reset_in_prediction();
    reset_released_one_cycle();

    fork
      send_tile(1, 3'(scene_frame_id[1]), 1024, 1023);
      begin
        repeat ($urandom_range(10, 1000)) @(posedge clk);
        mark_ns = ($urandom_range(0, 99) / 100.0) * clk_ns;
        #(mark_ns);
        both_reset(core_reset_ns());
        ring_settle();
      end
    join
    wait_idle();
    apply_config();

    // a frame that arrives while the ring is held in reset is lost whole
    begin
      logic [55:0] back;
      bit lost;
      logic [31:0] data;
      fork
        ring_reset(20.0 * ring_ns);
        begin
          repeat (8) @(negedge ring_clk);
          ring_access(ring_pack(4'd0, OP_WRITE, 8'h09, 32'h00abcdef), back, lost);
          check(lost, $sformatf("frame %h returned during a ring reset", back));
        end
      join
      ring_settle();
      reg_read(8'h09, data);
      check(data == config_value(8'h09), $sformatf("TILE_Y0 %h after a write sent in ring reset", data));
    end

    // resets in every ring cycle of a register transfer
    reset_in_transfer(1'b0, 1'b1, 10, ring_ns, -4);
    reset_in_transfer(1'b1, 1'b0, 24, ring_ns / 3.0 + 0.37, -6);
    reset_in_transfer(1'b1, 1'b1, 10, ring_ns, -4);
    apply_config();

    // a full start after all of it, with a ring reset in its middle
    flush_links();
    send_frame_data(1, 3'(scene_frame_id[1]));
    expect_scene_result(1);
    fork
      send_start(scene_start[1]);
      begin
        repeat ($urandom_range(100, 20000)) @(posedge clk);
        ring_reset(ring_reset_ns());
        ring_probe();
        ring_settle();
        config_expect();
      end
    join
    wait_results(results_seen + 1, start_limit());

    if (!$test$plusargs("short"))
      bypass_reset_in_prediction();
  endtask

  // frame matching and record errors
  task automatic test_frames();
    logic [2:0] frame_a;
    logic [2:0] frame_b;
    logic [127:0] record;
    logic [31:0] status;
    watchdog_ns = 10000000.0;
    load_scene("workload");
    bring_up();
    frame_a = 3'(scene_frame_id[0]);
    frame_b = 3'(scene_frame_id[1]);

    // a tile with an early last, a tile without one, a map with an early last
    send_tile(0, frame_a, 501, 500);
    reg_read(REG_STATUS, status);
    check(status[ST_TILE_ERR] && !status[ST_MAP_ERR], $sformatf("STATUS %h after an early tile_last", status));
    reg_write(REG_STATUS, 32'h1 << ST_TILE_ERR);
    reg_read(REG_STATUS, status);
    check(!status[ST_TILE_ERR], "TILE_ERR not cleared by writing 1");
    send_tile(1, frame_a, 1024, -1);
    send_tile(1, frame_a, 37, 36);
    send_map(0, frame_a, 100, 99);
    reg_read(REG_STATUS, status);
    check(status[ST_TILE_ERR] && status[ST_MAP_ERR], $sformatf("STATUS %h after a long tile and a short map", status));
    reg_write(REG_STATUS, (32'h1 << ST_TILE_ERR) | (32'h1 << ST_MAP_ERR));
    send_start(retag(scene_start[0], frame_a, 4'd1, 1'b0));
    expect_no_result(2000);

    // the good records; the waiting start now runs
    expect_record(0, retag(scene_start[0], frame_a, 4'd1, 1'b0));
    send_frame_data(0, frame_a);
    wait_results(results_seen + 1, start_limit());

    // a start of an older frame finds a newer buffer and is lost
    record = retag(scene_start[1], frame_a - 3'd1, 4'd7, 1'b0);
    expect_frame_lost(record);
    send_start(record);
    wait_results(results_seen + 1, 200);
    reg_read(REG_STATUS, status);
    check(status[ST_FRAME_LOST], $sformatf("STATUS %h after a lost frame", status));

    // two lost starts while pose_ready is low; the second answer waits for the
    // result port, and both leave in start order
    begin
      int seen_before;
      logic [127:0] first;
      logic [127:0] second;
      first = retag(scene_start[0], frame_a - 3'd2, 4'd8, 1'b0);
      second = retag(scene_start[1], frame_a - 3'd1, 4'd9, 1'b0);
      expect_frame_lost(first);
      expect_frame_lost(second);
      seen_before = results_seen;
      pose_hold = 1'b1;
      send_start(first);
      send_start(second);
      repeat (100) @(posedge clk);
      check(pose_valid && pose_data[1:0] == 2'd0 && pose_data[5:2] == 4'd8,
            $sformatf("pose_valid %0d beat %h while the first lost answer is held", pose_valid, pose_data[9:0]));
      check(results_seen == seen_before, "a result left while pose_ready was low");
      pose_hold = 1'b0;
      wait_results(seen_before + 2, 200);
    end

    // frame a stays after a start without the last flag, until a start of
    // frame b finds it older and releases it unused
    send_frame_data(1, frame_b);
    expect_record(1, retag(scene_start[1], frame_b, 4'd0, 1'b1));
    send_start(retag(scene_start[1], frame_b, 4'd0, 1'b1));
    wait_results(results_seen + 1, start_limit());

    // map 8 and tile 9 must never pair up after a core reset. Tile 8 is in,
    // map 8 is cut at beat 100, and tile 9 is the first whole record after
    // the reset, which the store discards.
    send_tile(0, 3'd0, 1024, 1023);
    map_beats_sent = 0;
    fork
      send_map(0, 3'd0, 256, 255);
      begin
        wait_map_beats(100);
        core_reset(core_reset_ns());
      end
    join
    wait_idle();
    apply_config();
    send_tile(1, 3'd1, 1024, 1023);
    send_map(1, 3'd1, 256, 255);

    // start 9 meets map 9 but no tile, then tile 10, which is newer
    expect_frame_lost(retag(scene_start[1], 3'd1, 4'd0, 1'b1));
    fork
      send_start(retag(scene_start[1], 3'd1, 4'd0, 1'b1));
      begin
        expect_no_result(1000);
        send_tile(0, 3'd2, 1024, 1023);
      end
    join
    wait_results(results_seen + 1, 400);

    // start 10 drops map 9 as older and waits for map 10
    expect_record(0, retag(scene_start[0], 3'd2, 4'd0, 1'b1));
    fork
      send_start(retag(scene_start[0], 3'd2, 4'd0, 1'b1));
      begin
        expect_no_result(1000);
        send_map(0, 3'd2, 256, 255);
      end
    join
    wait_results(results_seen + 1, start_limit());
  endtask

  // ring and registers
  typedef struct {
    logic [7:0]  addr;
    logic [31:0] mask;
    logic [31:0] reset;
  } reg_entry_t;

  reg_entry_t writable [$];

  task automatic add_writable(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] reset);
    reg_entry_t entry;
    entry.addr = addr;
    entry.mask = mask;
    entry.reset = reset;
    writable.push_back(entry);
  endtask

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    case (addr)
      REG_ID:     return {24'h525301, 8'(lanes)};
      REG_STATUS: return 32'h1;
      8'h16:      return 32'h1;
      8'h17:      return 32'h1000;
      default:    return 32'h0;
    endcase
  endfunction

  // sends frames with exactly one idle cycle between them and collects what
  // comes back.
  logic [55:0] burst_in [0:15];
  logic [55:0] burst_out [0:15];

  task automatic ring_burst(input int count, output int returned);
    ring_returned.delete();
    for (int i = 0; i < count; i++)
      ring_put(burst_in[i]);
    repeat (4) @(posedge ring_clk);
    returned = ring_returned.size();
    check(returned == count, $sformatf("%0d frames sent back to back, %0d returned", count, returned));
    for (int i = 0; i < count && i < returned; i++)
      burst_out[i] = ring_returned[i];
  endtask

  // with test_mode high the reset pins bypass their synchronizers, so a pulse
  // that no clock edge samples still resets its domain
  task automatic bypass_resets();
    logic [7:0] status;
    logic [31:0] data;

    // core reset between two clk edges
    reg_write(8'h08, 32'h00123456);
    reg_expect(8'h08, 32'hffffffff, 32'h00123456);
    repeat (4) @(posedge ring_clk);
    check(tile_ready && map_ready && start_ready, "a link ready is low before the test_mode core reset");
    @(negedge clk);
    #(clk_ns / 8.0);
    core_resetting = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b0;
    #(clk_ns / 8.0);
    check(!tile_ready && !map_ready && !start_ready, "a link ready stayed high in a test_mode core reset");
    rst_n = 1'b1;
    #(clk_ns / 8.0);
    test_mode = 1'b0;
    core_resetting = 1'b0;
    reg_read(REG_STATUS, data);
    check(data[ST_CLEARING] && !data[ST_SEQ_IDLE], $sformatf("STATUS %h after a test_mode core reset", data));
    wait_idle();
    reg_expect(8'h08, 32'hffffffff, 32'h0);

    // ring reset between two ring_clk edges drops the read result
    node_access(OP_READ, REG_ID, 32'h0, status, data);
    check(status == RS_ACCEPTED, $sformatf("read before the test_mode ring reset gives %h", status));
    repeat (10) @(posedge ring_clk);
    @(negedge ring_clk);
    #(ring_ns / 8.0);
    test_mode = 1'b1;
    ring_rst_n = 1'b0;
    #(ring_ns / 8.0);
    ring_rst_n = 1'b1;
    #(ring_ns / 8.0);
    test_mode = 1'b0;
    node_access(OP_FETCH, REG_ID, 32'h0, status, data);
    check(status == RS_ERROR && data == 0, $sformatf("fetch after a test_mode ring reset gives %h %h", status, data));
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    logic [7:0] status;
    int returned;
    realtime read_ns;
    realtime previous_ns;
    int lead;
    watchdog_ns = 6000000.0;
    load_scene("workload");
    power_on();
    read_id();
    wait_idle();

    // reset values of the whole map
    for (int a = 0; a < 72; a++) begin
      if (a == int'(REG_CYCLES))
        continue;
      reg_expect(8'(a), 32'hffffffff, reset_value(8'(a)));
    end
    reg_expect(8'hff, 32'hffffffff, 32'h0);
    reg_expect(8'h80, 32'hffffffff, 32'h0);

    // read and write every register
    add_writable(8'h01, 32'h1, 32'h0);
    add_writable(8'h08, 32'hffffff, 32'h0);
    add_writable(8'h09, 32'hffffff, 32'h0);
    add_writable(8'h0a, 32'hffff, 32'h0);
    add_writable(8'h0b, 32'hfffff, 32'h0);
    add_writable(8'h0c, 32'hffff, 32'h0);
    add_writable(8'h0d, 32'h3ffff, 32'h0);
    add_writable(8'h0e, 32'hffff, 32'h0);
    add_writable(8'h10, 32'hffffffff, 32'h0);
    add_writable(8'h11, 32'hffff, 32'h0);
    add_writable(8'h12, 32'hffffffff, 32'h0);
    add_writable(8'h13, 32'hffff, 32'h0);
    add_writable(8'h14, 32'hffffffff, 32'h0);
    add_writable(8'h15, 32'hffff, 32'h0);
    add_writable(8'h16, 32'hffffffff, 32'h1);
    add_writable(8'h17, 32'hffff, 32'h1000);
    add_writable(8'h18, 32'h3fff, 32'h0);
    add_writable(8'h20, 32'h3, 32'h0);
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] written [0:31];
      foreach (writable[i]) begin
        written[i] = pass == 0 ? $urandom : ~writable[i].reset;
        reg_write(writable[i].addr, written[i]);
      end
      foreach (writable[i])
        reg_expect(writable[i].addr, 32'hffffffff, written[i] & writable[i].mask);
    end
    foreach (writable[i])
      reg_write(writable[i].addr, writable[i].reset);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hffffffff, reset_value(REG_ID));
    reg_write(REG_ITER_LAST, 32'hffff);
    reg_expect(REG_ITER_LAST, 32'hffffffff, 32'h0);
    reg_write(REG_BIST_STATUS, 32'hffffffff);
    reg_expect(REG_BIST_STATUS, 32'hffffffff, 32'h0);
    reg_write(8'h31, 32'hffffffff);
    reg_expect(8'h31, 32'hffffffff, 32'h0);
    reg_write(8'h07, 32'hffffffff);
    reg_expect(8'h07, 32'hffffffff, 32'h0);
    reg_write(REG_STATUS, 32'hffffffff);
    reg_expect(REG_STATUS, 32'hffffffff, 32'h1);
    reg_read(REG_CYCLES, previous);
    reg_write(REG_CYCLES, 32'h0);
    reg_read(REG_CYCLES, data);
    check(data > previous, $sformatf("CYCLES went from %h to %h", previous, data));

    // command bits read back and act only on a change
    reg_write(REG_CMD, 32'h2);
    reg_write(REG_CMD, 32'h2);
    reg_expect(REG_CMD, 32'hffffffff, 32'h2);
    reg_write(REG_CMD, 32'h0);
    reg_expect(REG_CMD, 32'hffffffff, 32'h0);

    // back-to-back frames at the minimum gap
    value = 32'h00123456;
    burst_in[0] = ring_pack(4'd0, OP_WRITE, 8'h08, value);
    burst_in[1] = ring_pack(4'd0, OP_READ, 8'h08, 32'h0);
    burst_in[2] = ring_pack(4'd0, OP_FETCH, 8'h08, 32'h0);
    burst_in[3] = ring_pack(4'd0, OP_FETCH, 8'h08, 32'h0);
    burst_in[4] = ring_pack(4'd0, OP_WRITE, 8'h09, ~value);
    burst_in[5] = ring_pack(4'd0, OP_READ, 8'h09, 32'h0);
    burst_in[6] = ring_pack(4'd0, OP_FETCH, 8'h09, 32'h0);
    burst_in[7] = ring_pack(4'd0, OP_FETCH, 8'h09, 32'h0);
    burst_in[8] = ring_pack(4'd0, OP_READ, REG_ID, 32'h0);
    burst_in[9] = ring_pack(4'd0, OP_FETCH, REG_ID, 32'h0);
    burst_in[10] = ring_pack(4'd0, OP_FETCH, REG_ID, 32'h0);
    ring_burst(11, returned);
    for (int i = 0; i < returned; i++) begin
      logic [7:0] got;
      got = burst_out[i][55:48];
      check(burst_out[i][7:0] == {4'd0, OP_DONE, 2'b00}, $sformatf("burst frame %0d header %h", i, burst_out[i][7:0]));
      check(burst_out[i][15:8] == burst_in[i][15:8], $sformatf("burst frame %0d address changed", i));
      if (i == 0 || i == 1 || i == 4 || i == 5 || i == 8)
        check(got == RS_ACCEPTED, $sformatf("burst frame %0d status %h", i, got));
    end
    if (returned == 11) begin
      // the first fetch may come before the read has crossed, the second must not
      check(burst_out[2][55:48] == RS_ERROR && burst_out[2][47:16] == 0 ||
            burst_out[2][55:48] == RS_DATA && burst_out[2][47:16] == {8'h0, value[23:0]},
            $sformatf("first fetch of TILE_X0 gives %h", burst_out[2]));
      check(burst_out[2][55:48] == RS_DATA || burst_out[3][55:48] == RS_DATA && burst_out[3][47:16] == {8'h0, value[23:0]},
            $sformatf("second fetch of TILE_X0 gives %h", burst_out[3]));
      check(burst_out[2][55:48] == RS_ERROR || burst_out[3][55:48] == RS_ERROR,
            "two fetches after one read both returned data");
      check(burst_out[6][55:48] == RS_DATA && burst_out[6][47:16] == {8'h0, ~value[23:0]} ||
            burst_out[7][55:48] == RS_DATA && burst_out[7][47:16] == {8'h0, ~value[23:0]},
            "fetch of TILE_Y0 after a back-to-back write and read");
      check(burst_out[9][55:48] == RS_DATA && burst_out[9][47:16] == reset_value(REG_ID) ||
            burst_out[10][55:48] == RS_DATA && burst_out[10][47:16] == reset_value(REG_ID),
            "fetch of ID after a back-to-back read");
    end

    // frames for other nodes pass with the hop count decreased
    for (int hop = 1; hop < 16; hop++) begin
      logic [55:0] frame;
      logic [55:0] back;
      bit lost;
      for (int op = 0; op < 4; op++) begin
        frame = ring_pack(4'(hop), 2'(op), 8'h08, $urandom);
        frame[55:48] = 8'(op * 17 + hop);
        ring_access(frame, back, lost);
        check(!lost && back == {frame[55:8], 4'(hop - 1), 2'(op), 2'b00},
              $sformatf("frame %h for hop %0d came back as %h", frame, hop, back));
      end
    end
    for (int op = 0; op < 4; op++) begin
      logic [55:0] frame;
      logic [55:0] back;
      bit lost;
      frame = ring_pack(4'd0, OP_DONE, 8'(op), $urandom);
      ring_access(frame, back, lost);
      check(!lost && back == frame, $sformatf("done frame %h came back as %h", frame, back));
    end
    reg_expect(8'h08, 32'hffffffff, {8'h0, value[23:0]});
    node_access(OP_FETCH, 8'h08, 32'h0, status, data);
    check(status == RS_ERROR && data == 0, "passed read frames were executed");

    // a fast ring clock makes the second of two accesses meet the handshake
    ring_ns = clk_ns;
    repeat (4) @(posedge ring_clk);
    burst_in[0] = ring_pack(4'd0, OP_WRITE, 8'h0a, 32'h1111);
    burst_in[1] = ring_pack(4'd0, OP_WRITE, 8'h0a, 32'h2222);
    burst_in[2] = ring_pack(4'd0, OP_READ, 8'h0a, 32'h0);
    ring_burst(3, returned);
    if (returned == 3) begin
      check(burst_out[0][55:48] == RS_ACCEPTED, $sformatf("first write status %h", burst_out[0][55:48]));
      check(burst_out[1][55:48] == RS_BUSY, $sformatf("write during the handshake status %h", burst_out[1][55:48]));
    end
    repeat (40) @(posedge ring_clk);
    reg_expect(8'h0a, 32'hffffffff, 32'h1111);
    ring_ns = 50.0;
    void'($value$plusargs("ring_ns=%f", ring_ns));
    repeat (4) @(posedge ring_clk);

    // accesses during a core reset are answered with ERROR and start nothing
    rst_n = 1'b0;
    core_resetting = 1'b1;
    repeat (40) @(posedge clk);
    node_access(OP_WRITE, 8'h0a, 32'h3333, status, data);
    check(status == RS_ERROR, $sformatf("write during core reset status %h", status));
    node_access(OP_READ, 8'h0a, 32'h0, status, data);
    check(status == RS_ERROR, $sformatf("read during core reset status %h", status));
    node_access(OP_FETCH, 8'h0a, 32'h0, status, data);
    check(status == RS_ERROR && data == 0, $sformatf("fetch during core reset status %h", status));
    rst_n = 1'b1;
    core_resetting = 1'b0;
    wait_idle();
    node_access(OP_FETCH, 8'h0a, 32'h0, status, data);
    check(status == RS_ERROR && data == 0, $sformatf("fetch after a read in core reset gives %h", status));
    reg_expect(8'h0a, 32'hffffffff, 32'h0);

    bypass_resets();

    // the cycle counter read during a start, across bit 16
    apply_config();
    flush_links();
    send_frame_data(0, 3'(scene_frame_id[0]));

    // the start goes first and is still running when the reads end
    lead = 'hf000 + 10000 - 4 * (1300 + 16400 / lanes);
    reg_read(REG_CYCLES, previous);
    if (int'(previous) < lead)
      repeat (lead - int'(previous)) @(posedge clk);
    expect_scene_result(0);
    send_start(scene_start[0]);
    reg_read(REG_CYCLES, previous);
    if (previous < 32'hf000)
      repeat (32'hf000 - previous) @(posedge clk);
    reg_read(REG_CYCLES, previous);
    previous_ns = $realtime;
    for (int i = 0; i < 60; i++) begin
      reg_read(REG_CYCLES, data);
      read_ns = $realtime;
      check(data > previous && data - previous < 32'(int'((read_ns - previous_ns) / clk_ns) + 64),
            $sformatf("CYCLES read %h after %h", data, previous));
      previous = data;
      previous_ns = read_ns;
    end
    check(previous > 32'h10000, "CYCLES reads did not cross bit 16");
    wait_results(1, start_limit());
    reg_read(REG_ITER_LAST, data);
    check(data[15:0] != 0, "ITER_LAST is zero after a start");
    reg_read(REG_ITER_MAX, value);
    check(value[15:0] >= data[15:0], "ITER_MAX below ITER_LAST");
    reg_write(REG_ITER_MAX, 32'h0);
    reg_expect(REG_ITER_MAX, 32'hffffffff, 32'h0);
    reg_expect(REG_ITER_LAST, 32'hffffffff, data);
  endtask


  // fail log with the stuck-at bits of the bist_faults run. T0 word 5 bit 62
  // stuck at 0 fails alone, T0 word 100 bits 16 and 40 and T1 word 200 bits
  // 40 and 41 stuck at 0 fail as pairs, T1 word 300 bits 45 to 47 stuck at 1
  // fail as more than two, and its last read, T2 word 60 bits 48 and 49 stuck
  // at 0 and P2 word 300 on port B overflow the log.
  typedef struct {
    int k;
    int j;
    int macro;
    int port;
    int addr;
    int first;
    int second;
    int resolved;
    int more;
  } log_entry_t;

  function automatic log_entry_t log_entry(input int k, input int j, input int macro, input int port,
                                           input int addr, input int first, input int second,
                                           input int resolved, input int more);
    log_entry_t entry;
    entry.k = k;
    entry.j = j;
    entry.macro = macro;
    entry.port = port;
    entry.addr = addr;
    entry.first = first;
    entry.second = second;
    entry.resolved = resolved;
    entry.more = more;
    return entry;
  endfunction

  task automatic test_bist_faults();
    log_entry_t expected [0:7];
    logic [31:0] status;
    logic [31:0] word0;
    logic [31:0] word1;
    string fault;
    watchdog_ns = 6000000.0;
    if (!$value$plusargs("sram_fault8=%s", fault) || !$value$plusargs("sram_fault10=%s", fault))
      fail("bist_faults needs the fault plusargs of its run");

    // march c- read indices: m1 512 + 2a, m2 1536 + 2a, m3 2560 + 2(511 - a), m4 3584 + 2(511 - a), m5 4608 + a
    expected[0] = log_entry(0, 1536 + 2 * 5, 0, 0, 5, 62, 0, 1, 0);
    expected[1] = log_entry(0, 1536 + 2 * 100, 0, 0, 100, 16, 40, 2, 0);
    expected[2] = log_entry(0, 3584 + 2 * (511 - 100), 0, 0, 100, 16, 40, 2, 0);
    expected[3] = log_entry(0, 3584 + 2 * (511 - 5), 0, 0, 5, 62, 0, 1, 0);
    expected[4] = log_entry(1, 512 + 2 * 300, 1, 0, 300, 45, 46, 2, 1);
    expected[5] = log_entry(1, 1536 + 2 * 200, 1, 0, 200, 40, 41, 2, 0);
    expected[6] = log_entry(1, 2560 + 2 * (511 - 300), 1, 0, 300, 45, 46, 2, 1);
    expected[7] = log_entry(1, 3584 + 2 * (511 - 200), 1, 0, 200, 40, 41, 2, 0);

    load_scene("workload");
    bring_up();

    // both backgrounds, so pass 1 is T0 again with the checkerboard, where word
    // 5 (address bit 0 high) fails on r1 and word 100 on r0. Its fifth fail
    // overflows the log, and a core reset then stops the run.
    begin
      log_entry_t checkerboard [4:7];
      checkerboard[4] = log_entry(1, 512 + 2 * 100, 0, 0, 100, 16, 40, 2, 0);
      checkerboard[5] = log_entry(1, 1536 + 2 * 5, 0, 0, 5, 62, 0, 1, 0);
      checkerboard[6] = log_entry(1, 2560 + 2 * (511 - 100), 0, 0, 100, 16, 40, 2, 0);
      checkerboard[7] = log_entry(1, 3584 + 2 * (511 - 5), 0, 0, 5, 62, 0, 1, 0);
      quiesce();
      reg_write(REG_BIST_CTRL, 32'h3);
      reg_write(REG_CMD, 32'h1);
      word0 = '0;
      for (int i = 0; i < 100 && !word0[4]; i++) begin
        repeat (200) @(posedge clk);
        reg_read(REG_BIST_STATUS, word0);
      end
      check(word0 == 32'h78, $sformatf("BIST_STATUS %h after the checkerboard pass of T0", word0));
      for (int n = 0; n < 8; n++) begin
        log_entry_t want;
        want = n < 4 ? expected[n] : checkerboard[n];
        reg_read(8'(REG_BIST_LOG + 2 * n), word0);
        reg_read(8'(REG_BIST_LOG + 2 * n + 1), word1);
        check(word0 == {3'b000, 1'(want.port), 4'(want.macro), 24'(8 + 5122 * want.k + want.j)},
              $sformatf("log entry %0d word 0 is %h with both backgrounds", n, word0));
        check(word1 == {8'h00, 1'(want.more), 2'(want.resolved), 6'(want.second), 6'(want.first), 9'(want.addr)},
              $sformatf("log entry %0d word 1 is %h with both backgrounds", n, word1));
      end
      core_reset(core_reset_ns());
      wait_idle();
      reg_expect(REG_BIST_STATUS, 32'hffffffff, 32'h0);
      reg_expect(REG_STATUS, 32'hffffffff, 32'h1);
    end

    quiesce();
    reg_write(REG_BIST_CTRL, 32'h0);
    reg_write(REG_CMD, 32'h1);
    wait_bist_done(2000);

    reg_read(REG_STATUS, status);
    check(status[ST_BIST_FAIL] && !status[ST_BIST_REJECT], $sformatf("STATUS %h after a failing BIST", status));
    reg_expect(REG_BIST_STATUS, 32'hffffffff, 32'h58);
    for (int n = 0; n < 8; n++) begin
      reg_read(8'(REG_BIST_LOG + 2 * n), word0);
      reg_read(8'(REG_BIST_LOG + 2 * n + 1), word1);
      $display("BIST_LOG %0d %h %h", n, word0, word1);
      check(word0 == {3'b000, 1'(expected[n].port), 4'(expected[n].macro), 24'(8 + 5122 * expected[n].k + expected[n].j)},
            $sformatf("log entry %0d word 0 is %h", n, word0));
      check(word1 == {8'h00, 1'(expected[n].more), 2'(expected[n].resolved), 6'(expected[n].second),
                      6'(expected[n].first), 9'(expected[n].addr)},
            $sformatf("log entry %0d word 1 is %h", n, word1));
    end

    // LOG_CLEAR empties the log
    reg_write(REG_CMD, 32'h2);
    reg_expect(REG_BIST_STATUS, 32'h1f, 32'h0);
    reg_expect(REG_BIST_LOG, 32'hffffffff, 32'h0);
    reg_expect(8'(REG_BIST_LOG + 15), 32'hffffffff, 32'h0);
    reg_write(REG_CMD, 32'h0);
    reg_write(REG_STATUS, 32'h1 << ST_BIST_DONE | 32'h1 << ST_BIST_FAIL);
    reg_expect(REG_STATUS, 32'h7f8, 32'h0);

    // LOG_CLEAR in the gap between the last T1 fail (cycle 10,038) and the
    // first T2 fail (cycle 11,908), so the log starts again with the T2 pair,
    // which lies inside one group, and the P2 fails of port B. A core reset
    // stops the run after pass 11.
    begin
      log_entry_t cleared [0:4];
      realtime started_ns;
      cleared[0] = log_entry(2, 1536 + 2 * 60, 2, 0, 60, 48, 49, 2, 0);
      cleared[1] = log_entry(2, 3584 + 2 * (511 - 60), 2, 0, 60, 48, 49, 2, 0);
      cleared[2] = log_entry(11, 512 + 2 * 300, 8, 1, 300, 15, 0, 1, 0);
      cleared[3] = log_entry(11, 2560 + 2 * (511 - 300), 8, 1, 300, 15, 0, 1, 0);
      cleared[4] = log_entry(11, 4608 + 300, 8, 1, 300, 15, 0, 1, 0);
      quiesce();
      reg_write(REG_CMD, 32'h1);
      started_ns = $realtime;
      while ($realtime < started_ns + 10900.0 * clk_ns)
        @(posedge clk);
      reg_write(REG_CMD, 32'h3);
      word0 = '0;
      for (int i = 0; i < 400 && word0[3:0] < 4'd5; i++) begin
        repeat (200) @(posedge clk);
        reg_read(REG_BIST_STATUS, word0);
      end
      check(word0 == 32'h65, $sformatf("BIST_STATUS %h after LOG_CLEAR in a run", word0));
      for (int n = 0; n < 5; n++) begin
        reg_read(8'(REG_BIST_LOG + 2 * n), word0);
        reg_read(8'(REG_BIST_LOG + 2 * n + 1), word1);
        check(word0 == {3'b000, 1'(cleared[n].port), 4'(cleared[n].macro), 24'(8 + 5122 * cleared[n].k + cleared[n].j)},
              $sformatf("log entry %0d word 0 is %h after LOG_CLEAR in a run", n, word0));
        check(word1 == {8'h00, 1'(cleared[n].more), 2'(cleared[n].resolved), 6'(cleared[n].second),
                        6'(cleared[n].first), 9'(cleared[n].addr)},
              $sformatf("log entry %0d word 1 is %h after LOG_CLEAR in a run", n, word1));
      end
      reg_expect(8'(REG_BIST_LOG + 10), 32'hffffffff, 32'h0);
      reg_read(REG_STATUS, status);
      check(!status[ST_BIST_REJECT], $sformatf("STATUS %h after LOG_CLEAR in a run", status));
      core_reset(core_reset_ns());
      wait_idle();
      reg_expect(REG_BIST_STATUS, 32'hffffffff, 32'h0);
    end
  endtask

  // memory BIST
  task automatic wait_bist_done(input int polls);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      repeat (200) @(posedge clk);
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_DONE]) begin
        check(!status[ST_BIST_BUSY], "BIST_BUSY still high with BIST_DONE");
        return;
      end
    end
    fail("BIST never finished");
  endtask

  task automatic quiesce();
    reg_write(REG_CTRL, 32'h1);
    repeat (8) @(posedge clk);
    check(!tile_ready && !map_ready && !start_ready, "a ready is high under QUIESCE");
    wait_idle();
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] data;
    watchdog_ns = 8000000.0;
    load_scene("workload");
    bring_up();

    // a BIST start during a start is rejected and changes nothing
    send_frame_data(0, 3'(scene_frame_id[0]));
    expect_scene_result(0);
    send_start(scene_start[0]);
    repeat (3000) @(posedge clk);
    reg_write(REG_CMD, 32'h1);
    reg_read(REG_STATUS, status);
    check(status[ST_BIST_REJECT] && !status[ST_BIST_BUSY], $sformatf("STATUS %h after a BIST start in traffic", status));
    send_frame_data(1, 3'(scene_frame_id[1]));
    reg_write(REG_CMD, 32'h0);
    reg_write(REG_CMD, 32'h1);
    reg_read(REG_STATUS, status);
    check(status[ST_BIST_REJECT] && !status[ST_BIST_BUSY], $sformatf("STATUS %h after a second BIST start in traffic", status));
    wait_results(1, start_limit());
    reg_write(REG_CMD, 32'h0);
    reg_write(REG_STATUS, 32'h1 << ST_BIST_REJECT);
    reg_expect(REG_BIST_STATUS, 32'hffffffff, 32'h0);

    // with the links quiet the start is taken, with frame b still buffered
    quiesce();
    reg_write(REG_BIST_CTRL, 32'h0);
    reg_write(REG_CMD, 32'h1);
    reg_read(REG_STATUS, status);
    check(status[ST_BIST_BUSY] && !status[ST_BIST_REJECT], $sformatf("STATUS %h after a BIST start in quiet", status));
    reg_read(REG_BIST_STATUS, data);
    check(data[5], $sformatf("BIST_STATUS %h while BIST runs", data));
    check(!tile_ready && !map_ready && !start_ready, "a ready is high while BIST runs");
    wait_bist_done(2000);
    reg_read(REG_STATUS, status);
    check(!status[ST_BIST_FAIL] && !status[ST_BIST_REJECT], $sformatf("STATUS %h after a clean BIST", status));
    reg_expect(REG_BIST_STATUS, 32'hffffffff, 32'h0);
    reg_expect(REG_CTRL, 32'hffffffff, 32'h1);

    // the command acts once, and not again on a repeated write
    reg_write(REG_STATUS, 32'h1 << ST_BIST_DONE);
    reg_write(REG_CMD, 32'h1);
    repeat (100) @(posedge clk);
    reg_read(REG_STATUS, status);
    check(!status[ST_BIST_BUSY] && !status[ST_BIST_DONE], $sformatf("STATUS %h after a repeated BIST start", status));
    reg_write(REG_CMD, 32'h0);

    // QUIESCE written in the middle of a stalling tile keeps tile_ready up to
    // the last beat, and a BIST start meanwhile is rejected
    reg_write(REG_CTRL, 32'h0);
    tile_idle_pct = 30;
    tile_beats_sent = 0;
    fork
      send_tile(1, 3'(scene_frame_id[1]), 1024, 1023);
      begin
        wait_tile_beats(300);
        reg_write(REG_CTRL, 32'h1);
        reg_write(REG_CMD, 32'h1);
        reg_read(REG_STATUS, status);
        check(status[ST_BIST_REJECT] && !status[ST_BIST_BUSY], $sformatf("STATUS %h after a BIST start in mid-record", status));
        reg_write(REG_CMD, 32'h0);
        reg_write(REG_STATUS, 32'h1 << ST_BIST_REJECT);
        while (tile_beats_sent < 1024) begin
          @(posedge clk);
          if (tile_beats_sent < 1024)
            check(tile_ready, "tile_ready fell inside a record under QUIESCE");
        end
      end
    join
    tile_idle_pct = 0;
    repeat (8) @(posedge clk);
    check(!tile_ready, "tile_ready high after a record under QUIESCE");

    // frame b was dropped by the BIST, so its start waits for a new copy
    reg_write(REG_CTRL, 32'h0);
    expect_scene_result(1);
    fork
      send_start(scene_start[1]);
      expect_no_result(3000);
    join
    send_frame_data(1, 3'(scene_frame_id[1]));
    wait_results(2, start_limit());
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("ring_trace");
    void'($urandom(seed));
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, clk_ns, ring_ns);

    case (test_name)
      "workload":    test_workload();
      "hazards":     test_hazards();
      "stalls":      test_stalls();
      "converge":    test_converge();
      "resets":      test_resets();
      "ring":        test_ring();
      "bist":        test_bist();
      "frames":      test_frames();
      "bist_faults": test_bist_faults();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    check(expect_beats.size() == 0, $sformatf("%0d expected result beats never arrived", expect_beats.size()));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
