module rsm_geometry #(
  parameter int WALKS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [23:0]  cfg_tile_x0,
  input  logic [23:0]  cfg_tile_y0,
  input  logic [15:0]  cfg_spacing,

  input  logic         bs_wr_en,
  input  logic [5:0]   bs_wr_addr,
  input  logic [7:0]   bs_wr_data,

  input  logic         start,
  input  logic [71:0]  pose,
  input  logic [47:0]  vel,
  output logic         busy,

  output logic         rd_en,
  output logic [9:0]   rd_addr,
  input  logic [63:0]  rd_data,

  output logic         post_valid,
  output logic [94:0]  post_data
);

  localparam int POSTS = 4096 * WALKS;
  localparam int LAST = 13;

  // walk control
  logic        accept;
  logic [14:0] tick;
  logic [14:0] tick_next;
  logic        reading;
  logic [LAST:1] valid;
  logic [LAST:1] last;

  assign accept = start && !busy;
  assign tick_next = accept ? 15'd0 : tick + 15'd1;
  assign reading = (tick_next < 15'(POSTS)) && ((tick_next[1:0] == 2'd0) || ((tick_next[1:0] == 2'd1) && (tick_next[11:2] < 10'd1008)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tick <= 15'd0;
      rd_en <= 1'b0;
      valid <= '0;
      last <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (valid[LAST] && last[LAST]) begin
        busy <= 1'b0;
      end
      if (accept || busy) begin
        tick <= tick_next;
      end
      rd_en <= (accept || busy) && reading;
      valid <= {valid[LAST-1:1], busy && (tick >= 15'd5) && (tick < 15'(POSTS + 5))};
      last <= {last[LAST-1:1], busy && (tick == 15'(POSTS + 4))};
    end
  end

  assign post_valid = valid[LAST];

  // datapath clock
  logic gclk;

  rsm_clock_gate u_gate (
    .clk     (clk),
    .en      (busy || start),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    rd_addr <= (tick_next[1:0] == 2'd0) ? tick_next[11:2] : tick_next[11:2] + 10'd16;
  end

  // tile words
  logic [63:0] word_ahead;
  logic [63:0] word_post;
  logic [63:0] word_north;

  always_ff @(posedge gclk) begin
    if (tick[1:0] == 2'd3) begin
      word_ahead <= rd_data;
    end
    if (tick[1:0] == 2'd0) begin
      word_post <= word_ahead;
      word_north <= rd_data;
    end
  end

  // post select
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] post;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  slot;
  logic [5:0]  col;
  logic [5:0]  row;
  logic [15:0] h_sel;
  logic [15:0] h_east_sel;
  logic [15:0] h_north_sel;

  assign post = tick - 15'd5;
  assign slot = post[1:0];
  assign col = post[5:0];
  assign row = post[11:6];
  assign h_sel = word_post[16*slot +: 16];

  always_comb begin
    if (col == 6'd63) begin
      h_east_sel = h_sel;
    end else if (slot == 2'd3) begin
      h_east_sel = word_ahead[15:0];
    end else begin
      h_east_sel = word_post[16*(32'(slot)+1) +: 16];
    end
    h_north_sel = (row == 6'd63) ? h_sel : word_north[16*slot +: 16];
  end

  logic [1:0]  walk [1:12];
  logic [15:0] h1;
  logic [15:0] h1_east;
  logic [15:0] h1_north;
  logic        first_col1;
  logic        first_row1;

  always_ff @(posedge gclk) begin
    walk[1] <= post[13:12];
    h1 <= h_sel;
    h1_east <= h_east_sel;
    h1_north <= h_north_sel;
    first_col1 <= (col == 6'd0);
    first_row1 <= (row == 6'd0);
    for (int n = 2; n <= 12; n++) begin
      walk[n] <= walk[n-1];
    end
  end

  // post position and slope
  logic signed [25:0] east2;
  logic signed [25:0] north2;
  logic [20:0]        up2;
  logic signed [13:0] gx2;
  logic signed [13:0] gy2;
  logic signed [16:0] rise_east;
  logic signed [16:0] rise_north;

  assign rise_east = $signed({1'b0, h1_east}) - $signed({1'b0, h1});
  assign rise_north = $signed({1'b0, h1_north}) - $signed({1'b0, h1});

  function automatic logic signed [13:0] sat14(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      return 14'sd8191;
    end else if (value < -17'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  // posts arrive in raster order every cycle, so the position steps by the spacing
  always_ff @(posedge gclk) begin
    if (first_col1) begin
      east2 <= 26'($signed(cfg_tile_x0));
      north2 <= first_row1 ? 26'($signed(cfg_tile_y0)) : north2 + 26'(cfg_spacing);
    end else begin
      east2 <= east2 + 26'(cfg_spacing);
    end
    up2 <= {h1, 5'd0};
    gx2 <= sat14(rise_east);
    gy2 <= sat14(rise_north);
  end

  // leading one of the largest one's complement magnitude
  function automatic logic [4:0] top_bit(input logic signed [18:0] a, input logic signed [18:0] b, input logic signed [18:0] c);
    logic [17:0] magnitude;
    magnitude = a[17:0] ^ {18{a[18]}};
    magnitude = magnitude | (b[17:0] ^ {18{b[18]}});
    magnitude = magnitude | (c[17:0] ^ {18{c[18]}});
    for (int n = 0; n < 18; n++) begin
      if (magnitude[n]) begin
        top_bit = 5'(n + 1);
      end
    end
    if (magnitude == 18'd0) begin
      top_bit = 5'd0;
    end
  endfunction

  // offset from the radar, and the normal scaled to 9 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] offset_x;
  logic signed [26:0] offset_y;
  logic signed [26:0] offset_z;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] normal_x;
  logic signed [18:0] normal_y;
  logic signed [18:0] normal_z;
  logic [4:0]         normal_top;
  logic signed [18:0] dx3;
  logic signed [18:0] dy3;
  logic signed [18:0] dz3;
  logic signed [8:0]  mx [3:12];
  logic signed [8:0]  my [3:12];
  logic signed [8:0]  mz [3:12];
  logic               dead [3:12];

  assign offset_x = 27'(east2) - 27'($signed(pose[23:0]));
  assign offset_y = 27'(north2) - 27'($signed(pose[47:24]));
  assign offset_z = $signed({6'd0, up2}) - 27'($signed(pose[71:48]));
  assign normal_x = 19'({gx2, 5'd0});
  assign normal_y = 19'({gy2, 5'd0});
  assign normal_z = -$signed({3'd0, cfg_spacing});
  assign normal_top = top_bit(normal_x, normal_y, normal_z);

  function automatic logic signed [18:0] sat19(input logic signed [23:0] value);
    if (value > 24'sd262143) begin
      return 19'sd262143;
    end else if (value < -24'sd262144) begin
      return -19'sd262144;
    end
    return value[18:0];
  endfunction

  function automatic logic outside19(input logic signed [23:0] value);
    return (value > 24'sd262143) || (value < -24'sd262144);
  endfunction

  function automatic logic signed [8:0] scale9(input logic signed [18:0] value, input logic [4:0] lead);
    logic signed [26:0] wide;
    wide = 27'(value);
    if (lead <= 5'd8) begin
      return 9'(wide <<< (5'd8 - lead));
    end
    return 9'(wide >>> (lead - 5'd8));
  endfunction

  always_ff @(posedge gclk) begin
    dx3 <= sat19(offset_x[26:3]);
    dy3 <= sat19(offset_y[26:3]);
    dz3 <= sat19(offset_z[26:3]);
    dead[3] <= outside19(offset_x[26:3]) || outside19(offset_y[26:3]) || outside19(offset_z[26:3]);
    mx[3] <= scale9(normal_x, normal_top);
    my[3] <= scale9(normal_y, normal_top);
    mz[3] <= scale9(normal_z, normal_top);
    for (int n = 4; n <= 12; n++) begin
      mx[n] <= mx[n-1];
      my[n] <= my[n-1];
      mz[n] <= mz[n-1];
    end
  end

  // squares by folded partial products, about half a multiplier each
  function automatic logic [31:0] square15(input logic signed [15:0] value);
    logic [14:0] magnitude;
    logic [31:0] sum;
    magnitude = value[14:0] ^ {15{value[15]}};
    sum = value[15] ? 32'({magnitude, 1'b1}) : 32'd0;
    for (int n = 0; n < 15; n++) begin
      if (magnitude[n]) begin
        sum = sum + (((32'(magnitude) >> (n + 1)) << (2 * n + 2)) | (32'd1 << (2 * n)));
      end
    end
    return sum;
  endfunction

  function automatic logic [17:0] square8(input logic signed [8:0] value);
    logic [7:0]  magnitude;
    logic [17:0] sum;
    magnitude = value[7:0] ^ {8{value[8]}};
    sum = value[8] ? 18'({magnitude, 1'b1}) : 18'd0;
    for (int n = 0; n < 8; n++) begin
      if (magnitude[n]) begin
        sum = sum + (((18'(magnitude) >> (n + 1)) << (2 * n + 2)) | (18'd1 << (2 * n)));
      end
    end
    return sum;
  endfunction

  // offset normalized to 16 bits
  logic [4:0]         offset_top;
  logic signed [15:0] nx4;
  logic signed [15:0] ny4;
  logic signed [15:0] nz4;
  logic [4:0]         top [4:10];
  logic               zero [4:11];
  logic [17:0]        normal_square4;

  assign offset_top = top_bit(dx3, dy3, dz3);

  function automatic logic signed [15:0] scale16(input logic signed [18:0] value, input logic [4:0] lead);
    logic signed [33:0] wide;
    wide = 34'(value);
    if (lead <= 5'd15) begin
      return 16'(wide <<< (5'd15 - lead));
    end
    return 16'(wide >>> (lead - 5'd15));
  endfunction

  always_ff @(posedge gclk) begin
    nx4 <= scale16(dx3, offset_top);
    ny4 <= scale16(dy3, offset_top);
    nz4 <= scale16(dz3, offset_top);
    top[4] <= offset_top;
    zero[4] <= (dx3 == 19'sd0) && (dy3 == 19'sd0) && (dz3 == 19'sd0);
    dead[4] <= dead[3];
    normal_square4 <= square8(mx[3]) + square8(my[3]) + square8(mz[3]);
    for (int n = 5; n <= 10; n++) begin
      top[n] <= top[n-1];
    end
  end

  // range square and normal seed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        q5;
  logic [15:0]        normal_mantissa;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] nx [5:10];
  logic signed [12:0] ny [5:10];
  logic signed [12:0] nz [5:10];
  logic [5:0]         normal_index;
  logic [9:0]         normal_seed;
  logic [9:0]         normal_yn [5:12];
  logic               normal_high [5:12];

  assign normal_mantissa = (normal_square4[17:16] != 2'd0) ? normal_square4[17:2] : normal_square4[15:0];
  assign normal_index = normal_mantissa[15] ? {1'b1, normal_mantissa[14:10]} : {1'b0, normal_mantissa[13:9]};

  rsm_rsqrt u_normal_seed (
    .index (normal_index),
    .seed  (normal_seed)
  );

  always_ff @(posedge gclk) begin
    q5 <= square15(nx4) + square15(ny4) + square15(nz4);
    nx[5] <= nx4[15:3];
    ny[5] <= ny4[15:3];
    nz[5] <= nz4[15:3];
    zero[5] <= zero[4];
    dead[5] <= dead[4] || (normal_square4 == 18'd0);
    normal_yn[5] <= normal_seed;
    normal_high[5] <= (normal_square4[17:16] != 2'd0);
    for (int n = 6; n <= 10; n++) begin
      nx[n] <= nx[n-1];
      ny[n] <= ny[n-1];
      nz[n] <= nz[n-1];
    end
    for (int n = 6; n <= 11; n++) begin
      zero[n] <= zero[n-1];
    end
    for (int n = 6; n <= 12; n++) begin
      normal_yn[n] <= normal_yn[n-1];
      normal_high[n] <= normal_high[n-1];
    end
  end

  // range mantissa and seed
  logic [17:0] range_mantissa;
  logic [5:0]  range_index;
  logic [9:0]  range_seed;
  logic [17:0] c6;
  logic [9:0]  seed [6:10];
  logic        high [6:10];

  assign range_mantissa = (q5[31:30] != 2'd0) ? q5[31:14] : q5[29:12];
  assign range_index = range_mantissa[17] ? {1'b1, range_mantissa[16:12]} : {1'b0, range_mantissa[15:11]};

  rsm_rsqrt u_range_seed (
    .index (range_index),
    .seed  (range_seed)
  );

  always_ff @(posedge gclk) begin
    c6 <= range_mantissa;
    seed[6] <= range_seed;
    high[6] <= (q5[31:30] != 2'd0);
    for (int n = 7; n <= 10; n++) begin
      seed[n] <= seed[n-1];
      high[n] <= high[n-1];
    end
  end

  // newton step on the seed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]        root_product;
  logic [29:0]        check_product;
  logic signed [24:0] root_correction;
  logic signed [15:0] seed_correction;
  logic signed [13:0] delta8;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0]        root0 [7:10];
  logic signed [12:0] half;
  logic signed [7:0]  coarse;
  logic [15:0]        coarse_square;
  logic signed [12:0] correction9;

  assign root_product = c6 * seed[6];
  assign check_product = root0[7] * seed[7];
  assign half = delta8[13:1];
  assign coarse = delta8[13:6];
  assign coarse_square = 16'(coarse * coarse);

  always_ff @(posedge gclk) begin
    root0[7] <= root_product[27:8];
    delta8 <= 14'(check_product[29:10] - 20'h40000);
    correction9 <= -half + $signed({8'd0, 5'((18'(coarse_square) * 18'd3) >> 9)});
    for (int n = 8; n <= 10; n++) begin
      root0[n] <= root0[n-1];
    end
  end

  logic [19:0] root10;
  logic [12:0] y10;

  assign root_correction = $signed({1'b0, root0[9][19:8]}) * correction9;
  assign seed_correction = $signed({1'b0, seed[9][9:3]}) * $signed(correction9[12:5]);

  always_ff @(posedge gclk) begin
    root10 <= root0[9] + 20'(root_correction >>> 10);
    y10 <= 13'((19'({seed[9], 8'd0}) + 19'(seed_correction >>> 2)) >> 5);
  end

  // range, look vector and inverse range
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]        range_shifted;
  logic signed [26:0] look_x;
  logic signed [26:0] look_y;
  logic signed [26:0] look_z;
  logic [12:0]        inverse_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]         exponent;
  logic [18:0]        range [11:12];
  logic signed [11:0] ux [11:12];
  logic signed [11:0] uy [11:12];
  logic signed [11:0] uz [11:12];
  logic [11:0]        inverse [11:12];

  assign exponent = 6'(top[10]) + 6'(high[10]);
  assign range_shifted = root10 >> (6'd19 - exponent);
  assign inverse_shifted = y10 >> (exponent - 6'd13);
  assign look_x = (nx[10] * $signed({1'b0, y10}) + (27'sd1 <<< (13 + 32'(high[10])))) >>> (14 + 32'(high[10]));
  assign look_y = (ny[10] * $signed({1'b0, y10}) + (27'sd1 <<< (13 + 32'(high[10])))) >>> (14 + 32'(high[10]));
  assign look_z = (nz[10] * $signed({1'b0, y10}) + (27'sd1 <<< (13 + 32'(high[10])))) >>> (14 + 32'(high[10]));

  always_ff @(posedge gclk) begin
    if (zero[10]) begin
      range[11] <= 19'd0;
      ux[11] <= 12'sd0;
      uy[11] <= 12'sd0;
      uz[11] <= 12'sd0;
      inverse[11] <= 12'hFFF;
    end else begin
      range[11] <= range_shifted[19] ? 19'h7FFFF : range_shifted[18:0];
      ux[11] <= look_x[11:0];
      uy[11] <= look_y[11:0];
      uz[11] <= look_z[11:0];
      inverse[11] <= ((exponent < 6'd13) || (inverse_shifted[12])) ? 12'hFFF : inverse_shifted[11:0];
    end
    range[12] <= range[11];
    ux[12] <= ux[11];
    uy[12] <= uy[11];
    uz[12] <= uz[11];
    inverse[12] <= inverse[11];
    for (int n = 6; n <= 12; n++) begin
      if (n != 11) begin
        dead[n] <= dead[n-1];
      end
    end
    dead[11] <= dead[10] || zero[10];
  end

  // velocity rounded to 1/16 m/s
  logic signed [13:0] speed_x;
  logic signed [13:0] speed_y;
  logic signed [13:0] speed_z;

  function automatic logic signed [13:0] quarter(input logic [15:0] value);
    logic signed [16:0] rounded;
    rounded = ($signed({value[15], value}) + 17'sd2) >>> 2;
    if (rounded > 17'sd8191) begin
      return 14'sd8191;
    end
    return rounded[13:0];
  endfunction

  always_ff @(posedge gclk) begin
    speed_x <= quarter(vel[15:0]);
    speed_y <= quarter(vel[31:16]);
    speed_z <= quarter(vel[47:32]);
  end

  // doppler and facing sums
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] speed_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] doppler12;
  logic signed [22:0] facing12;

  assign speed_sum = 28'(speed_x * ux[11]) + 28'(speed_y * uy[11]) + 28'(speed_z * uz[11]) + 28'sd128;

  always_ff @(posedge gclk) begin
    doppler12 <= speed_sum[25:8];
    facing12 <= 23'(ux[11] * mx[11]) + 23'(uy[11] * my[11]) + 23'(uz[11] * mz[11]);
  end

  // incidence index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] cosine_product;
  logic [21:0] cosine;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  index;
  logic        lit;

  assign cosine_product = facing12[18:7] * normal_yn[12];
  assign cosine = cosine_product >> (14 + 32'(normal_high[12]));
  assign index = (cosine > 22'd63) ? 6'd63 : cosine[5:0];
  assign lit = !dead[12] && (facing12 > 23'sd0);

  // backscatter table
  logic [511:0] table_bits;
  logic [63:0]  table_clk;

  for (genvar e = 0; e < 64; e++) begin : g_table
    rsm_clock_gate u_gate (
      .clk     (clk),
      .en      (bs_wr_en && (bs_wr_addr == 6'(e))),
      .test_en (scan_en),
      .gclk    (table_clk[e])
    );

    logic [7:0] entry;

    always_ff @(posedge table_clk[e]) begin
      entry <= bs_wr_data;
    end

    assign table_bits[8*e +: 8] = entry;
  end

  // post bus
  always_ff @(posedge gclk) begin
    post_data <= {inverse[12], uz[12], uy[12], ux[12], doppler12, range[12], lit ? table_bits[8*index +: 8] : 8'd0, walk[12]};
  end

endmodule
