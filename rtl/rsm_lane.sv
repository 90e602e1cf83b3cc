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

  output logic [3:0]   upd_valid,
  output logic [35:0]  upd_addr,
  output logic [31:0]  upd_inc,
  output logic [1:0]   upd_hyp
);

  localparam int WALKS = 4 / LANES;
  localparam int LAST = 12;
  localparam int WALK_BITS = (WALKS > 1) ? $clog2(WALKS) : 1;

  // fill sequence and post valids
  logic            fill_active;
  logic [1:0]      fill_walk;
  logic [5:1]      filling;
  logic [LAST-1:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_walk <= 2'd0;
      filling <= '0;
      valid <= '0;
    end else begin
      if (start) begin
        fill_active <= 1'b1;
        fill_walk <= 2'd0;
      end else if (fill_active) begin
        fill_active <= (32'(fill_walk) != WALKS - 1);
        fill_walk <= fill_walk + 2'd1;
      end
      filling <= {filling[4:1], fill_active};
      valid <= {valid[LAST-2:1], post_valid};
    end
  end

  // datapath clock
  logic gclk;

  rsm_clock_gate u_gate (
    .clk     (clk),
    .en      (start || fill_active || (|filling) || post_valid || (|valid)),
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

  // step of each served hypothesis, formed once per run
  logic [1:0]  fill_hypothesis;
  logic [47:0] fill_step1;
  logic [47:0] fill_step2;
  logic [14:0] fill_magnitude;
  logic [2:0]  fill_shift;
  logic [2:0]  fill_shift2;
  logic [1:0]  fill_walk1;
  logic [1:0]  fill_walk2;
  logic [1:0]  fill_walk3;

  assign fill_hypothesis = 2'(WALKS * INDEX + 32'(fill_walk));
  assign fill_magnitude = (fill_step1[14:0] ^ {15{fill_step1[15]}}) | (fill_step1[30:16] ^ {15{fill_step1[31]}}) | (fill_step1[46:32] ^ {15{fill_step1[47]}});

  always_comb begin
    fill_shift = 3'd0;
    for (int n = 9; n < 15; n++) begin
      if (fill_magnitude[n]) begin
        fill_shift = 3'(n - 8);
      end
    end
  end

  always_ff @(posedge gclk) begin
    fill_step1 <= (fill_hypothesis == 2'd0) ? 48'd0 : cfg_step[48*(32'(fill_hypothesis)-1) +: 48];
    fill_walk1 <= fill_walk;
    fill_step2 <= fill_step1;
    fill_shift2 <= fill_shift;
    fill_walk2 <= fill_walk1;
    fill_walk3 <= fill_walk2;
  end

  // step mantissas and velocity terms by walk
  logic signed [25:0] projection3_next;
  logic [1:0]         walk [1:3];
  logic [29:0]        table_mantissa [WALKS];
  logic [2:0]         table_shift [WALKS];
  logic signed [25:0] vs_term [WALKS];

  for (genvar n = 0; n < WALKS; n++) begin : g_walk
    logic table_clk;
    logic term_clk;

    rsm_clock_gate u_table_gate (
      .clk     (clk),
      .en      (filling[2] && (fill_walk2 == 2'(n))),
      .test_en (scan_en),
      .gclk    (table_clk)
    );

    rsm_clock_gate u_term_gate (
      .clk     (clk),
      .en      (filling[5] && (walk[2] == 2'(n))),
      .test_en (scan_en),
      .gclk    (term_clk)
    );

    logic [29:0]        mantissa;
    logic [2:0]         shift_value;
    logic signed [25:0] term;

    always_ff @(posedge table_clk) begin
      mantissa <= {10'($signed(fill_step2[47:32]) >>> fill_shift2), 10'($signed(fill_step2[31:16]) >>> fill_shift2), 10'($signed(fill_step2[15:0]) >>> fill_shift2)};
      shift_value <= fill_shift2;
    end

    always_ff @(posedge term_clk) begin
      term <= projection3_next;
    end

    assign table_mantissa[n] = mantissa;
    assign table_shift[n] = shift_value;
    assign vs_term[n] = term;
  end

  // operands of the projection, the velocity during the fill
  logic [1:0]         walk_select;
  logic signed [11:0] operand_x1;
  logic signed [11:0] operand_y1;
  logic signed [11:0] operand_z1;
  logic signed [9:0]  step_x1;
  logic signed [9:0]  step_y1;
  logic signed [9:0]  step_z1;
  logic [2:0]         shift [1:6];
  logic [1:0]         hyp [1:LAST-1];
  logic [7:0]         weight [1:8];
  logic [18:0]        range [1:3];
  logic signed [17:0] doppler [1:6];
  logic [11:0]        inverse [1:5];

  assign walk_select = filling[3] ? fill_walk3 : post_walk;

  always_ff @(posedge gclk) begin
    operand_x1 <= filling[3] ? $signed(vel[15:4]) : post_ux;
    operand_y1 <= filling[3] ? $signed(vel[31:20]) : post_uy;
    operand_z1 <= filling[3] ? $signed(vel[47:36]) : post_uz;
    step_x1 <= table_mantissa[walk_select[WALK_BITS-1:0]][9:0];
    step_y1 <= table_mantissa[walk_select[WALK_BITS-1:0]][19:10];
    step_z1 <= table_mantissa[walk_select[WALK_BITS-1:0]][29:20];
    shift[1] <= table_shift[walk_select[WALK_BITS-1:0]];
    walk[1] <= walk_select;
    hyp[1] <= 2'(WALKS * INDEX + 32'(post_walk));
    weight[1] <= post_weight;
    range[1] <= post_range;
    doppler[1] <= post_doppler;
    inverse[1] <= post_inverse;
    for (int n = 2; n <= 3; n++) begin
      walk[n] <= walk[n-1];
      range[n] <= range[n-1];
    end
    for (int n = 2; n < LAST; n++) begin
      hyp[n] <= hyp[n-1];
    end
    for (int n = 2; n <= 6; n++) begin
      shift[n] <= shift[n-1];
      doppler[n] <= doppler[n-1];
    end
    for (int n = 2; n <= 8; n++) begin
      weight[n] <= weight[n-1];
    end
    for (int n = 2; n <= 5; n++) begin
      inverse[n] <= inverse[n-1];
    end
  end

  // projection on the step
  logic signed [21:0] product_x2;
  logic signed [21:0] product_y2;
  logic signed [21:0] product_z2;
  logic signed [25:0] projection3;

  assign projection3_next = 26'(product_x2) + 26'(product_y2) + 26'(product_z2);

  always_ff @(posedge gclk) begin
    product_x2 <= operand_x1 * step_x1;
    product_y2 <= operand_y1 * step_y1;
    product_z2 <= operand_z1 * step_z1;
    projection3 <= projection3_next;
  end

  // moved range, doppler numerator product and velocity term
  logic signed [25:0] base4;
  logic signed [25:0] moved4;
  logic signed [23:0] doppler_shift4;
  logic signed [25:0] vs_select4;

  always_ff @(posedge gclk) begin
    base4 <= $signed({3'd0, range[3], 3'd0}) - $signed({3'd0, cfg_range_min, 3'd0});
    moved4 <= projection3 >>> (4'd10 - 4'(shift[3]));
    doppler_shift4 <= $signed(doppler[3][17:6]) * $signed(projection3[21:10]);
    vs_select4 <= vs_term[walk[3][WALK_BITS-1:0]];
  end

  // range offset and doppler numerator
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] offset;
  logic signed [28:0] numerator;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] numerator_shifted;
  logic signed [23:0] offset5;
  logic signed [11:0] numerator5;

  assign offset = base4 - moved4;
  assign numerator = (29'(doppler_shift4) <<< 2) - 29'(vs_select4);
  assign numerator_shifted = numerator[28:10];

  always_ff @(posedge gclk) begin
    if (offset > 26'sd8388607) begin
      offset5 <= 24'sd8388607;
    end else if (offset < -26'sd8388608) begin
      offset5 <= -24'sd8388608;
    end else begin
      offset5 <= offset[23:0];
    end
    if (numerator_shifted > 19'sd2047) begin
      numerator5 <= 12'sd2047;
    end else if (numerator_shifted < -19'sd2048) begin
      numerator5 <= -12'sd2048;
    end else begin
      numerator5 <= numerator_shifted[11:0];
    end
  end

  // range offset in bin units and doppler correction product
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] offset_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0] reduced6;
  logic signed [24:0] correction6;

  assign offset_shifted = offset5 >>> cfg_range_scale[15:12];

  always_ff @(posedge gclk) begin
    if (offset_shifted > 24'sd16383) begin
      reduced6 <= 15'sd16383;
    end else if (offset_shifted < -24'sd16384) begin
      reduced6 <= -15'sd16384;
    end else begin
      reduced6 <= offset_shifted[14:0];
    end
    correction6 <= numerator5 * $signed({1'b0, inverse[5]});
  end

  // range position and moved doppler
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] position7;
  logic signed [24:0] correction;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] moved7;

  assign correction = correction6 >>> (4'd14 - 4'(shift[6]));

  always_ff @(posedge gclk) begin
    position7 <= reduced6 * $signed({2'b01, cfg_range_scale[10:0]});
    moved7 <= 20'(doppler[6]) + 20'(correction) - 20'($signed(cfg_doppler_min));
  end

  // range split and doppler offset in bin units
  logic signed [7:0]  bin;
  logic [7:0]         fraction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        high_product;
  logic signed [22:0] fine;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]         bin8;
  logic               low_ok8;
  logic               high_ok8;
  logic [7:0]         high8;
  logic signed [12:0] fine8;
  logic               fine_ok8;

  assign bin = position7[27:20];
  assign fraction = position7[19:12];
  assign high_product = weight[7] * fraction;
  assign fine = $signed({moved7, 3'd0}) >>> cfg_doppler_scale[15:12];

  always_ff @(posedge gclk) begin
    bin8 <= bin[4:0];
    low_ok8 <= (bin >= 8'sd0) && (bin <= 8'sd31);
    high_ok8 <= (bin >= -8'sd1) && (bin <= 8'sd30);
    high8 <= high_product[15:8];
    fine8 <= fine[12:0];
    fine_ok8 <= (fine <= 23'sd4095) && (fine >= -23'sd4096);
  end

  // low share
  logic signed [12:0] fine9;
  logic               fine_ok9;
  logic [4:0]         bin9;
  logic               low_ok9;
  logic               high_ok9;
  logic [7:0]         low9;
  logic [7:0]         high9;

  always_ff @(posedge gclk) begin
    fine9 <= fine8;
    fine_ok9 <= fine_ok8;
    bin9 <= bin8;
    low_ok9 <= low_ok8;
    high_ok9 <= high_ok8;
    low9 <= weight[8] - high8;
    high9 <= high8;
  end

  // doppler position
  logic signed [25:0] doppler_position10;
  logic               fine_ok10;
  logic [4:0]         bin10;
  logic               low_ok10;
  logic               high_ok10;
  logic [7:0]         low10;
  logic [7:0]         high10;

  always_ff @(posedge gclk) begin
    doppler_position10 <= fine9 * $signed({2'b01, cfg_doppler_scale[10:0]});
    fine_ok10 <= fine_ok9;
    bin10 <= bin9;
    low_ok10 <= low_ok9;
    high_ok10 <= high_ok9;
    low10 <= low9;
    high10 <= high9;
  end

  // doppler split
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       low_product;
  logic [15:0]       high_upper_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]        doppler_fraction;
  logic signed [6:0] dbin11;
  logic              fine_ok11;
  logic [4:0]        bin11;
  logic              low_ok11;
  logic              high_ok11;
  logic [7:0]        low11;
  logic [7:0]        high11;
  logic [7:0]        low_upper11;
  logic [7:0]        high_upper11;

  assign doppler_fraction = doppler_position10[17:10];
  assign low_product = low10 * doppler_fraction;
  assign high_upper_product = high10 * doppler_fraction;

  always_ff @(posedge gclk) begin
    dbin11 <= doppler_position10[24:18];
    fine_ok11 <= fine_ok10;
    bin11 <= bin10;
    low_ok11 <= low_ok10;
    high_ok11 <= high_ok10;
    low11 <= low10;
    high11 <= high10;
    low_upper11 <= low_product[15:8];
    high_upper11 <= high_upper_product[15:8];
  end

  // bank updates, slot 2 pd + pr takes the share whose doppler bin has parity pd and range bin parity pr
  logic       dlow_ok;
  logic       dhigh_ok;
  logic [4:0] row_low;
  logic [4:0] row_high;
  logic [3:0] word_low;
  logic [3:0] word_high;
  logic [7:0] share [4];
  logic [3:0] share_ok;
  logic [8:0] share_addr [4];
  logic [1:0] pick [4];

  assign dlow_ok = fine_ok11 && (dbin11 >= 7'sd0) && (dbin11 <= 7'sd31);
  assign dhigh_ok = fine_ok11 && (dbin11 >= -7'sd1) && (dbin11 <= 7'sd30);
  assign row_low = dbin11[4:0];
  assign row_high = dbin11[4:0] + 5'd1;
  assign word_low = bin11[4:1];
  assign word_high = bin11[4:1] + {3'd0, bin11[0]};

  // share n: range bin r + n[0], doppler bin d + n[1]
  assign share[0] = low11 - low_upper11;
  assign share[1] = high11 - high_upper11;
  assign share[2] = low_upper11;
  assign share[3] = high_upper11;
  assign share_ok[0] = low_ok11 && dlow_ok && (share[0] != 8'd0);
  assign share_ok[1] = high_ok11 && dlow_ok && (share[1] != 8'd0);
  assign share_ok[2] = low_ok11 && dhigh_ok && (share[2] != 8'd0);
  assign share_ok[3] = high_ok11 && dhigh_ok && (share[3] != 8'd0);
  assign share_addr[0] = {row_low, word_low};
  assign share_addr[1] = {row_low, word_high};
  assign share_addr[2] = {row_high, word_low};
  assign share_addr[3] = {row_high, word_high};

  for (genvar n = 0; n < 4; n++) begin : g_slot
    assign pick[n] = 2'(n) ^ {dbin11[0], bin11[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 4'b0000;
    end else if (!valid[LAST-1]) begin
      upd_valid <= 4'b0000;
    end else begin
      for (int n = 0; n < 4; n++) begin
        upd_valid[n] <= share_ok[pick[n]];
      end
    end
  end

  always_ff @(posedge gclk) begin
    upd_hyp <= hyp[LAST-1];
    for (int n = 0; n < 4; n++) begin
      upd_addr[9*n +: 9] <= share_addr[pick[n]];
      upd_inc[8*n +: 8] <= share[pick[n]];
    end
  end

endmodule
