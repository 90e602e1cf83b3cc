module rsm_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         done,
  input  logic [287:0] acc_a,
  input  logic [143:0] acc_g,
  input  logic [31:0]  cfg_det_floor,
  input  logic [15:0]  cfg_step_limit,
  input  logic [143:0] cfg_step,
  input  logic [71:0]  pose_in,
  output logic [71:0]  pose_out,
  output logic         singular,
  output logic         limited
);

  typedef enum logic [3:0] {
    IDLE,
    HALF,
    TOP,
    SCALE,
    PRODUCT,
    MANTISSA,
    DIVIDE,
    NUMERATOR,
    POSE
  } phase_t;

  typedef enum logic [3:0] {
    TO_NONE,
    TO_C11,
    TO_C12,
    TO_C13,
    TO_C22,
    TO_C23,
    TO_C33,
    TO_D1,
    TO_D2,
    TO_D3,
    TO_EAST,
    TO_NORTH,
    TO_HEIGHT
  } dest_t;

  localparam logic [1:0] INIT_ZERO = 2'd0;
  localparam logic [1:0] INIT_ROUND = 2'd1;
  localparam logic [1:0] INIT_POSE = 2'd2;

  // cofactor products a[i] * a[j] as {i, j}, the second of each pair subtracted
  function automatic logic [5:0] cofactor_pair(input logic [3:0] n);
    case (n)
      4'd0:    return {3'd3, 3'd5};
      4'd1:    return {3'd4, 3'd4};
      4'd2:    return {3'd2, 3'd4};
      4'd3:    return {3'd1, 3'd5};
      4'd4:    return {3'd1, 3'd4};
      4'd5:    return {3'd2, 3'd3};
      4'd6:    return {3'd0, 3'd5};
      4'd7:    return {3'd2, 3'd2};
      4'd8:    return {3'd1, 3'd2};
      4'd9:    return {3'd0, 3'd4};
      4'd10:   return {3'd0, 3'd3};
      default: return {3'd1, 3'd1};
    endcase
  endfunction

  // half exponents {i, j} of the offset of each sum, 3 standing for the largest
  function automatic logic [3:0] sum_pair(input logic [3:0] n);
    case (n)
      4'd0:    return {2'd0, 2'd0};
      4'd1:    return {2'd0, 2'd1};
      4'd2:    return {2'd0, 2'd2};
      4'd3:    return {2'd1, 2'd1};
      4'd4:    return {2'd1, 2'd2};
      4'd5:    return {2'd2, 2'd2};
      4'd6:    return {2'd0, 2'd3};
      4'd7:    return {2'd1, 2'd3};
      default: return {2'd2, 2'd3};
    endcase
  endfunction

  // adjugate entry (row, column) as a cofactor index
  function automatic logic [2:0] adjugate(input logic [1:0] row, input logic [1:0] column);
    logic [1:0] low;
    logic [1:0] high;
    low = row < column ? row : column;
    high = row < column ? column : row;
    case (low)
      2'd0:    return 3'(high);
      2'd1:    return 3'(high) + 3'd2;
      default: return 3'd5;
    endcase
  endfunction

  phase_t      phase;
  logic [5:0]  count;
  logic [1:0]  k;
  phase_t      phase_next;
  logic [5:0]  count_next;
  logic [1:0]  k_next;
  logic [4:0]  item;
  logic [4:0]  pose_item;
  logic        pass;

  // scaled sums a11 a12 a13 a22 a23 a33 g1 g2 g3
  logic signed [15:0] norm [9];
  logic signed [32:0] cof [6];
  logic signed [15:0] delta [3];
  logic [23:0] moved [3];
  logic [4:0]  half [4];
  logic [5:0]  top;
  logic [3:0]  sum_tag;
  logic [3:0]  probe_tag;
  logic [3:0]  lead_tag;
  logic [6:0]  lead;
  logic [5:0]  lead_length;
  logic signed [7:0] amount;
  logic [5:0]  exponent;
  logic [15:0] mantissa;
  logic [15:0] remainder;
  logic [15:0] reciprocal;
  logic signed [16:0] numerator;

  // multiplier pipeline
  logic               next_valid;
  logic               next_first;
  logic               next_last;
  logic               next_negate;
  logic               next_upper;
  logic [1:0]         next_init;
  dest_t              next_dest;

  logic               issue_valid;
  logic               issue_first;
  logic               issue_last;
  logic               issue_negate;
  logic               issue_upper;
  dest_t              issue_dest;

  // Start value and operand selects are one vector. Synthesis merges the round product's
  // start bit and its two select bits into one flop, which pairs with the RTL only as
  // bits of the same register.
  struct packed {
    logic [1:0]  init;
    logic [12:0] a_select;
    logic [27:0] b_select;
  } issue_pick;

  logic signed [16:0] issue_a;
  logic signed [16:0] issue_b;

  logic               op_valid;
  logic               op_first;
  logic               op_last;
  logic [1:0]         op_shift;
  logic [1:0]         op_init;
  dest_t              op_dest;
  logic signed [16:0] op_a;
  logic signed [9:0]  op_b;

  logic               pp_valid;
  logic               pp_first;
  logic               pp_last;
  logic [1:0]         pp_shift;
  logic [1:0]         pp_init;
  dest_t              pp_dest;
  logic signed [19:0] pp_low;
  logic signed [17:0] pp_high;

  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic [1:0]         term_init;
  dest_t              term_dest;
  logic signed [49:0] term;

  logic               high_valid;
  logic               high_first;
  logic               high_last;
  logic [1:0]         high_init;
  dest_t              high_dest;
  logic [24:0]        term_high;
  logic [24:0]        acc_low;
  logic               acc_carry;
  logic [24:0]        acc_high;
  logic [24:0]        acc_low_late;

  logic               wb_valid;
  dest_t              wb_dest;
  logic signed [49:0] acc;

  function automatic logic [6:0] leading_one(input logic [49:0] value);
    logic [31:0] v32;
    logic [15:0] v16;
    logic [7:0]  v8;
    logic [3:0]  v4;
    logic [1:0]  v2;
    logic [5:0]  position;
    position[5] = |value[49:32];
    v32 = position[5] ? {14'd0, value[49:32]} : value[31:0];
    position[4] = |v32[31:16];
    v16 = position[4] ? v32[31:16] : v32[15:0];
    position[3] = |v16[15:8];
    v8 = position[3] ? v16[15:8] : v16[7:0];
    position[2] = |v8[7:4];
    v4 = position[2] ? v8[7:4] : v8[3:0];
    position[1] = |v4[3:2];
    v2 = position[1] ? v4[3:2] : v4[1:0];
    position[0] = v2[1];
    return {|v2, position};
  endfunction

  function automatic logic [16:0] window(input logic signed [49:0] value, input logic signed [7:0] shift);
    logic signed [84:0] wide;
    logic signed [8:0]  distance;
    wide = {value, 35'd0};
    distance = 9'(shift) + 9'sd35;
    if (distance > 9'sd84) begin
      distance = 9'sd84;
    end
    return 17'(wide >>> distance[6:0]);
  endfunction

  // sum selection for scaling
  logic signed [47:0] sums [9];
  logic [3:0]         sum_index;
  logic signed [47:0] sum_pick;
  logic signed [49:0] sum_held;
  logic               scanning;
  logic               sum_clk;

  for (genvar i = 0; i < 6; i++) begin : g_sum_a
    assign sums[i] = acc_a[48*i +: 48];
  end

  for (genvar i = 0; i < 3; i++) begin : g_sum_g
    assign sums[6 + i] = acc_g[48*i +: 48];
  end

  // registered phase flag, because it steers the 50-bit probe multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
    end else begin
      scanning <= phase_next == HALF || phase_next == TOP || phase_next == SCALE;
    end
  end

  always_comb begin
    if (phase_next == HALF) begin
      case (count_next[1:0])
        2'd1:    sum_index = 4'd3;
        2'd2:    sum_index = 4'd5;
        default: sum_index = 4'd0;
      endcase
    end else begin
      sum_index = count_next > 6'd8 ? 4'd8 : count_next[3:0];
    end
  end

  // one-hot sum select, decoded a cycle ahead like the operand selects
  logic [8:0] sum_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_select <= '0;
    end else begin
      sum_select <= 9'd1 << sum_index;
    end
  end

  always_comb begin
    sum_pick = '0;
    for (int i = 0; i < 9; i++) begin
      sum_pick = sum_pick | (sums[i] & {48{sum_select[i]}});
    end
  end

  rsm_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (scanning),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_held <= 50'(sum_pick);
  end

  // leading one and window, shared by every phase
  logic signed [49:0] probe;
  logic [49:0]        magnitude;
  logic [16:0]        shifted;

  assign probe = scanning ? sum_held : acc;
  assign magnitude = probe[49] ? ~probe : probe;
  assign shifted = window(probe, amount);

  // the magnitude is registered ahead of the leading-one search, because the probe
  // sign drives all 50 inverters and the search does not fit behind them
  logic [49:0] magnitude_held;
  logic [6:0]  probe_lead;

  always_ff @(posedge clk) begin
    magnitude_held <= magnitude;
  end

  assign probe_lead = leading_one(magnitude_held);

  // offsets and spread
  logic [4:0]         largest;
  logic signed [7:0]  offset;
  logic [4:0]         spread;

  assign largest = half[3];

  always_comb begin
    logic [3:0] pick;
    logic [3:0] pair;
    pick = (phase == TOP) ? lead_tag : count[3:0];
    if (pick > 4'd8) begin
      pick = 4'd8;
    end
    pair = sum_pair(pick);
    offset = 8'(half[pair[3:2]]) + 8'(half[pair[1:0]]);
  end

  assign spread = largest - half[k];
  assign lead_length = lead[6] ? lead[5:0] + 6'd1 : 6'd0;

  // operand sources
  logic signed [16:0] a_sources [13];
  logic signed [16:0] b_sources [28];
  logic [3:0]         a_pick;
  logic [4:0]         b_pick;

  for (genvar i = 0; i < 9; i++) begin : g_a_norm
    assign a_sources[i] = 17'(norm[i]);
  end

  assign a_sources[9] = {1'b0, reciprocal};

  for (genvar i = 0; i < 3; i++) begin : g_a_delta
    assign a_sources[10 + i] = 17'(delta[i]);
  end

  for (genvar i = 0; i < 6; i++) begin : g_b_cof
    assign b_sources[i] = 17'(norm[i]);
    assign b_sources[6 + i] = {1'b0, cof[i][15:0]};
    assign b_sources[12 + i] = cof[i][32:16];
  end

  assign b_sources[18] = numerator;

  for (genvar i = 0; i < 9; i++) begin : g_b_step
    assign b_sources[19 + i] = 17'($signed(cfg_step[16*i +: 16]));
  end

  always_comb begin
    issue_a = '0;
    for (int i = 0; i < 13; i++) begin
      issue_a = issue_a | (a_sources[i] & {17{issue_pick.a_select[i]}});
    end
  end

  always_comb begin
    issue_b = '0;
    for (int i = 0; i < 28; i++) begin
      issue_b = issue_b | (b_sources[i] & {17{issue_pick.b_select[i]}});
    end
  end

  // issue table, every product in two passes over the low 9 and high 8 bits of b
  // The table is decoded from the next count and registered with one-hot operand
  // selects, so the step counter does not reach the wide operand multiplexers.
  assign item = count_next[5:1];
  assign pass = count[0];

  // pose products start two counts late, because the third step is written back
  // only in the fifth cycle of the pose phase
  assign pose_item = item - 5'd1;

  always_comb begin
    logic [2:0] row;
    logic [1:0] column;
    logic [5:0] pair;
    next_valid = 1'b0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_negate = 1'b0;
    next_upper = 1'b0;
    next_init = INIT_ZERO;
    next_dest = TO_NONE;
    a_pick = '0;
    b_pick = '0;
    row = '0;
    column = '0;
    pair = '0;
    case (phase_next)
      PRODUCT: begin
        if (item < 5'd12) begin
          next_valid = 1'b1;
          next_first = !item[0] && !count_next[0];
          next_last = item[0] && count_next[0];
          next_negate = item[0];
          next_dest = dest_t'(4'(TO_C11) + 4'(item[4:1]));
          pair = cofactor_pair(item[3:0]);
          a_pick = 4'(pair[5:3]);
          b_pick = 5'(pair[2:0]);
        end else if (item < 5'd18) begin
          column = 2'((item - 5'd12) >> 1);
          next_valid = 1'b1;
          next_first = (item == 5'd12) && !count_next[0];
          next_upper = item[0];
          a_pick = 4'(column);
          b_pick = (item[0] ? 5'd12 : 5'd6) + 5'(column);
        end
      end
      NUMERATOR: begin
        if (item < 5'd6) begin
          column = item[2:1];
          row = adjugate(k_next, column);
          next_valid = 1'b1;
          next_first = (item == 5'd0) && !count_next[0];
          next_upper = item[0];
          a_pick = 4'd6 + 4'(column);
          b_pick = (item[0] ? 5'd12 : 5'd6) + 5'(row);
        end else if (item == 5'd10) begin
          next_valid = 1'b1;
          next_first = !count_next[0];
          next_last = count_next[0];
          next_init = INIT_ROUND;
          next_dest = dest_t'(4'(TO_D1) + 4'(k_next));
          a_pick = 4'd9;
          b_pick = 5'd18;
        end
      end
      POSE: begin
        if (count_next >= 6'd2 && pose_item < 5'd9) begin
          column = pose_item > 5'd5 ? 2'd2 : (pose_item > 5'd2 ? 2'd1 : 2'd0);
          row = 3'(pose_item - 5'd3 * 5'(column));
          next_valid = 1'b1;
          next_first = (row == 3'd0) && !count_next[0];
          next_last = (row == 3'd2) && count_next[0];
          next_init = INIT_POSE;
          next_dest = dest_t'(4'(TO_EAST) + 4'(column));
          a_pick = 4'd10 + 4'(row);
          b_pick = 5'd19 + 5'(row) * 5'd3 + 5'(column);
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_negate <= 1'b0;
      issue_upper <= 1'b0;
      issue_dest <= TO_NONE;
      issue_pick <= '0;
    end else begin
      issue_valid <= next_valid;
      issue_first <= next_first;
      issue_last <= next_last;
      issue_negate <= next_negate;
      issue_upper <= next_upper;
      issue_dest <= next_dest;
      issue_pick.init <= next_init;
      issue_pick.a_select <= next_valid ? 13'd1 << (a_pick > 4'd12 ? 4'd12 : a_pick) : 13'd0;
      issue_pick.b_select <= next_valid ? 28'd1 << (b_pick > 5'd27 ? 5'd27 : b_pick) : 28'd0;
    end
  end

  // multiplier stage 0, operands
  logic op_clk;

  rsm_clock_gate u_op_gate (
    .clk     (clk),
    .en      (issue_valid),
    .test_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_a <= issue_negate ? -issue_a : issue_a;
    op_b <= pass ? 10'($signed(issue_b[16:9])) : {1'b0, issue_b[8:0]};
    op_first <= issue_first;
    op_last <= issue_last;
    op_shift <= {issue_upper, pass};
    op_init <= issue_pick.init;
    op_dest <= issue_dest;
  end

  // multiplier stage 1, products of the low 9 and high 8 bits of a
  logic pp_clk;

  rsm_clock_gate u_pp_gate (
    .clk     (clk),
    .en      (op_valid),
    .test_en (scan_en),
    .gclk    (pp_clk)
  );

  always_ff @(posedge pp_clk) begin
    pp_low <= $signed({1'b0, op_a[8:0]}) * op_b;
    pp_high <= $signed(op_a[16:9]) * op_b;
    pp_first <= op_first;
    pp_last <= op_last;
    pp_shift <= op_shift;
    pp_init <= op_init;
    pp_dest <= op_dest;
  end

  // multiplier stage 2, shifted product
  logic               term_clk;
  logic signed [26:0] product;

  assign product = 27'(pp_low) + (27'(pp_high) <<< 9);

  rsm_clock_gate u_term_gate (
    .clk     (clk),
    .en      (pp_valid),
    .test_en (scan_en),
    .gclk    (term_clk)
  );

  always_ff @(posedge term_clk) begin
    case (pp_shift)
      2'd1:    term <= 50'(product) <<< 9;
      2'd2:    term <= 50'(product) <<< 16;
      2'd3:    term <= 50'(product) <<< 25;
      default: term <= 50'(product);
    endcase
    term_first <= pp_first;
    term_last <= pp_last;
    term_init <= pp_init;
    term_dest <= pp_dest;
  end

  // accumulator start values
  function automatic logic [49:0] initial_value(input logic [1:0] init, input dest_t dest,
                                                input logic [71:0] pose);
    logic [23:0] axis;
    case (dest)
      TO_NORTH:  axis = pose[47:24];
      TO_HEIGHT: axis = pose[71:48];
      default:   axis = pose[23:0];
    endcase
    case (init)
      INIT_POSE:  return 50'($signed({axis, 12'h800}));
      INIT_ROUND: return 50'd32768;
      default:    return '0;
    endcase
  endfunction

  // multiplier stage 3, low half of the accumulate
  // the high half adds its part of the term and the carry one cycle later, and
  // acc_low_late keeps the low half in step with it
  logic        low_clk;
  logic [24:0] low_start;
  logic [24:0] low_base;
  logic [25:0] low_sum;

  assign low_start = 25'(initial_value(term_init, term_dest, pose_in));
  assign low_base = term_first ? low_start : acc_low;
  assign low_sum = {1'b0, low_base} + {1'b0, term[24:0]};

  rsm_clock_gate u_low_gate (
    .clk     (clk),
    .en      (term_valid),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    acc_low <= low_sum[24:0];
    acc_carry <= low_sum[25];
    term_high <= term[49:25];
    high_first <= term_first;
    high_last <= term_last;
    high_init <= term_init;
    high_dest <= term_dest;
  end

  // multiplier stage 4, high half
  logic        high_clk;
  logic [24:0] high_start;
  logic [24:0] high_base;

  assign high_start = 25'(initial_value(high_init, high_dest, pose_in) >> 25);
  assign high_base = high_first ? high_start : acc_high;

  rsm_clock_gate u_high_gate (
    .clk     (clk),
    .en      (high_valid),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    acc_high <= high_base + term_high + 25'(acc_carry);
    acc_low_late <= acc_low;
  end

  assign acc = {acc_high, acc_low_late};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      pp_valid <= 1'b0;
      term_valid <= 1'b0;
      high_valid <= 1'b0;
      wb_valid <= 1'b0;
      wb_dest <= TO_NONE;
    end else begin
      op_valid <= issue_valid;
      pp_valid <= op_valid;
      term_valid <= pp_valid;
      high_valid <= term_valid;
      wb_valid <= high_valid && high_last;
      wb_dest <= high_dest;
    end
  end

  // write back
  logic signed [17:0] step_raw;
  logic signed [17:0] step_limit;
  logic signed [15:0] step_clamped;
  logic               step_over;
  logic signed [37:0] pose_raw;
  logic [23:0]        pose_sat;

  assign step_raw = acc[33:16];
  assign step_limit = cfg_step_limit[15] ? 18'sd32767 : 18'(cfg_step_limit);

  always_comb begin
    step_over = 1'b1;
    if (step_raw > step_limit) begin
      step_clamped = 16'(step_limit);
    end else if (step_raw < -step_limit) begin
      step_clamped = 16'(-step_limit);
    end else begin
      step_clamped = 16'(step_raw);
      step_over = 1'b0;
    end
  end

  assign pose_raw = acc[49:12];

  always_comb begin
    if (pose_raw[37:23] == '0 || pose_raw[37:23] == '1) begin
      pose_sat = pose_raw[23:0];
    end else begin
      pose_sat = {pose_raw[37], {23{!pose_raw[37]}}};
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_cof
    logic gclk;

    rsm_clock_gate u_gate (
      .clk     (clk),
      .en      (wb_valid && wb_dest == dest_t'(4'(TO_C11) + 4'(i))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic signed [32:0] value;

    always_ff @(posedge gclk) begin
      value <= acc[32:0];
    end

    assign cof[i] = value;
  end

  for (genvar i = 0; i < 3; i++) begin : g_delta
    logic gclk;

    rsm_clock_gate u_gate (
      .clk     (clk),
      .en      ((start && phase == IDLE) || (wb_valid && wb_dest == dest_t'(4'(TO_D1) + 4'(i)))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic signed [15:0] value;

    always_ff @(posedge gclk) begin
      value <= phase == IDLE ? 16'sd0 : step_clamped;
    end

    assign delta[i] = value;
  end

  for (genvar i = 0; i < 3; i++) begin : g_pose
    logic gclk;

    rsm_clock_gate u_gate (
      .clk     (clk),
      .en      (wb_valid && wb_dest == dest_t'(4'(TO_EAST) + 4'(i))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic [23:0] value;

    always_ff @(posedge gclk) begin
      value <= pose_sat;
    end

    assign moved[i] = value;
  end

  assign pose_out = {moved[2], moved[1], moved[0]};

  // scaled sums
  for (genvar i = 0; i < 9; i++) begin : g_norm
    logic gclk;

    rsm_clock_gate u_gate (
      .clk     (clk),
      .en      (phase == SCALE && count != 6'd0 && sum_tag == 4'(i)),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic signed [15:0] value;

    always_ff @(posedge gclk) begin
      value <= shifted[15:0];
    end

    assign norm[i] = value;
  end

  // reciprocal and numerator
  logic divide_clk;
  logic [16:0] trial;

  assign trial = {remainder, 1'b1} - {1'b0, mantissa};

  rsm_clock_gate u_divide_gate (
    .clk     (clk),
    .en      (phase == MANTISSA || phase == DIVIDE),
    .test_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (phase == MANTISSA) begin
      mantissa <= shifted[15:0];
      remainder <= 16'h7FFF;
    end else begin
      remainder <= trial[16] ? {remainder[14:0], 1'b1} : trial[15:0];
      reciprocal <= {reciprocal[14:0], !trial[16]};
    end
  end

  logic numerator_clk;
  logic signed [8:0] excess;
  logic numerator_over;

  assign excess = 9'($signed({1'b0, lead[5:0]})) - 9'(amount);
  assign numerator_over = lead[6] ? (excess > 9'sd15) : (acc[49] && amount < -8'sd16);

  rsm_clock_gate u_numerator_gate (
    .clk     (clk),
    .en      (phase == NUMERATOR && count == 6'd18),
    .test_en (scan_en),
    .gclk    (numerator_clk)
  );

  always_ff @(posedge numerator_clk) begin
    if (!numerator_over) begin
      numerator <= shifted;
    end else if (acc[49]) begin
      numerator <= 17'sh10000;
    end else begin
      numerator <= 17'sh0FFFF;
    end
  end

  // sequence
  always_comb begin
    phase_next = phase;
    count_next = count + 6'd1;
    k_next = k;
    case (phase)
      IDLE: begin
        count_next = '0;
        if (start) begin
          phase_next = HALF;
          k_next = '0;
        end
      end

      HALF: begin
        if (count == 6'd5) begin
          phase_next = TOP;
          count_next = '0;
        end
      end

      TOP: begin
        if (count == 6'd11) begin
          phase_next = SCALE;
          count_next = '0;
        end
      end

      SCALE: begin
        if (count == 6'd9) begin
          phase_next = PRODUCT;
          count_next = '0;
        end
      end

      PRODUCT: begin
        if (count == 6'd40) begin
          phase_next = MANTISSA;
          count_next = '0;
        end
      end

      MANTISSA: begin
        if (count == 6'd2) begin
          count_next = '0;
          phase_next = singular ? POSE : DIVIDE;
        end
      end

      DIVIDE: begin
        if (count == 6'd15) begin
          phase_next = NUMERATOR;
          count_next = '0;
        end
      end

      NUMERATOR: begin
        if (count == 6'd21) begin
          count_next = '0;
          k_next = k + 2'd1;
          if (k == 2'd2) begin
            phase_next = POSE;
          end
        end
      end

      POSE: begin
        if (count == 6'd24) begin
          phase_next = IDLE;
        end
      end

      default: phase_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      k <= '0;
      done <= 1'b0;
      singular <= 1'b0;
      limited <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        half[i] <= '0;
      end
      top <= '0;
      sum_tag <= '0;
      probe_tag <= '0;
      lead_tag <= '0;
      lead <= '0;
      amount <= '0;
      exponent <= '0;
    end else begin
      phase <= phase_next;
      count <= count_next;
      k <= k_next;
      done <= 1'b0;
      lead <= probe_lead;
      sum_tag <= count[3:0];
      probe_tag <= sum_tag;
      lead_tag <= probe_tag;

      if (wb_valid && (wb_dest == TO_D1 || wb_dest == TO_D2 || wb_dest == TO_D3) && step_over) begin
        limited <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            singular <= 1'b0;
            limited <= 1'b0;
            half[3] <= '0;
            top <= '0;
          end
        end

        HALF: begin
          if (count >= 6'd3) begin
            half[lead_tag[1:0]] <= lead_length[5:1];
            if (lead_length[5:1] > half[3]) begin
              half[3] <= lead_length[5:1];
            end
          end
        end

        TOP: begin
          if (count >= 6'd3 && $signed(8'(lead_length)) - offset > $signed(8'(top))) begin
            top <= 6'($signed(8'(lead_length)) - offset);
          end
        end

        SCALE: begin
          amount <= offset + 8'(top) - 8'sd15;
        end

        PRODUCT: begin
          if (count == 6'd40) begin
            singular <= acc[49] || acc == '0 || (acc[49:32] == '0 && acc[31:0] < cfg_det_floor);
          end
        end

        MANTISSA: begin
          if (count == 6'd1) begin
            exponent <= lead[5:0];
            amount <= 8'(lead[5:0]) - 8'sd15;
          end
        end

        NUMERATOR: begin
          if (count == 6'd0) begin
            amount <= 8'(exponent) - 8'(spread) - 8'sd12;
          end
        end

        POSE: begin
          if (count == 6'd24) begin
            done <= 1'b1;
          end
        end

        default: ;
      endcase
    end
  end

endmodule
