module store_bench #(
  parameter bit MAP = 1'b0
) (
  input  logic go,
  output logic finished,
  output int   passed,
  output int   failed
);

  localparam int    BEATS     = MAP ? 256 : 1024;
  localparam int    MACROS    = MAP ? 2 : 4;
  localparam int    WIDTH     = MAP ? 32 : 64;
  localparam int    ADDR_BITS = MAP ? 9 : 10;
  localparam int    WORDS     = MAP ? 512 : 1024;
  localparam string NAME      = MAP ? "map" : "tile";

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [2:0]  frame;
    int          id;
    int          index;
  } beat_t;

  typedef struct packed {
    int due;
    int id;
    int addr;
  } read_t;

  typedef enum int {IDLE, READ, WAIT} consumer_state_t;

  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  // unit under test
  logic                    rst_n = 1'b0;
  logic                    hold_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic [63:0]             in_data = '0;
  logic                    in_last = 1'b0;
  logic [2:0]              in_frame = '0;
  logic                    in_ready;
  logic                    quiesce = 1'b0;
  logic                    bist_busy = 1'b0;
  logic                    bist_flush = 1'b0;
  logic                    quiet;
  logic                    rec_err;
  logic                    avail;
  logic [2:0]              avail_frame;
  logic                    release_buf = 1'b0;
  logic                    rd_en = 1'b0;
  logic [ADDR_BITS-1:0]    rd_addr = '0;
  logic [WIDTH-1:0]        rd_data;
  logic [MACROS-1:0]       mem_men;
  logic [MACROS-1:0]       mem_wen;
  logic [9*MACROS-1:0]     mem_addr;
  logic [WIDTH*MACROS-1:0] mem_din;
  logic [WIDTH*MACROS-1:0] mem_dout;
  logic                    scramble = 1'b0;

  if (MAP) begin : g_dut
    rsm_meas_store u_dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .hold_n      (hold_n),
      .map_valid   (in_valid),
      .map_data    (in_data),
      .map_last    (in_last),
      .map_frame   (in_frame),
      .map_ready   (in_ready),
      .quiesce     (quiesce),
      .bist_busy   (bist_busy),
      .bist_flush  (bist_flush),
      .quiet       (quiet),
      .rec_err     (rec_err),
      .avail       (avail),
      .avail_frame (avail_frame),
      .release_buf (release_buf),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_data     (rd_data),
      .mem_men     (mem_men),
      .mem_wen     (mem_wen),
      .mem_addr    (mem_addr),
      .mem_din     (mem_din),
      .mem_dout    (mem_dout)
    );
  end else begin : g_dut
    rsm_tile_store u_dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .hold_n      (hold_n),
      .tile_valid  (in_valid),
      .tile_data   (in_data),
      .tile_last   (in_last),
      .tile_frame  (in_frame),
      .tile_ready  (in_ready),
      .quiesce     (quiesce),
      .bist_busy   (bist_busy),
      .bist_flush  (bist_flush),
      .quiet       (quiet),
      .rec_err     (rec_err),
      .avail       (avail),
      .avail_frame (avail_frame),
      .release_buf (release_buf),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_data     (rd_data),
      .mem_men     (mem_men),
      .mem_wen     (mem_wen),
      .mem_addr    (mem_addr),
      .mem_din     (mem_din),
      .mem_dout    (mem_dout)
    );
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_sram
    sram_model #(
      .WIDTH (WIDTH)
    ) u_sram (
      .clk      (clk),
      .men      (mem_men[i]),
      .wen      (mem_wen[i]),
      .addr     (mem_addr[9*i +: 9]),
      .din      (mem_din[WIDTH*i +: WIDTH]),
      .dout     (mem_dout[WIDTH*i +: WIDTH]),
      .scramble (scramble)
    );
  end

  // results
  string test_name = "";
  int    test_errors = 0;

  function automatic void fail(string message);
    test_errors++;
    if (test_errors <= 5) begin
      $display("  %s %s: %s (cycle %0d)", NAME, test_name, message, cycle);
    end
  endfunction

  function automatic void begin_test(string name);
    test_name = name;
    test_errors = 0;
  endfunction

  function automatic void end_test();
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s %s", NAME, test_name);
    end else begin
      failed++;
      $display("FAIL %s %s (%0d errors)", NAME, test_name, test_errors);
    end
  endfunction

  // beat contents
  function automatic logic [63:0] beat_word(int id, int index);
    logic [31:0] hash;
    hash = id * 32'h9E3779B1 ^ index * 32'h85EBCA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return {hash, id[15:0], index[15:0]};
  endfunction

  function automatic logic [WIDTH-1:0] expected_word(int id, int addr);
    logic [63:0] word;
    word = beat_word(id, MAP ? addr / 2 : addr);
    if (MAP && addr % 2 == 1) begin
      word = word >> 32;
    end
    return word[WIDTH-1:0];
  endfunction

  // producer
  beat_t send_q[$];
  beat_t current;
  int    next_id = 1;
  int    valid_gap = 0;
  logic  accepted = 1'b0;

  function automatic int queue_record(int length, int last_at);
    beat_t item;
    int    id;
    id = next_id;
    next_id++;
    for (int b = 0; b < length; b++) begin
      item.data  = beat_word(id, b);
      item.last  = b == last_at;
      item.frame = id[2:0];
      item.id    = id;
      item.index = b;
      send_q.push_back(item);
    end
    return id;
  endfunction

  function automatic int queue_good();
    return queue_record(BEATS, BEATS - 1);
  endfunction

  always @(posedge clk) begin
    #1;
    if (!in_valid || accepted) begin
      in_valid = 1'b0;
      in_data  = {$urandom(), $urandom()};
      in_last  = 1'($urandom());
      in_frame = 3'($urandom());
      if (send_q.size() > 0 && $urandom_range(99) >= valid_gap) begin
        current  = send_q.pop_front();
        in_valid = 1'b1;
        in_data  = current.data;
        in_last  = current.last;
        in_frame = current.frame;
      end
    end
  end

  // link model
  logic link_mid = 1'b0;
  logic model_discard = 1'b1;
  int   model_count = 0;
  int   expect_id[$];
  int   errors_model = 0;
  int   errors_seen = 0;
  int   epoch = 0;
  int   accepted_of[int];
  int   first_cycle_of[int];
  int   last_cycle_of[int];

  function automatic void model_beat(beat_t item);
    link_mid = !item.last;
    if (accepted_of.exists(item.id)) begin
      accepted_of[item.id]++;
    end else begin
      accepted_of[item.id] = 1;
      first_cycle_of[item.id] = cycle;
    end
    last_cycle_of[item.id] = cycle;
    if (model_discard) begin
      model_discard = !item.last;
      return;
    end
    model_count++;
    if (item.last) begin
      if (model_count == BEATS) begin
        if (item.index != BEATS - 1) begin
          fail("model: record mixes beats of two sources");
        end
        expect_id.push_back(item.id);
      end else begin
        errors_model++;
      end
      model_count = 0;
    end else if (model_count == BEATS) begin
      errors_model++;
      model_discard = 1'b1;
      model_count = 0;
    end
  endfunction

  // consumer, standing in for the geometry and the sequencer
  consumer_state_t consumer_state = IDLE;
  read_t           pending[$];
  read_t           request;
  int              consumer_epoch = 0;
  int              consumer_id = 0;
  int              consumer_word = 0;
  int              read_offset = 0;
  int              read_stride = 1;
  int              release_left = 0;
  logic            consume_on = 1'b1;
  int              read_gap = 0;
  int              release_wait = 0;
  int              records_read = 0;
  int              words_checked = 0;

  always @(posedge clk) begin
    #1;
    rd_en       = 1'b0;
    release_buf = 1'b0;
    rd_addr     = ADDR_BITS'($urandom());
    if (consumer_epoch != epoch) begin
      consumer_state = IDLE;
      consumer_epoch = epoch;
    end
    if (consumer_state == WAIT && consume_on) begin
      if (release_left == 0) begin
        release_buf = 1'b1;
        records_read++;
        void'(expect_id.pop_front());
        consumer_state = IDLE;
      end else begin
        release_left--;
      end
    end

    // a waiting reader issues its first read in the cycle avail rises
    if (consumer_state == IDLE && !release_buf && consume_on && rst_n && avail) begin
      if (expect_id.size() == 0) begin
        fail("buffer available with no record expected");
      end else begin
        consumer_id = expect_id[0];
        if (avail_frame != consumer_id[2:0]) begin
          fail($sformatf("avail_frame %0d, expected %0d", avail_frame, consumer_id[2:0]));
        end
        consumer_word  = 0;
        read_offset    = $urandom_range(WORDS - 1);
        read_stride    = 2 * $urandom_range(WORDS / 2 - 1) + 1;
        consumer_state = READ;
      end
    end

    if (consumer_state == READ) begin
      if (!avail) begin
        fail("avail fell while the buffer was read");
      end
      if ($urandom_range(99) >= read_gap) begin
        rd_en        = 1'b1;
        rd_addr      = ADDR_BITS'((read_offset + consumer_word * read_stride) % WORDS);
        request.due  = cycle + 3;
        request.id   = consumer_id;
        request.addr = int'(rd_addr);
        pending.push_back(request);
        consumer_word++;
        if (consumer_word == WORDS) begin
          release_left   = $urandom_range(release_wait);
          consumer_state = WAIT;
        end
      end
    end
  end

  function automatic logic consumer_idle();
    return consumer_state == IDLE && pending.size() == 0;
  endfunction

  // monitor
  logic rst_n_prev = 1'b0;
  logic hold_n_prev = 1'b0;
  logic busy_prev = 1'b0;
  logic quiesce_prev = 1'b0;
  int   low_run = 0;
  int   poke_cycle = -1;

  always @(negedge clk) begin
    accepted = in_valid & in_ready;

    if (!rst_n && in_ready) begin
      fail("ready high in reset");
    end
    if (!hold_n_prev && in_ready) begin
      fail("ready high in the cycle after hold_n was low");
    end
    if (rst_n && !rst_n_prev && (in_ready || avail || mem_men != '0)) begin
      fail("activity in the first cycle after reset");
    end
    if (poke_cycle == cycle && mem_men != '0) begin
      fail("read reached a macro in the first cycle after reset");
    end
    if (bist_busy && mem_men != '0) begin
      fail("macro access while bist_busy");
    end
    if (!rst_n && mem_men != '0) begin
      fail("macro access in reset");
    end
    if (quiet && in_ready) begin
      fail("quiet with ready high");
    end
    if (quiesce_prev && !link_mid && in_ready) begin
      fail("ready high at a record boundary under quiesce");
    end

    // inside a record ready falls only for back-pressure, which the tile
    // store never applies and the map store applies for at most two cycles
    if (link_mid && rst_n && rst_n_prev && hold_n && hold_n_prev && !bist_busy && !busy_prev && !in_ready) begin
      low_run++;
      if (low_run > (MAP ? 2 : 0)) begin
        fail("ready low inside a record");
      end
    end else begin
      low_run = 0;
    end

    if (accepted) begin
      model_beat(current);
    end
    if (rec_err) begin
      errors_seen++;
    end

    while (pending.size() > 0 && pending[0].due <= cycle) begin
      if (pending[0].due < cycle) begin
        fail("read result missed");
      end else if (rd_data !== expected_word(pending[0].id, pending[0].addr)) begin
        fail($sformatf("record %0d word %0d read %h, expected %h", pending[0].id, pending[0].addr, rd_data,
                       expected_word(pending[0].id, pending[0].addr)));
      end
      words_checked++;
      void'(pending.pop_front());
    end

    // the unit forgets everything at a reset, so the model follows
    if (!rst_n && rst_n_prev) begin
      model_discard = 1'b1;
      model_count   = 0;
      link_mid      = 1'b0;
      errors_model  = errors_seen;
      expect_id.delete();
      pending.delete();
      epoch++;
    end
    if (bist_flush) begin
      expect_id.delete();
      epoch++;
    end

    rst_n_prev   = rst_n;
    hold_n_prev  = hold_n;
    busy_prev    = bist_busy;
    quiesce_prev = quiesce;
  end

  // sequences
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (send_q.size() > 0 || in_valid || expect_id.size() > 0 || !consumer_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout, %0d beats unsent, %0d records unread", send_q.size(), expect_id.size()));
        return;
      end
    end
    wait_cycles(12);
    if (avail) begin
      fail("buffer available with no record expected");
    end
    if (errors_seen != errors_model) begin
      fail($sformatf("%0d rec_err pulses, expected %0d", errors_seen, errors_model));
    end
  endtask

  task automatic wait_for_accepted(int id, int count, int limit);
    int waited;
    waited = 0;
    while (!accepted_of.exists(id) || accepted_of[id] < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout waiting for beat %0d of record %0d", count, id));
        return;
      end
    end
  endtask

  task automatic wait_expected(int count, int limit);
    int waited;
    waited = 0;
    while (expect_id.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("timeout waiting for complete records");
        return;
      end
    end
  endtask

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
    #1;
    rd_en       = 1'b1;
    release_buf = 1'b1;
  endtask

  task automatic run_bist(int length);
    @(posedge clk);
    #1;
    bist_busy = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    scramble = 1'b1;
    @(posedge clk);
    #1;
    scramble = 1'b0;
    repeat (length) begin
      @(posedge clk);
      #2;
      rd_en = 1'b1;
    end
    bist_flush = 1'b1;
    @(posedge clk);
    #1;
    bist_flush = 1'b0;
    bist_busy  = 1'b0;
  endtask

  task automatic set_rates(int valid_percent, int read_percent, int release_cycles);
    valid_gap    = valid_percent;
    read_gap     = read_percent;
    release_wait = release_cycles;
  endtask

  // tests
  task automatic test_stream();
    begin_test("stream");
    set_rates(30, 30, 40);
    repeat (5) begin
      void'(queue_good());
    end
    wait_idle(BEATS * 40);
    end_test();
  endtask

  task automatic test_full_rate();
    int first;
    int second;
    begin_test("full_rate");
    set_rates(0, 0, 0);
    first  = queue_good();
    second = queue_good();
    wait_idle(BEATS * 10);
    if (last_cycle_of[second] - first_cycle_of[second] > (MAP ? 2 * BEATS : BEATS - 1)) begin
      fail($sformatf("record took %0d cycles", last_cycle_of[second] - first_cycle_of[second] + 1));
    end
    if (first_cycle_of[second] - last_cycle_of[first] > (MAP ? 8 : 6)) begin
      fail($sformatf("gap of %0d cycles between records", first_cycle_of[second] - last_cycle_of[first]));
    end
    end_test();
  endtask

  task automatic test_early_last();
    int length;
    begin_test("early_last");
    set_rates(20, 20, 20);
    void'(queue_good());
    void'(queue_record(1, 0));
    length = $urandom_range(BEATS - 3, 2);
    void'(queue_record(length, length - 1));
    void'(queue_record(BEATS - 1, BEATS - 2));
    void'(queue_good());
    wait_idle(BEATS * 40);
    end_test();
  endtask

  task automatic test_late_last();
    begin_test("late_last");
    set_rates(20, 20, 20);
    void'(queue_good());
    void'(queue_record(BEATS + 1, BEATS));
    void'(queue_good());
    void'(queue_record(BEATS + 7, BEATS + 6));
    void'(queue_good());
    void'(queue_record(BEATS, -1));
    void'(queue_good());
    void'(queue_good());
    wait_idle(BEATS * 60);
    end_test();
  endtask

  task automatic test_error_beside_full();
    int held;
    begin_test("error_beside_full");
    set_rates(10, 10, 10);
    consume_on = 1'b0;
    held = queue_good();
    wait_expected(1, BEATS * 4);
    void'(queue_record(BEATS / 2, BEATS / 2 - 1));
    void'(queue_record(BEATS + 3, BEATS + 2));
    void'(queue_good());
    wait_expected(2, BEATS * 10);
    wait_cycles(20);
    if (!avail || avail_frame != held[2:0]) begin
      fail("held buffer not offered");
    end
    consume_on = 1'b1;
    wait_idle(BEATS * 20);
    end_test();
  endtask

  task automatic test_both_full();
    int third;
    begin_test("both_full");
    set_rates(0, 0, 0);
    consume_on = 1'b0;
    void'(queue_good());
    void'(queue_good());
    third = queue_good();
    wait_expected(2, BEATS * 6);
    repeat (300) begin
      @(negedge clk);
      if (in_ready) begin
        fail("ready high with both buffers full");
      end
    end
    if (accepted_of.exists(third)) begin
      fail($sformatf("%0d beats taken with both buffers full", accepted_of[third]));
    end
    consume_on = 1'b1;
    wait_idle(BEATS * 20);
    end_test();
  endtask

  task automatic test_reset_mid_record();
    int cut;
    begin_test("reset_mid_record");
    set_rates(10, 10, 10);
    void'(queue_good());
    cut = queue_good();
    void'(queue_good());
    void'(queue_good());
    wait_for_accepted(cut, $urandom_range(2 * BEATS / 3, BEATS / 3), BEATS * 10);
    core_reset($urandom_range(8, 3));
    wait_idle(BEATS * 30);
    end_test();
  endtask

  task automatic test_reset_between_records();
    int lost;
    int kept;
    begin_test("reset_between_records");
    set_rates(10, 10, 10);
    void'(queue_good());
    wait_idle(BEATS * 10);
    core_reset(5);
    lost = queue_good();
    kept = queue_good();
    wait_idle(BEATS * 20);
    if (!accepted_of.exists(lost) || accepted_of[lost] != BEATS) begin
      fail("record after the reset not taken in full");
    end
    if (!accepted_of.exists(kept) || accepted_of[kept] != BEATS) begin
      fail("second record after the reset not taken");
    end
    end_test();
  endtask

  task automatic test_reset_both_full();
    begin_test("reset_both_full");
    set_rates(0, 0, 0);
    consume_on = 1'b0;
    void'(queue_good());
    void'(queue_good());
    wait_expected(2, BEATS * 6);
    wait_cycles(10);
    core_reset(4);
    wait_cycles(3);
    if (avail) begin
      fail("buffer still full after reset");
    end
    consume_on = 1'b1;
    void'(queue_record(1, 0));
    void'(queue_good());
    wait_idle(BEATS * 10);
    end_test();
  endtask

  task automatic test_quiesce_mid_record();
    int second;
    int third;
    begin_test("quiesce_mid_record");
    set_rates(0, 0, 0);
    void'(queue_good());
    second = queue_good();
    third  = queue_good();
    wait_for_accepted(second, BEATS / 2, BEATS * 10);
    quiesce = 1'b1;
    wait_for_accepted(second, BEATS, BEATS * 4);
    repeat (200) @(negedge clk);
    if (accepted_of.exists(third)) begin
      fail("next record taken under quiesce");
    end
    if (!quiet) begin
      fail("quiet low under quiesce at a record boundary");
    end
    quiesce = 1'b0;
    wait_idle(BEATS * 20);
    end_test();
  endtask

  task automatic test_quiesce_at_boundary();
    int first;
    int second;
    int waited;
    begin_test("quiesce_at_boundary");
    set_rates(0, 0, 0);
    first  = queue_good();
    second = queue_good();

    // raise quiesce in the cycle that carries the last beat
    waited = 0;
    do begin
      @(posedge clk);
      #2;
      waited++;
    end while (!(in_valid && in_ready && current.id == first && current.last) && waited < BEATS * 10);
    quiesce = 1'b1;
    repeat (200) @(negedge clk);
    if (accepted_of.exists(second)) begin
      fail("record after the boundary taken under quiesce");
    end
    if (!quiet) begin
      fail("quiet low under quiesce");
    end
    quiesce = 1'b0;
    wait_idle(BEATS * 20);
    end_test();

    // and with the link idle between records
    begin_test("quiesce_between_records");
    quiesce = 1'b1;
    wait_cycles(2);
    second = queue_good();
    repeat (200) @(negedge clk);
    if (accepted_of.exists(second)) begin
      fail("record taken under quiesce");
    end
    if (!quiet) begin
      fail("quiet low under quiesce");
    end
    quiesce = 1'b0;
    wait_idle(BEATS * 20);
    end_test();
  endtask

  task automatic test_bist();
    int after;
    int waited;
    begin_test("bist");
    set_rates(0, 0, 0);
    consume_on = 1'b0;
    void'(queue_good());
    void'(queue_good());
    wait_expected(2, BEATS * 6);
    quiesce = 1'b1;
    waited = 0;
    while (!quiet && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!quiet) begin
      fail("quiet never rose");
    end
    after = queue_good();
    fork
      run_bist(100);
      begin
        wait_cycles(20);
        quiesce = 1'b0;
      end
    join
    @(negedge clk);
    if (avail) begin
      fail("buffer full after the BIST flush");
    end
    if (accepted_of.exists(after)) begin
      fail("beats taken during BIST");
    end
    consume_on = 1'b1;
    wait_idle(BEATS * 10);
    end_test();
  endtask

  task automatic test_soak();
    int kind;
    int length;
    begin_test("soak");
    set_rates(25, 25, 30);
    for (int r = 0; r < 24; r++) begin
      kind = $urandom_range(99);
      if (kind < 60) begin
        void'(queue_good());
      end else if (kind < 75) begin
        length = $urandom_range(BEATS - 1, 1);
        void'(queue_record(length, length - 1));
      end else if (kind < 90) begin
        length = $urandom_range(BEATS + 20, BEATS + 1);
        void'(queue_record(length, length - 1));
      end else begin
        void'(queue_record(BEATS, -1));
      end
    end
    repeat (3) begin
      wait_cycles($urandom_range(BEATS * 6, BEATS));
      core_reset($urandom_range(10, 3));
    end
    wait_idle(BEATS * 200);
    end_test();
  endtask

  initial begin
    finished = 1'b0;
    passed   = 0;
    failed   = 0;
    wait (go);

    // power-up reset, then a single last beat to leave the discard state
    begin_test("power_up");
    repeat (5) @(posedge clk);
    #1;
    rst_n  = 1'b1;
    hold_n = 1'b1;
    void'(queue_record(1, 0));
    wait_idle(200);
    end_test();

    test_stream();
    test_full_rate();
    test_early_last();
    test_late_last();
    test_error_beside_full();
    test_both_full();
    test_reset_mid_record();
    test_reset_between_records();
    test_reset_both_full();
    test_quiesce_mid_record();
    test_quiesce_at_boundary();
    test_bist();
    test_soak();
    $display("%s: %0d records read, %0d words checked, %0d record errors, %0d cycles", NAME, records_read, words_checked,
             errors_seen, cycle);
    finished = 1'b1;
  end

endmodule
