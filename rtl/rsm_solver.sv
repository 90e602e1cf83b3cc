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
  logic [4:0]  item;
  logic        pass;
  logic [1:0]  k;

  // scaled sums a11 a12 a13 a22 a23 a33 g1 g2 g3
  logic signed [15:0] norm [9];
  logic signed [32:0] cof [6];
  logic signed [15:0] delta [3];
  logic [23:0] moved [3];
  logic [4:0]  half [4];
  logic [5:0]  top;
  logic [3:0]  sum_tag;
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
  logic               issue_valid;
  logic               issue_first;
  logic               issue_last;
  logic               issue_negate;
  logic               issue_upper;
  logic [1:0]         issue_init;
  dest_t              issue_dest;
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
  logic signed [26:0] pp;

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
  logic signed [49:0] sum_held;
  logic               scanning;
  logic               sum_clk;

  for (genvar i = 0; i < 6; i++) begin : g_sum_a
    assign sums[i] = acc_a[48*i +: 48];
  end

  for (genvar i = 0; i < 3; i++) begin : g_sum_g
    assign sums[6 + i] = acc_g[48*i +: 48];
  end

  assign scanning = phase == HALF || phase == TOP || phase == SCALE;

  always_comb begin
    if (phase == HALF) begin
      case (count[1:0])
        2'd1:    sum_index = 4'd3;
        2'd2:    sum_index = 4'd5;
        default: sum_index = 4'd0;
      endcase
    end else begin
      sum_index = count > 6'd8 ? 4'd8 : count[3:0];
    end
  end

  rsm_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (scanning),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_held <= 50'(sums[sum_index]);
  end

  // leading one and window, shared by every phase
  logic signed [49:0] probe;
  logic [6:0]         probe_lead;
  logic [16:0]        shifted;

  assign probe = scanning ? sum_held : acc;
  assign probe_lead = leading_one(probe[49] ? ~probe : probe);
  assign shifted = window(probe, amount);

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

  assign issue_a = a_sources[a_pick > 4'd12 ? 4'd12 : a_pick];
  assign issue_b = b_sources[b_pick > 5'd27 ? 5'd27 : b_pick];

  // issue table, every product in two passes over the low 9 and high 8 bits of b
  assign item = count[5:1];
  assign pass = count[0];

  always_comb begin
    logic [2:0] row;
    logic [1:0] column;
    logic [5:0] pair;
    issue_valid = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_negate = 1'b0;
    issue_upper = 1'b0;
    issue_init = INIT_ZERO;
    issue_dest = TO_NONE;
    a_pick = '0;
    b_pick = '0;
    row = '0;
    column = '0;
    pair = '0;
    case (phase)
      PRODUCT: begin
        if (item < 5'd12) begin
          issue_valid = 1'b1;
          issue_first = !item[0] && !pass;
          issue_last = item[0] && pass;
          issue_negate = item[0];
          issue_dest = dest_t'(4'(TO_C11) + 4'(item[4:1]));
          pair = cofactor_pair(item[3:0]);
          a_pick = 4'(pair[5:3]);
          b_pick = 5'(pair[2:0]);
        end else if (item < 5'd18) begin
          column = 2'((item - 5'd12) >> 1);
          issue_valid = 1'b1;
          issue_first = (item == 5'd12) && !pass;
          issue_upper = item[0];
          a_pick = 4'(column);
          b_pick = (item[0] ? 5'd12 : 5'd6) + 5'(column);
        end
      end
      NUMERATOR: begin
        if (item < 5'd6) begin
          column = item[2:1];
          row = adjugate(k, column);
          issue_valid = 1'b1;
          issue_first = (item == 5'd0) && !pass;
          issue_upper = item[0];
          a_pick = 4'd6 + 4'(column);
          b_pick = (item[0] ? 5'd12 : 5'd6) + 5'(row);
        end else if (item == 5'd8) begin
          issue_valid = 1'b1;
          issue_first = !pass;
          issue_last = pass;
          issue_init = INIT_ROUND;
          issue_dest = dest_t'(4'(TO_D1) + 4'(k));
          a_pick = 4'd9;
          b_pick = 5'd18;
        end
      end
      POSE: begin
        if (item < 5'd9) begin
          column = item > 5'd5 ? 2'd2 : (item > 5'd2 ? 2'd1 : 2'd0);
          row = 3'(item - 5'd3 * 5'(column));
          issue_valid = 1'b1;
          issue_first = (row == 3'd0) && !pass;
          issue_last = (row == 3'd2) && pass;
          issue_init = INIT_POSE;
          issue_dest = dest_t'(4'(TO_EAST) + 4'(column));
          a_pick = 4'd10 + 4'(row);
          b_pick = 5'd19 + 5'(row) * 5'd3 + 5'(column);
        end
      end
      default: ;
    endcase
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
    op_init <= issue_init;
    op_dest <= issue_dest;
  end

  // multiplier stage 1, product
  logic pp_clk;

  rsm_clock_gate u_pp_gate (
    .clk     (clk),
    .en      (op_valid),
    .test_en (scan_en),
    .gclk    (pp_clk)
  );

  always_ff @(posedge pp_clk) begin
    pp <= op_a * op_b;
    pp_first <= op_first;
    pp_last <= op_last;
    pp_shift <= op_shift;
    pp_init <= op_init;
    pp_dest <= op_dest;
  end

  // multiplier stage 2, accumulate
  logic               acc_clk;
  logic signed [49:0] base;
  logic signed [49:0] term;
  logic [23:0]        pose_axis;

  always_comb begin
    case (pp_dest)
      TO_NORTH:  pose_axis = pose_in[47:24];
      TO_HEIGHT: pose_axis = pose_in[71:48];
      default:   pose_axis = pose_in[23:0];
    endcase
  end

  always_comb begin
    if (!pp_first) begin
      base = acc;
    end else if (pp_init == INIT_POSE) begin
      base = 50'($signed({pose_axis, 12'h800}));
    end else if (pp_init == INIT_ROUND) begin
      base = 50'sd32768;
    end else begin
      base = '0;
    end
  end

  always_comb begin
    case (pp_shift)
      2'd1:    term = 50'(pp) <<< 9;
      2'd2:    term = 50'(pp) <<< 16;
      2'd3:    term = 50'(pp) <<< 25;
      default: term = 50'(pp);
    endcase
  end

  rsm_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (pp_valid),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= base + term;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      pp_valid <= 1'b0;
      wb_valid <= 1'b0;
      wb_dest <= TO_NONE;
    end else begin
      op_valid <= issue_valid;
      pp_valid <= op_valid;
      wb_valid <= pp_valid && pp_last;
      wb_dest <= pp_dest;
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
    .en      (phase == NUMERATOR && count == 6'd15),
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
      lead_tag <= '0;
      lead <= '0;
      amount <= '0;
      exponent <= '0;
    end else begin
      done <= 1'b0;
      lead <= probe_lead;
      sum_tag <= count[3:0];
      lead_tag <= sum_tag;
      count <= count + 6'd1;

      if (wb_valid && (wb_dest == TO_D1 || wb_dest == TO_D2 || wb_dest == TO_D3) && step_over) begin
        limited <= 1'b1;
      end

      case (phase)
        IDLE: begin
          count <= '0;
          if (start) begin
            phase <= HALF;
            k <= '0;
            singular <= 1'b0;
            limited <= 1'b0;
            half[3] <= '0;
            top <= '0;
          end
        end

        HALF: begin
          if (count >= 6'd2) begin
            half[lead_tag[1:0]] <= lead_length[5:1];
            if (lead_length[5:1] > half[3]) begin
              half[3] <= lead_length[5:1];
            end
          end
          if (count == 6'd4) begin
            phase <= TOP;
            count <= '0;
          end
        end

        TOP: begin
          if (count >= 6'd2 && $signed(8'(lead_length)) - offset > $signed(8'(top))) begin
            top <= 6'($signed(8'(lead_length)) - offset);
          end
          if (count == 6'd10) begin
            phase <= SCALE;
            count <= '0;
          end
        end

        SCALE: begin
          amount <= offset + 8'(top) - 8'sd15;
          if (count == 6'd9) begin
            phase <= PRODUCT;
            count <= '0;
          end
        end

        PRODUCT: begin
          if (count == 6'd38) begin
            singular <= acc[49] || acc == '0 || (acc[49:32] == '0 && acc[31:0] < cfg_det_floor);
            phase <= MANTISSA;
            count <= '0;
          end
        end

        MANTISSA: begin
          if (count == 6'd0) begin
            exponent <= lead[5:0];
            amount <= 8'(lead[5:0]) - 8'sd15;
          end
          if (count == 6'd1) begin
            count <= '0;
            if (singular) begin
              phase <= POSE;
            end else begin
              phase <= DIVIDE;
            end
          end
        end

        DIVIDE: begin
          if (count == 6'd15) begin
            phase <= NUMERATOR;
            count <= '0;
          end
        end

        NUMERATOR: begin
          if (count == 6'd0) begin
            amount <= 8'(exponent) - 8'(spread) - 8'sd12;
          end
          if (count == 6'd17) begin
            count <= '0;
            k <= k + 2'd1;
            if (k == 2'd2) begin
              phase <= POSE;
            end
          end
        end

        POSE: begin
          if (count == 6'd20) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

endmodule
