module rsm_lane #(
  parameter int LANES = 2,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  vel,
  input  logic [143:0] cfg_step,
  input  logic [19:0]  cfg_range_min,
  input  logic [15:0]  cfg_range_scale,
  input  logic [17:0]  cfg_doppler_min,
  input  logic [15:0]  cfg_doppler_scale,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         post_valid,
  input  logic [94:0]  post_data,

  output logic [1:0]   upd_valid,
  output logic [17:0]  upd_addr,
  output logic [15:0]  upd_inc,
  output logic [1:0]   upd_hyp
);

  localparam int WALKS = 4 / LANES;
  localparam int LAST = 9;
  localparam int WALK_BITS = (WALKS > 1) ? $clog2(WALKS) : 1;

  // velocity term sequence
  logic       vs_active;
  logic [1:0] vs_walk;
  logic [LAST-1:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vs_active <= 1'b0;
      vs_walk <= 2'd0;
      valid <= '0;
    end else begin
      if (start) begin
        vs_active <= 1'b1;
        vs_walk <= 2'd0;
      end else if (vs_active) begin
        vs_active <= (32'(vs_walk) != WALKS - 1);
        vs_walk <= vs_walk + 2'd1;
      end
      valid <= {valid[LAST-2:1], post_valid};
    end
  end

  // datapath clock
  logic gclk;

  rsm_clock_gate u_gate (
    .clk     (clk),
    .en      (start || vs_active || post_valid || (|valid)),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // post fields
  logic [1:0]         post_walk;
  logic [7:0]         post_weight;
  logic [18:0]        post_range;
  logic signed [17:0] post_doppler;
  logic signed [11:0] post_ux;
  logic signed [11:0] post_uy;
  logic signed [11:0] post_uz;
  logic [11:0]        post_inverse;

  assign post_walk = post_data[1:0];
  assign post_weight = post_data[9:2];
  assign post_range = post_data[28:10];
  assign post_doppler = post_data[46:29];
  assign post_ux = post_data[58:47];
  assign post_uy = post_data[70:59];
  assign post_uz = post_data[82:71];
  assign post_inverse = post_data[94:83];

  // step of the hypothesis, scaled to 10 bits
  logic [1:0]         walk_in;
  logic [1:0]         hypothesis;
  logic [47:0]        step;
  logic [14:0]        step_magnitude;
  logic [2:0]         step_shift;

  assign walk_in = vs_active ? vs_walk : post_walk;
  assign hypothesis = 2'(INDEX + LANES * 32'(walk_in));
  assign step = (hypothesis == 2'd0) ? 48'd0 : cfg_step[48*(32'(hypothesis)-1) +: 48];
  assign step_magnitude = (step[14:0] ^ {15{step[15]}}) | (step[30:16] ^ {15{step[31]}}) | (step[46:32] ^ {15{step[47]}});

  always_comb begin
    step_shift = 3'd0;
    for (int n = 9; n < 15; n++) begin
      if (step_magnitude[n]) begin
        step_shift = 3'(n - 8);
      end
    end
  end

  // operands of the projection
  logic signed [11:0] operand_x1;
  logic signed [11:0] operand_y1;
  logic signed [11:0] operand_z1;
  logic signed [9:0]  step_x1;
  logic signed [9:0]  step_y1;
  logic signed [9:0]  step_z1;
  logic [2:0]         shift [1:5];
  logic               vs_tag1;
  logic [1:0]         walk [1:LAST-1];
  logic [1:0]         hyp [1:LAST-1];
  logic [7:0]         weight [1:6];
  logic [18:0]        range [1:2];
  logic signed [17:0] doppler [1:5];
  logic [11:0]        inverse [1:4];

  always_ff @(posedge gclk) begin
    operand_x1 <= vs_active ? $signed(vel[15:4]) : post_ux;
    operand_y1 <= vs_active ? $signed(vel[31:20]) : post_uy;
    operand_z1 <= vs_active ? $signed(vel[47:36]) : post_uz;
    step_x1 <= 10'($signed(step[15:0]) >>> step_shift);
    step_y1 <= 10'($signed(step[31:16]) >>> step_shift);
    step_z1 <= 10'($signed(step[47:32]) >>> step_shift);
    shift[1] <= step_shift;
    vs_tag1 <= vs_active;
    walk[1] <= walk_in;
    hyp[1] <= hypothesis;
    weight[1] <= post_weight;
    range[1] <= post_range;
    doppler[1] <= post_doppler;
    inverse[1] <= post_inverse;
    for (int n = 2; n < LAST; n++) begin
      walk[n] <= walk[n-1];
      hyp[n] <= hyp[n-1];
    end
    for (int n = 2; n <= 5; n++) begin
      shift[n] <= shift[n-1];
      doppler[n] <= doppler[n-1];
    end
    for (int n = 2; n <= 6; n++) begin
      weight[n] <= weight[n-1];
    end
    for (int n = 2; n <= 4; n++) begin
      inverse[n] <= inverse[n-1];
    end
    range[2] <= range[1];
  end

  // projection on the step, and velocity terms during the fill
  logic signed [25:0] projection;
  logic signed [25:0] projection2;
  logic signed [25:0] vs_term [WALKS];

  assign projection = 26'(operand_x1 * step_x1) + 26'(operand_y1 * step_y1) + 26'(operand_z1 * step_z1);

  always_ff @(posedge gclk) begin
    if (vs_tag1) begin
      vs_term[walk[1][WALK_BITS-1:0]] <= projection;
    end
    projection2 <= projection;
  end

  // moved range and doppler numerator product
  logic signed [25:0] moved;
  logic signed [25:0] offset;
  logic signed [23:0] offset3;
  logic signed [23:0] doppler_shift3;

  assign moved = projection2 >>> (4'd10 - 4'(shift[2]));
  assign offset = $signed({3'd0, range[2], 3'd0}) - $signed({3'd0, cfg_range_min, 3'd0}) - moved;

  always_ff @(posedge gclk) begin
    if (offset > 26'sd8388607) begin
      offset3 <= 24'sd8388607;
    end else if (offset < -26'sd8388608) begin
      offset3 <= -24'sd8388608;
    end else begin
      offset3 <= offset[23:0];
    end
    doppler_shift3 <= $signed(doppler[2][17:6]) * $signed(projection2[21:10]);
  end

  // range offset in bin units and doppler numerator
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] offset_shifted;
  logic signed [28:0] numerator;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] numerator_shifted;
  logic signed [14:0] reduced4;
  logic signed [11:0] numerator4;

  assign offset_shifted = offset3 >>> cfg_range_scale[15:12];
  assign numerator = (29'(doppler_shift3) <<< 2) - 29'(vs_term[walk[3][WALK_BITS-1:0]]);
  assign numerator_shifted = numerator[28:10];

  always_ff @(posedge gclk) begin
    if (offset_shifted > 24'sd16383) begin
      reduced4 <= 15'sd16383;
    end else if (offset_shifted < -24'sd16384) begin
      reduced4 <= -15'sd16384;
    end else begin
      reduced4 <= offset_shifted[14:0];
    end
    if (numerator_shifted > 19'sd2047) begin
      numerator4 <= 12'sd2047;
    end else if (numerator_shifted < -19'sd2048) begin
      numerator4 <= -12'sd2048;
    end else begin
      numerator4 <= numerator_shifted[11:0];
    end
  end

  // range position and doppler correction products
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] position5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [24:0] correction5;

  always_ff @(posedge gclk) begin
    position5 <= reduced4 * $signed({2'b01, cfg_range_scale[10:0]});
    correction5 <= numerator4 * $signed({1'b0, inverse[4]});
  end

  // range split and moved doppler
  logic signed [7:0]  bin;
  logic [7:0]         fraction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        high_product;
  logic signed [24:0] correction;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] moved6;
  logic [4:0]         bin6;
  logic               low_ok6;
  logic               high_ok6;
  logic [7:0]         high6;

  assign bin = position5[27:20];
  assign fraction = position5[19:12];
  assign correction = correction5 >>> (4'd14 - 4'(shift[5]));
  assign high_product = weight[5] * fraction;

  always_ff @(posedge gclk) begin
    moved6 <= 20'(doppler[5]) + 20'(correction) - 20'($signed(cfg_doppler_min));
    bin6 <= bin[4:0];
    low_ok6 <= (bin >= 8'sd0) && (bin <= 8'sd31);
    high_ok6 <= (bin >= -8'sd1) && (bin <= 8'sd30);
    high6 <= high_product[15:8];
  end

  // doppler offset in bin units
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] coarse;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  coarse7;
  logic        doppler_ok7;
  logic [4:0]  bin7;
  logic        low_ok7;
  logic        high_ok7;
  logic [7:0]  low7;
  logic [7:0]  high7;

  assign coarse = moved6[19:0] >> cfg_doppler_scale[15:12];

  always_ff @(posedge gclk) begin
    coarse7 <= coarse[8:0];
    doppler_ok7 <= !moved6[19] && (coarse[19:9] == 11'd0);
    bin7 <= bin6;
    low_ok7 <= low_ok6 && (weight[6] != high6);
    high_ok7 <= high_ok6 && (high6 != 8'd0);
    low7 <= weight[6] - high6;
    high7 <= high6;
  end

  // doppler bin
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] doppler_position8;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        doppler_ok8;
  logic [4:0]  bin8;
  logic        low_ok8;
  logic        high_ok8;
  logic [7:0]  low8;
  logic [7:0]  high8;

  always_ff @(posedge gclk) begin
    doppler_position8 <= coarse7 * {1'b1, cfg_doppler_scale[10:0]};
    doppler_ok8 <= doppler_ok7;
    bin8 <= bin7;
    low_ok8 <= low_ok7;
    high_ok8 <= high_ok7;
    low8 <= low7;
    high8 <= high7;
  end

  // bank updates
  logic       in_map;
  logic [3:0] word_low;
  logic [3:0] word_high;

  assign in_map = doppler_ok8 && (doppler_position8[20] == 1'b0);
  assign word_low = bin8[4:1];
  assign word_high = bin8[4:1] + {3'd0, bin8[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 2'b00;
    end else if (!valid[LAST-1] || !in_map) begin
      upd_valid <= 2'b00;
    end else if (bin8[0]) begin
      upd_valid <= {low_ok8, high_ok8};
    end else begin
      upd_valid <= {high_ok8, low_ok8};
    end
  end

  always_ff @(posedge gclk) begin
    upd_hyp <= hyp[LAST-1];
    if (bin8[0]) begin
      upd_addr <= {doppler_position8[19:15], word_low, doppler_position8[19:15], word_high};
      upd_inc <= {low8, high8};
    end else begin
      upd_addr <= {doppler_position8[19:15], word_low, doppler_position8[19:15], word_low};
      upd_inc <= {high8, low8};
    end
  end

endmodule
