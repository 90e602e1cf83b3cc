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
  localparam int LAST = 21;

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

  // the post counter is a register of its own to keep the word selects off the tick decode
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] post;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge gclk) begin
    rd_addr <= (tick_next[1:0] == 2'd0) ? tick_next[11:2] : tick_next[11:2] + 10'd16;
    post <= tick_next - 15'd5;
  end

  // tile words
  logic [63:0] word_ahead;
  logic [63:0] word_post;
  logic [63:0] word_north;

  logic ahead_clk;
  logic post_clk;

  rsm_clock_gate u_ahead_gate (
    .clk     (clk),
    .en      ((busy || start) && (tick[1:0] == 2'd3)),
    .test_en (scan_en),
    .gclk    (ahead_clk)
  );

  rsm_clock_gate u_post_gate (
    .clk     (clk),
    .en      ((busy || start) && (tick[1:0] == 2'd0)),
    .test_en (scan_en),
    .gclk    (post_clk)
  );

  always_ff @(posedge ahead_clk) begin
    word_ahead <= rd_data;
  end

  always_ff @(posedge post_clk) begin
    word_post <= word_ahead;
    word_north <= rd_data;
  end

  // post select
  logic [1:0]  slot;
  logic [5:0]  col;
  logic [5:0]  row;
  logic [15:0] h_sel;
  logic [15:0] h_east_sel;
  logic [15:0] h_north_sel;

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

  logic [1:0]  walk [1:LAST-1];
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
    for (int n = 2; n < LAST; n++) begin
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

  // magnitude and bit length
  function automatic logic [17:0] magnitude(input logic signed [18:0] a, input logic signed [18:0] b, input logic signed [18:0] c);
    return (a[17:0] ^ {18{a[18]}}) | (b[17:0] ^ {18{b[18]}}) | (c[17:0] ^ {18{c[18]}});
  endfunction

  // the length is an or of one-hot terms, so the encoder stays shallow
  function automatic logic [4:0] bit_length(input logic [17:0] value);
    logic [17:0] first;
    logic [4:0]  length;
    for (int n = 0; n < 18; n++) begin
      first[n] = value[n] && ((value >> (n + 1)) == 18'd0);
    end
    length = 5'd0;
    for (int b = 0; b < 5; b++) begin
      for (int n = 0; n < 18; n++) begin
        if ((((n + 1) >> b) & 1) == 1) begin
          length[b] = length[b] | first[n];
        end
      end
    end
    return length;
  endfunction

  // offset from the radar and normal exponent
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] offset_x;
  logic signed [26:0] offset_y;
  logic signed [26:0] offset_z;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [23:0] offset_x3;
  logic signed [23:0] offset_y3;
  logic signed [23:0] offset_z3;
  logic signed [18:0] normal_z;
  logic [4:0]         normal_top3;
  logic signed [13:0] gx3;
  logic signed [13:0] gy3;

  assign offset_x = 27'(east2) - 27'($signed(pose[23:0]));
  assign offset_y = 27'(north2) - 27'($signed(pose[47:24]));
  assign offset_z = $signed({6'd0, up2}) - 27'($signed(pose[71:48]));
  assign normal_z = -$signed({3'd0, cfg_spacing});

  always_ff @(posedge gclk) begin
    offset_x3 <= offset_x[26:3];
    offset_y3 <= offset_y[26:3];
    offset_z3 <= offset_z[26:3];
    normal_top3 <= bit_length(magnitude(19'({gx2, 5'd0}), 19'({gy2, 5'd0}), normal_z));
    gx3 <= gx2;
    gy3 <= gy2;
  end

  // saturated offset, and the normal scaled to 9 bits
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

  logic signed [18:0] dx4;
  logic signed [18:0] dy4;
  logic signed [18:0] dz4;
  logic [17:0]        magnitude4;
  logic signed [8:0]  mx [4:17];
  logic signed [8:0]  my [4:17];
  logic signed [8:0]  mz [4:17];
  logic               dead [4:19];

  always_ff @(posedge gclk) begin
    dx4 <= sat19(offset_x3);
    dy4 <= sat19(offset_y3);
    dz4 <= sat19(offset_z3);
    magnitude4 <= magnitude(sat19(offset_x3), sat19(offset_y3), sat19(offset_z3));
    dead[4] <= outside19(offset_x3) || outside19(offset_y3) || outside19(offset_z3);
    mx[4] <= scale9(19'({gx3, 5'd0}), normal_top3);
    my[4] <= scale9(19'({gy3, 5'd0}), normal_top3);
    mz[4] <= scale9(normal_z, normal_top3);
    for (int n = 5; n <= 17; n++) begin
      mx[n] <= mx[n-1];
      my[n] <= my[n-1];
      mz[n] <= mz[n-1];
    end
  end

  // offset exponent and normal squares
  logic signed [18:0] dx5;
  logic signed [18:0] dy5;
  logic signed [18:0] dz5;
  logic [4:0]         top [5:14];
  logic               zero [5:15];
  logic [17:0]        normal_square_x5;
  logic [17:0]        normal_square_y5;
  logic [17:0]        normal_square_z5;

  always_ff @(posedge gclk) begin
    dx5 <= dx4;
    dy5 <= dy4;
    dz5 <= dz4;
    top[5] <= bit_length(magnitude4);
    zero[5] <= (dx4 == 19'sd0) && (dy4 == 19'sd0) && (dz4 == 19'sd0);
    normal_square_x5 <= 18'(mx[4] * mx[4]);
    normal_square_y5 <= 18'(my[4] * my[4]);
    normal_square_z5 <= 18'(mz[4] * mz[4]);
    for (int n = 6; n <= 14; n++) begin
      top[n] <= top[n-1];
    end
    for (int n = 6; n <= 15; n++) begin
      zero[n] <= zero[n-1];
    end
  end

  // offset normalized to 16 bits
  function automatic logic signed [15:0] scale16(input logic signed [18:0] value, input logic [4:0] lead);
    logic signed [33:0] wide;
    wide = 34'(value);
    if (lead <= 5'd15) begin
      return 16'(wide <<< (5'd15 - lead));
    end
    return 16'(wide >>> (lead - 5'd15));
  endfunction

  logic signed [15:0] nx6;
  logic signed [15:0] ny6;
  logic signed [15:0] nz6;
  logic [17:0]        normal_square6;

  always_ff @(posedge gclk) begin
    nx6 <= scale16(dx5, top[5]);
    ny6 <= scale16(dy5, top[5]);
    nz6 <= scale16(dz5, top[5]);
    normal_square6 <= normal_square_x5 + normal_square_y5 + normal_square_z5;
  end

  // offset squares by halves and normal seed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        normal_mantissa;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]         normal_index;
  logic [9:0]         normal_seed;
  logic [15:0]        upper_x7;
  logic [15:0]        upper_y7;
  logic [15:0]        upper_z7;
  logic signed [16:0] cross_x7;
  logic signed [16:0] cross_y7;
  logic signed [16:0] cross_z7;
  logic [15:0]        lower_x7;
  logic [15:0]        lower_y7;
  logic [15:0]        lower_z7;
  logic signed [12:0] nx [7:14];
  logic signed [12:0] ny [7:14];
  logic signed [12:0] nz [7:14];
  logic [9:0]         normal_yn [7:19];
  logic               normal_high [7:19];

  assign normal_mantissa = (normal_square6[17:16] != 2'd0) ? normal_square6[17:2] : normal_square6[15:0];
  assign normal_index = normal_mantissa[15] ? {1'b1, normal_mantissa[14:10]} : {1'b0, normal_mantissa[13:9]};

  rsm_rsqrt u_normal_seed (
    .index (normal_index),
    .seed  (normal_seed)
  );

  always_ff @(posedge gclk) begin
    upper_x7 <= 16'($signed(nx6[15:8]) * $signed(nx6[15:8]));
    upper_y7 <= 16'($signed(ny6[15:8]) * $signed(ny6[15:8]));
    upper_z7 <= 16'($signed(nz6[15:8]) * $signed(nz6[15:8]));
    cross_x7 <= $signed(nx6[15:8]) * $signed({1'b0, nx6[7:0]});
    cross_y7 <= $signed(ny6[15:8]) * $signed({1'b0, ny6[7:0]});
    cross_z7 <= $signed(nz6[15:8]) * $signed({1'b0, nz6[7:0]});
    lower_x7 <= nx6[7:0] * nx6[7:0];
    lower_y7 <= ny6[7:0] * ny6[7:0];
    lower_z7 <= nz6[7:0] * nz6[7:0];
    nx[7] <= nx6[15:3];
    ny[7] <= ny6[15:3];
    nz[7] <= nz6[15:3];
    normal_yn[7] <= normal_seed;
    normal_high[7] <= (normal_square6[17:16] != 2'd0);
    for (int n = 8; n <= 14; n++) begin
      nx[n] <= nx[n-1];
      ny[n] <= ny[n-1];
      nz[n] <= nz[n-1];
    end
    for (int n = 8; n <= 19; n++) begin
      normal_yn[n] <= normal_yn[n-1];
      normal_high[n] <= normal_high[n-1];
    end
  end

  // range square
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] q8;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge gclk) begin
    q8 <= {upper_x7, lower_x7} + {upper_y7, lower_y7} + {upper_z7, lower_z7} + 32'({{6{cross_x7[16]}}, cross_x7, 9'd0}) + 32'({{6{cross_y7[16]}}, cross_y7, 9'd0}) + 32'({{6{cross_z7[16]}}, cross_z7, 9'd0});
  end

  // range mantissa and seed
  logic [17:0] range_mantissa;
  logic [5:0]  range_index;
  logic [9:0]  range_seed;
  logic [17:0] c9;
  logic [9:0]  seed [9:13];
  logic        high [9:14];

  assign range_mantissa = (q8[31:30] != 2'd0) ? q8[31:14] : q8[29:12];
  assign range_index = range_mantissa[17] ? {1'b1, range_mantissa[16:12]} : {1'b0, range_mantissa[15:11]};

  rsm_rsqrt u_range_seed (
    .index (range_index),
    .seed  (range_seed)
  );

  always_ff @(posedge gclk) begin
    c9 <= range_mantissa;
    seed[9] <= range_seed;
    high[9] <= (q8[31:30] != 2'd0);
    for (int n = 10; n <= 13; n++) begin
      seed[n] <= seed[n-1];
    end
    for (int n = 10; n <= 14; n++) begin
      high[n] <= high[n-1];
    end
  end

  // newton step on the seed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]        root_product;
  logic [29:0]        check_product;
  logic signed [13:0] delta11;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0]        root0 [10:13];
  logic signed [12:0] half;
  logic signed [7:0]  coarse;
  logic [15:0]        coarse_square;
  logic signed [12:0] correction12;

  assign root_product = c9 * seed[9];
  assign check_product = root0[10] * seed[10];
  assign half = delta11[13:1];
  assign coarse = delta11[13:6];
  assign coarse_square = 16'(coarse * coarse);

  always_ff @(posedge gclk) begin
    root0[10] <= root_product[27:8];
    delta11 <= 14'(check_product[29:10] - 20'h40000);
    correction12 <= -half + $signed({8'd0, 5'((18'(coarse_square) * 18'd3) >> 9)});
    for (int n = 11; n <= 13; n++) begin
      root0[n] <= root0[n-1];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] root_correction13;
  logic signed [15:0] seed_correction13;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge gclk) begin
    root_correction13 <= $signed({1'b0, root0[12][19:8]}) * correction12;
    seed_correction13 <= $signed({1'b0, seed[12][9:3]}) * $signed(correction12[12:5]);
  end

  logic [19:0] root14;
  logic [12:0] y14;

  always_ff @(posedge gclk) begin
    root14 <= root0[13] + 20'(root_correction13 >>> 10);
    y14 <= 13'((19'({seed[13], 8'd0}) + 19'(seed_correction13 >>> 2)) >> 5);
  end

  // look products
  logic signed [26:0] look_x15;
  logic signed [26:0] look_y15;
  logic signed [26:0] look_z15;
  logic               high15;
  logic [5:0]         exponent15;
  logic [19:0]        root15;
  logic [12:0]        y15;

  always_ff @(posedge gclk) begin
    look_x15 <= $signed({1'b0, y14}) * nx[14];
    look_y15 <= $signed({1'b0, y14}) * ny[14];
    look_z15 <= $signed({1'b0, y14}) * nz[14];
    high15 <= high[14];
    exponent15 <= 6'(top[14]) + 6'(high[14]);
    root15 <= root14;
    y15 <= y14;
  end

  // range, inverse range and look vector
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]        range_shifted;
  logic [12:0]        inverse_shifted;
  logic signed [26:0] look_x;
  logic signed [26:0] look_y;
  logic signed [26:0] look_z;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]        range [16:20];
  logic [11:0]        inverse [16:20];
  logic signed [11:0] ux [16:20];
  logic signed [11:0] uy [16:20];
  logic signed [11:0] uz [16:20];
  logic signed [11:0] facing_ux16;
  logic signed [11:0] facing_uy16;
  logic signed [11:0] facing_uz16;

  assign range_shifted = root15 >> (6'd19 - exponent15);
  assign inverse_shifted = y15 >> (exponent15 - 6'd13);
  assign look_x = (look_x15 + (27'sd1 <<< (13 + 32'(high15)))) >>> (14 + 32'(high15));
  assign look_y = (look_y15 + (27'sd1 <<< (13 + 32'(high15)))) >>> (14 + 32'(high15));
  assign look_z = (look_z15 + (27'sd1 <<< (13 + 32'(high15)))) >>> (14 + 32'(high15));

  always_ff @(posedge gclk) begin
    if (zero[15]) begin
      range[16] <= 19'd0;
      inverse[16] <= 12'hFFF;
      ux[16] <= 12'sd0;
      uy[16] <= 12'sd0;
      uz[16] <= 12'sd0;
    end else begin
      range[16] <= range_shifted[19] ? 19'h7FFFF : range_shifted[18:0];
      inverse[16] <= ((exponent15 < 6'd13) || (inverse_shifted[12])) ? 12'hFFF : inverse_shifted[11:0];
      ux[16] <= look_x[11:0];
      uy[16] <= look_y[11:0];
      uz[16] <= look_z[11:0];
    end
    // a post at the radar is dead, so the facing operands skip the zero mux and get flops of their own
    facing_ux16 <= look_x[11:0];
    facing_uy16 <= look_y[11:0];
    facing_uz16 <= look_z[11:0];
    for (int n = 17; n <= 20; n++) begin
      range[n] <= range[n-1];
      inverse[n] <= inverse[n-1];
      ux[n] <= ux[n-1];
      uy[n] <= uy[n-1];
      uz[n] <= uz[n-1];
    end
  end

  // posts that get no weight
  always_ff @(posedge gclk) begin
    for (int n = 5; n <= 19; n++) begin
      dead[n] <= dead[n-1];
    end
    dead[7] <= dead[6] || (normal_square6 == 18'd0);
    dead[16] <= dead[15] || zero[15];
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

  // doppler and facing products
  logic signed [25:0] speed_x17;
  logic signed [25:0] speed_y17;
  logic signed [25:0] speed_z17;
  logic signed [20:0] facing_x17;
  logic signed [20:0] facing_y17;
  logic signed [20:0] facing_z17;

  always_ff @(posedge gclk) begin
    speed_x17 <= speed_x * ux[16];
    speed_y17 <= speed_y * uy[16];
    speed_z17 <= speed_z * uz[16];
    facing_x17 <= facing_ux16 * mx[16];
    facing_y17 <= facing_uy16 * my[16];
    facing_z17 <= facing_uz16 * mz[16];
  end

  // doppler and facing sums
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] speed_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] doppler [18:20];
  logic signed [22:0] facing18;

  assign speed_sum = 28'(speed_x17) + 28'(speed_y17) + 28'(speed_z17) + 28'sd128;

  always_ff @(posedge gclk) begin
    doppler[18] <= speed_sum[25:8];
    doppler[19] <= doppler[18];
    doppler[20] <= doppler[19];
    facing18 <= 23'(facing_x17) + 23'(facing_y17) + 23'(facing_z17);
  end

  // incidence cosine
  logic [21:0] cosine19;
  logic        lit19;

  always_ff @(posedge gclk) begin
    cosine19 <= facing18[18:7] * normal_yn[18];
    lit19 <= !dead[18] && (facing18 > 23'sd0);
  end

  // incidence index, decoded so that each select drives one entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] cosine;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  index;
  logic [63:0] select20;

  assign cosine = cosine19 >> (14 + 32'(normal_high[19]));
  assign index = (cosine > 22'd63) ? 6'd63 : cosine[5:0];

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 64; e++) begin
      select20[e] <= lit19 && (index == 6'(e));
    end
  end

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
  logic [7:0] weight;

  always_comb begin
    weight = 8'd0;
    for (int e = 0; e < 64; e++) begin
      weight = weight | (table_bits[8*e +: 8] & {8{select20[e]}});
    end
  end

  always_ff @(posedge gclk) begin
    post_data <= {inverse[20], uz[20], uy[20], ux[20], doppler[20], range[20], weight, walk[LAST-1]};
  end

endmodule
