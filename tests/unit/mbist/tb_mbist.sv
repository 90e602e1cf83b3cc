`timescale 1ns/1ps

module tb_mbist;

  localparam int PASS_CYCLES = 5122;
  localparam int FIRST_OP    = 4;
  localparam int STAMP_DELAY = 4;
  localparam int EXIT_CYCLES = 7;

  localparam logic [63:0]  FIRST_TILE   = 64'h0123_4567_89AB_CDEF;
  localparam logic [31:0]  FIRST_MEAS   = 32'hDEAD_BEEF;
  localparam logic [15:0]  FIRST_BANK   = 16'hA5C3;
  localparam logic [63:0]  SECOND_TILE  = 64'hFEDC_BA98_7654_3210;
  localparam logic [31:0]  SECOND_MEAS  = 32'h1357_9BDF;
  localparam logic [15:0]  SECOND_BANK  = 16'h3C5A;
  localparam logic [111:0] FIRST_WORDS  = {FIRST_TILE, FIRST_MEAS, FIRST_BANK};
  localparam logic [111:0] SECOND_WORDS = {SECOND_TILE, SECOND_MEAS, SECOND_BANK};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #4.255 clk = ~clk;

  // controller and log
  logic         bist_start = 1'b0;
  logic [1:0]   bist_background = 2'd0;
  logic         seq_idle = 1'b1;
  logic         tile_quiet = 1'b1;
  logic         meas_quiet = 1'b1;
  logic         start_quiet = 1'b1;
  logic         log_clear = 1'b0;
  logic [3:0]   log_rd_index = 4'd0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_reject;
  logic [31:0]  log_rd_data;
  logic [3:0]   log_count;
  logic         log_overflow;

  logic         mb_en;
  logic [13:0]  mb_sel;
  logic         mb_write;
  logic         mb_read;
  logic         mb_port;
  logic [8:0]   mb_addr;
  logic [63:0]  mb_din;
  logic         mb_cmp;
  logic [63:0]  mb_expect;
  logic [255:0] mb_fail_tile;
  logic [63:0]  mb_fail_meas;
  logic [127:0] mb_fail_bank;
  logic         log_wr;
  logic [3:0]   log_macro;
  logic         log_port;
  logic [8:0]   log_addr;
  logic [63:0]  log_fail;

  rsm_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bist_start      (bist_start),
    .bist_background (bist_background),
    .seq_idle        (seq_idle),
    .tile_quiet      (tile_quiet),
    .meas_quiet      (meas_quiet),
    .start_quiet     (start_quiet),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_reject     (bist_reject),
    .mb_en           (mb_en),
    .mb_sel          (mb_sel),
    .mb_write        (mb_write),
    .mb_read         (mb_read),
    .mb_port         (mb_port),
    .mb_addr         (mb_addr),
    .mb_din          (mb_din),
    .mb_cmp          (mb_cmp),
    .mb_expect       (mb_expect),
    .mb_fail_tile    (mb_fail_tile),
    .mb_fail_meas    (mb_fail_meas),
    .mb_fail_bank    (mb_fail_bank),
    .log_wr          (log_wr),
    .log_macro       (log_macro),
    .log_port        (log_port),
    .log_addr        (log_addr),
    .log_fail        (log_fail)
  );

  rsm_mbist_log u_mbist_log (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .log_clear    (log_clear),
    .log_wr       (log_wr),
    .log_macro    (log_macro),
    .log_port     (log_port),
    .log_addr     (log_addr),
    .log_fail     (log_fail),
    .log_rd_index (log_rd_index),
    .log_rd_data  (log_rd_data),
    .log_count    (log_count),
    .log_overflow (log_overflow)
  );

  // functional ports, idle unless a test drives them
  logic [3:0]   tile_men = '0;
  logic [3:0]   tile_wen = '0;
  logic [35:0]  tile_addr = '0;
  logic [255:0] tile_din = '0;
  logic [255:0] tile_dout;
  logic [1:0]   meas_men = '0;
  logic [1:0]   meas_wen = '0;
  logic [17:0]  meas_addr = '0;
  logic [63:0]  meas_din = '0;
  logic [63:0]  meas_dout;
  logic [7:0]   bank_a_men = '0;
  logic [71:0]  bank_a_addr = '0;
  logic [127:0] bank_a_dout;
  logic [7:0]   bank_b_men = '0;
  logic [71:0]  bank_b_addr = '0;
  logic [127:0] bank_b_din = '0;

  // macro pins seen by the monitors
  logic [13:0]  pin_access;
  logic [13:0]  pin_bist_en;
  logic [7:0]   pin_collide;

  for (genvar i = 0; i < 4; i++) begin : g_tile
    rsm_sram_tile u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .men       (tile_men[i]),
      .wen       (tile_wen[i]),
      .addr      (tile_addr[9*i +: 9]),
      .din       (tile_din[64*i +: 64]),
      .dout      (tile_dout[64*i +: 64]),
      .mb_en     (mb_en),
      .mb_sel    (mb_sel[i]),
      .mb_write  (mb_write),
      .mb_read   (mb_read),
      .mb_addr   (mb_addr),
      .mb_din    (mb_din),
      .mb_cmp    (mb_cmp),
      .mb_expect (mb_expect),
      .mb_fail   (mb_fail_tile[64*i +: 64])
    );

    assign pin_access[i]  = u_sram.u_macro.A_MEN | u_sram.u_macro.A_BIST_MEN;
    assign pin_bist_en[i] = u_sram.u_macro.A_BIST_EN;
  end

  for (genvar i = 0; i < 2; i++) begin : g_meas
    rsm_sram_meas u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .men       (meas_men[i]),
      .wen       (meas_wen[i]),
      .addr      (meas_addr[9*i +: 9]),
      .din       (meas_din[32*i +: 32]),
      .dout      (meas_dout[32*i +: 32]),
      .mb_en     (mb_en),
      .mb_sel    (mb_sel[4+i]),
      .mb_write  (mb_write),
      .mb_read   (mb_read),
      .mb_addr   (mb_addr),
      .mb_din    (mb_din[31:0]),
      .mb_cmp    (mb_cmp),
      .mb_expect (mb_expect[31:0]),
      .mb_fail   (mb_fail_meas[32*i +: 32])
    );

    assign pin_access[4+i]  = u_sram.u_macro.A_MEN | u_sram.u_macro.A_BIST_MEN;
    assign pin_bist_en[4+i] = u_sram.u_macro.A_BIST_EN;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rsm_sram_bank u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .a_men     (bank_a_men[b]),
      .a_addr    (bank_a_addr[9*b +: 9]),
      .a_dout    (bank_a_dout[16*b +: 16]),
      .b_men     (bank_b_men[b]),
      .b_addr    (bank_b_addr[9*b +: 9]),
      .b_din     (bank_b_din[16*b +: 16]),
      .mb_en     (mb_en),
      .mb_sel    (mb_sel[6+b]),
      .mb_write  (mb_write),
      .mb_read   (mb_read),
      .mb_port   (mb_port),
      .mb_addr   (mb_addr),
      .mb_din    (mb_din[15:0]),
      .mb_cmp    (mb_cmp),
      .mb_expect (mb_expect[15:0]),
      .mb_fail   (mb_fail_bank[16*b +: 16])
    );

    logic       a_enabled;
    logic       b_enabled;
    logic [8:0] a_word;
    logic [8:0] b_word;

    assign a_enabled = u_sram.u_macro.A_BIST_EN ? u_sram.u_macro.A_BIST_MEN : u_sram.u_macro.A_MEN;
    assign b_enabled = u_sram.u_macro.B_BIST_EN ? u_sram.u_macro.B_BIST_MEN : u_sram.u_macro.B_MEN;
    assign a_word    = u_sram.u_macro.A_BIST_EN ? u_sram.u_macro.A_BIST_ADDR : u_sram.u_macro.A_ADDR;
    assign b_word    = u_sram.u_macro.B_BIST_EN ? u_sram.u_macro.B_BIST_ADDR : u_sram.u_macro.B_ADDR;

    assign pin_access[6+b]  = u_sram.u_macro.A_MEN | u_sram.u_macro.A_BIST_MEN | u_sram.u_macro.B_MEN | u_sram.u_macro.B_BIST_MEN;
    assign pin_bist_en[6+b] = u_sram.u_macro.A_BIST_EN | u_sram.u_macro.B_BIST_EN;
    assign pin_collide[b]   = a_enabled & b_enabled & (a_word == b_word);
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // monitors
  longint cycle = 0;
  int     scan_errors = 0;
  int     enable_errors = 0;
  int     collisions = 0;
  int     busy_cycles = 0;
  int     done_pulses = 0;
  int     reject_pulses = 0;
  logic [13:0] access_history [3];
  logic [13:0] bist_en_history [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk iff rst_n) begin
    if (scan_en && pin_access != 0) begin
      scan_errors <= scan_errors + 1;
    end
    if (pin_collide != 0) begin
      collisions <= collisions + 1;
    end
    if (bist_busy) begin
      busy_cycles <= busy_cycles + 1;
    end
    if (bist_done) begin
      done_pulses <= done_pulses + 1;
    end
    if (bist_reject) begin
      reject_pulses <= reject_pulses + 1;
    end
  end

  // a macro is idle in the cycles previous, of and after a BIST_EN change
  always @(posedge clk) begin
    access_history[0]  <= pin_access;
    access_history[1]  <= access_history[0];
    access_history[2]  <= access_history[1];
    bist_en_history[0] <= pin_bist_en;
    bist_en_history[1] <= bist_en_history[0];
    bist_en_history[2] <= bist_en_history[1];
    if (rst_n && cycle > 4) begin
      if (((bist_en_history[1] ^ bist_en_history[2]) & (access_history[0] | access_history[1] | access_history[2])) != 0) begin
        enable_errors <= enable_errors + 1;
      end
    end
  end

  // march schedule
  typedef struct {
    int macro_index;
    int port;
    bit checkerboard;
  } pass_t;

  pass_t passes [$];

  function automatic int macro_width(input int macro_index);
    if (macro_index < 4) begin
      return 64;
    end
    if (macro_index < 6) begin
      return 32;
    end
    return 16;
  endfunction

  function automatic void plan_passes(input logic [1:0] background);
    passes.delete();
    for (int m = 0; m < 14; m++) begin
      for (int p = 0; p < (m >= 6 ? 2 : 1); p++) begin
        if (background[1]) begin
          passes.push_back('{m, p, 1'b0});
          passes.push_back('{m, p, 1'b1});
        end else begin
          passes.push_back('{m, p, background == 2'd1});
        end
      end
    end
  endfunction

  // element, word, write and value of operation j of a pass
  function automatic void march_op(input int j, output int element, output int word, output bit write, output bit value);
    if (j < 512) begin
      element = 0;
      word = j;
      write = 1'b1;
      value = 1'b0;
    end else if (j < 4608) begin
      element = 1 + (j - 512) / 1024;
      word = ((j - 512) % 1024) / 2;
      if (element >= 3) begin
        word = 511 - word;
      end
      write = j[0];
      value = (element == 1 || element == 3) ? write : ~write;
    end else begin
      element = 5;
      word = j - 4608;
      write = 1'b0;
      value = 1'b0;
    end
  endfunction

  function automatic logic [63:0] pattern(input bit checkerboard, input int word, input bit value);
    logic [63:0] data;
    for (int i = 0; i < 64; i++) begin
      data[i] = value ^ (checkerboard & (i[0] ^ ~word[0]));
    end
    return data;
  endfunction

  // the bist bus must follow the schedule cycle by cycle
  int schedule_errors = 0;
  int run_cycle = -1;

  always @(posedge clk) begin
    int          relative;
    int          k;
    int          j;
    int          element;
    int          word;
    bit          write;
    bit          value;
    int          width;
    logic [63:0] mask;
    bit          ok;

    if (!rst_n) begin
      run_cycle <= -1;
    end else if (bist_busy) begin
      run_cycle <= run_cycle + 1;
    end else begin
      run_cycle <= -1;
    end
    if (rst_n && bist_busy) begin
      relative = run_cycle + 1 - FIRST_OP;
      k = relative / PASS_CYCLES;
      j = relative % PASS_CYCLES;
      ok = 1'b1;
      if (relative >= 0 && k < passes.size() && j < 5120) begin
        march_op(j, element, word, write, value);
        width = macro_width(passes[k].macro_index);
        mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
        ok = mb_en && mb_sel == (14'd1 << passes[k].macro_index) && mb_port == passes[k].port[0]
             && mb_write == write && mb_read == !write && mb_addr == word[8:0];
        if (write && ((mb_din ^ pattern(passes[k].checkerboard, word, value)) & mask) != 0) begin
          ok = 1'b0;
        end
      end else if (mb_write || mb_read) begin
        ok = 1'b0;
      end
      if (!ok) begin
        schedule_errors <= schedule_errors + 1;
        if (schedule_errors < 5) begin
          $display("schedule mismatch at run cycle %0d: sel %h port %b write %b read %b addr %0d din %h", run_cycle + 1, mb_sel, mb_port, mb_write, mb_read, mb_addr, mb_din);
        end
      end
    end
  end

  // faults given to the macro models
  typedef struct {
    int macro_index;
    int port;
    int word;
    int bit_index;
    int value;
  } fault_t;

  fault_t faults [$];

  function automatic void read_faults();
    string text;
    string option;
    int    field [5];
    int    f;
    faults.delete();
    for (int n = -1; n < 16; n++) begin
      option = (n < 0) ? "sram_fault=%s" : $sformatf("sram_fault%0d=%%s", n);
      if ($value$plusargs(option, text)) begin
        field = '{default: 0};
        f = 0;
        for (int i = 0; i < text.len(); i++) begin
          if (text[i] == ":") begin
            f++;
          end else if (f < 5) begin
            field[f] = field[f] * 10 + int'(text[i] - "0");
          end
        end
        faults.push_back('{field[0], field[1], field[2], field[3], field[4]});
      end
    end
  endfunction

  // log entries that the faults must produce
  logic [31:0] expected_words [$];
  int          expected_fails;

  function automatic void expect_log();
    int          element;
    int          word;
    bit          write;
    bit          value;
    int          width;
    logic [63:0] good;
    logic [63:0] seen;
    logic [63:0] diff;
    int          first;
    int          second;
    int          count;
    int          stamp;
    expected_words.delete();
    expected_fails = 0;
    for (int k = 0; k < passes.size(); k++) begin
      for (int j = 0; j < 5120; j++) begin
        march_op(j, element, word, write, value);
        if (write) begin
          continue;
        end
        width = macro_width(passes[k].macro_index);
        good = pattern(passes[k].checkerboard, word, value);
        seen = good;
        foreach (faults[n]) begin
          if (faults[n].macro_index == passes[k].macro_index && faults[n].port == passes[k].port && faults[n].word == word) begin
            seen[faults[n].bit_index] = faults[n].value[0];
          end
        end
        diff = good ^ seen;
        if (width < 64) begin
          diff = diff & ((64'd1 << width) - 64'd1);
        end
        if (diff == 0) begin
          continue;
        end
        expected_fails++;
        if (expected_fails > 8) begin
          continue;
        end
        first = -1;
        second = 0;
        count = 0;
        for (int i = 0; i < 64; i++) begin
          if (diff[i]) begin
            if (count == 0) begin
              first = i;
            end
            if (count == 1) begin
              second = i;
            end
            count++;
          end
        end
        stamp = FIRST_OP + STAMP_DELAY + k * PASS_CYCLES + j;
        expected_words.push_back({3'd0, 1'(passes[k].port), 4'(passes[k].macro_index), 24'(stamp)});
        expected_words.push_back({8'd0, count > 2, 2'(count > 2 ? 2 : count), 6'(second), 6'(first), 9'(word)});
      end
    end
  endfunction

  // bus tasks
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_start(input logic [1:0] background);
    bist_background = background;
    bist_start = 1'b1;
    cycles(1);
    bist_start = 1'b0;
  endtask

  task automatic run_bist(input logic [1:0] background, output int length, output bit finished);
    int limit;
    plan_passes(background);
    limit = passes.size() * PASS_CYCLES + 100;
    busy_cycles = 0;
    done_pulses = 0;
    pulse_start(background);
    finished = 1'b0;
    for (int c = 0; c < limit && !finished; c++) begin
      cycles(1);
      finished = done_pulses > 0;
    end
    length = busy_cycles;
  endtask

  function automatic int run_length(input logic [1:0] background);
    return (background[1] ? 44 : 22) * PASS_CYCLES + EXIT_CYCLES;
  endfunction

  // functional access with the read data checked two cycles after the request
  task automatic tile_write(input int index, input int word, input logic [63:0] data);
    tile_men[index] = 1'b1;
    tile_wen[index] = 1'b1;
    tile_addr[9*index +: 9] = 9'(word);
    tile_din[64*index +: 64] = data;
    cycles(1);
    tile_men[index] = 1'b0;
    tile_wen[index] = 1'b0;
  endtask

  task automatic meas_write(input int index, input int word, input logic [31:0] data);
    meas_men[index] = 1'b1;
    meas_wen[index] = 1'b1;
    meas_addr[9*index +: 9] = 9'(word);
    meas_din[32*index +: 32] = data;
    cycles(1);
    meas_men[index] = 1'b0;
    meas_wen[index] = 1'b0;
  endtask

  task automatic bank_write(input int index, input int word, input logic [15:0] data);
    bank_b_men[index] = 1'b1;
    bank_b_addr[9*index +: 9] = 9'(word);
    bank_b_din[16*index +: 16] = data;
    cycles(1);
    bank_b_men[index] = 1'b0;
  endtask

  task automatic read_all(input int word, output logic [111:0] early_data, output logic [111:0] late_data);
    tile_men[0] = 1'b1;
    tile_addr[8:0] = 9'(word);
    meas_men[1] = 1'b1;
    meas_addr[17:9] = 9'(word);
    bank_a_men[5] = 1'b1;
    bank_a_addr[45 +: 9] = 9'(word);
    cycles(1);
    tile_men[0] = 1'b0;
    meas_men[1] = 1'b0;
    bank_a_men[5] = 1'b0;
    early_data = {tile_dout[63:0], meas_dout[63:32], bank_a_dout[80 +: 16]};
    cycles(1);
    late_data = {tile_dout[63:0], meas_dout[63:32], bank_a_dout[80 +: 16]};
  endtask

  task automatic scan_window(input int length);
    scan_en = 1'b1;
    for (int c = 0; c < length; c++) begin
      tile_men    = 4'($urandom());
      tile_wen    = 4'($urandom());
      tile_addr   = {$urandom(), $urandom()};
      tile_din    = {8{$urandom()}};
      meas_men    = 2'($urandom());
      meas_wen    = 2'($urandom());
      meas_addr   = 18'($urandom());
      meas_din    = {2{$urandom()}};
      bank_a_men  = 8'($urandom());
      bank_a_addr = {$urandom(), $urandom(), $urandom()};
      bank_b_men  = 8'($urandom());
      bank_b_addr = {$urandom(), $urandom(), $urandom()};
      bank_b_din  = {4{$urandom()}};
      cycles(1);
    end
    tile_men   = '0;
    tile_wen   = '0;
    meas_men   = '0;
    meas_wen   = '0;
    bank_a_men = '0;
    bank_b_men = '0;
    scan_en    = 1'b0;
    cycles(1);
  endtask

  // passing macros
  task automatic test_pass();
    int          length;
    bit          finished;
    int          previous;
    bit          ok;
    logic [111:0] before_data;
    logic [111:0] after_data;

    // rejected starts
    ok = 1'b1;
    for (int condition = 0; condition < 4; condition++) begin
      seq_idle    = condition != 0;
      tile_quiet  = condition != 1;
      meas_quiet  = condition != 2;
      start_quiet = condition != 3;
      previous = reject_pulses;
      pulse_start(2'd0);
      cycles(20);
      ok &= reject_pulses == previous + 1 && !bist_busy && !mb_en && busy_cycles == 0;
    end
    seq_idle    = 1'b1;
    tile_quiet  = 1'b1;
    meas_quiet  = 1'b1;
    start_quiet = 1'b1;
    check(ok, "start rejected unless idle and quiet");

    // solid background
    previous = reject_pulses;
    run_bist(2'd0, length, finished);
    $display("solid run: %0d busy cycles", length);
    check(finished && length == run_length(2'd0) && !bist_fail && log_count == 0 && reject_pulses == previous && schedule_errors == 0,
          "solid background passes in the planned cycles");
    cycles(5);

    // functional path after BIST
    tile_write(0, 17, FIRST_TILE);
    meas_write(1, 17, FIRST_MEAS);
    bank_write(5, 17, FIRST_BANK);
    tile_write(0, 18, SECOND_TILE);
    meas_write(1, 18, SECOND_MEAS);
    bank_write(5, 18, SECOND_BANK);
    read_all(18, before_data, after_data);
    read_all(17, before_data, after_data);
    check(before_data == SECOND_WORDS && after_data == FIRST_WORDS, "functional read data in cycle t + 2");

    // scan shift with random macro inputs leaves the arrays alone
    scan_window(300);
    cycles(2);
    read_all(18, before_data, after_data);
    ok = after_data == SECOND_WORDS;
    read_all(17, before_data, after_data);
    ok &= after_data == FIRST_WORDS;
    check(ok, "scan shift keeps the array contents");

    // both backgrounds, with a second start while busy
    previous = reject_pulses;
    fork
      run_bist(2'd2, length, finished);
      begin
        cycles(1000);
        pulse_start(2'd0);
      end
    join
    $display("both backgrounds run: %0d busy cycles", length);
    check(finished && length == run_length(2'd2) && !bist_fail && log_count == 0 && reject_pulses == previous + 1 && schedule_errors == 0,
          "both backgrounds pass, and a start while busy is rejected");
    cycles(5);

    // scan shift in the middle of a run
    plan_passes(2'd1);
    pulse_start(2'd1);
    cycles(3000);
    scan_window(200);
    wait (bist_done);
    cycles(5);

    // core reset in the middle of a run, and a start in the first cycle after it
    plan_passes(2'd0);
    pulse_start(2'd0);
    cycles(20000);
    rst_n = 1'b0;
    cycles(32);
    ok = !bist_busy && !mb_en && mb_sel == 0 && !mb_read && !mb_write && log_count == 0 && !bist_fail && pin_access == 0;
    rst_n = 1'b1;
    previous = reject_pulses;
    run_bist(2'd0, length, finished);
    $display("run after reset: %0d busy cycles", length);
    check(ok && finished && length == run_length(2'd0) && !bist_fail && reject_pulses == previous && schedule_errors == 0,
          "core reset stops a run, and a start right after it passes");
    cycles(5);

    // a collision at the pins must be seen by the monitor
    previous = collisions;
    bank_a_men[3] = 1'b1;
    bank_b_men[3] = 1'b1;
    bank_a_addr[27 +: 9] = 9'd42;
    bank_b_addr[27 +: 9] = 9'd42;
    bank_b_din[48 +: 16] = 16'h0;
    cycles(1);
    bank_a_men[3] = 1'b0;
    bank_b_men[3] = 1'b0;
    cycles(2);
    check(collisions == previous + 1 && previous == 0, "no bank word enabled on both ports, monitor sees a forced one");
  endtask

  // faulty macros
  task automatic test_faults();
    int  length;
    bit  finished;
    int  previous;
    bit  ok;
    bit  empty;

    read_faults();
    plan_passes(2'd0);
    expect_log();
    $display("%0d faults given, %0d fails expected", faults.size(), expected_fails);

    run_bist(2'd0, length, finished);
    $display("fault run: %0d busy cycles, %0d fails logged, overflow %b", length, log_count, log_overflow);
    check(finished && length == run_length(2'd0) && bist_fail && schedule_errors == 0, "faulty run completes and reports a fail");
    check(log_count == 4'(expected_fails > 8 ? 8 : expected_fails) && log_overflow == (expected_fails > 8), "log count and overflow");

    for (int n = 0; n < 8; n++) begin
      logic [31:0] word0;
      logic [31:0] word1;
      log_rd_index = 4'(2 * n);
      #1;
      word0 = log_rd_data;
      log_rd_index = 4'(2 * n + 1);
      #1;
      word1 = log_rd_data;
      if (2 * n + 1 < expected_words.size()) begin
        ok = word0 == expected_words[2*n] && word1 == expected_words[2*n+1];
      end else begin
        ok = word0 == 32'd0 && word1 == 32'd0;
      end
      $display("entry %0d: %h %h", n, word0, word1);
      check(ok, $sformatf("log entry %0d", n));
      cycles(1);
    end

    // a rejected start keeps the log
    seq_idle = 1'b0;
    pulse_start(2'd0);
    cycles(10);
    seq_idle = 1'b1;
    check(log_count == 4'(expected_fails > 8 ? 8 : expected_fails) && bist_fail && !bist_busy, "rejected start keeps the log");

    log_clear = 1'b1;
    cycles(1);
    log_clear = 1'b0;
    cycles(1);
    empty = 1'b1;
    for (int i = 0; i < 16; i++) begin
      log_rd_index = 4'(i);
      #1;
      empty &= log_rd_data == 32'd0;
    end
    check(log_count == 0 && !log_overflow && empty, "log clear empties the log");
  endtask

  initial begin
    #20ms;
    failed++;
    $display("FAIL simulation timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "mbist timed out");
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "pass";
    end

    // reset starts with a falling edge, or flops behind idle clock gates keep their random start state
    #1;
    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;
    cycles(5);

    if (test == "pass") begin
      test_pass();
    end else if (test == "faults") begin
      test_faults();
    end else begin
      check(1'b0, {"unknown test ", test});
    end

    check(scan_errors == 0, "no MEN or BIST_MEN while scan_en is high");
    check(enable_errors == 0, "BIST_EN changes only with the macros idle");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mbist %s failed", test);
    end
    $finish;
  end

endmodule
