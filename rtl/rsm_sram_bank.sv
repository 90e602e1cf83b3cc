module rsm_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_men,
  input  logic [8:0]  a_addr,
  output logic [15:0] a_dout,

  input  logic        b_men,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_din,

  input  logic        mb_en,
  input  logic        mb_sel,
  input  logic        mb_write,
  input  logic        mb_read,
  input  logic        mb_port,
  input  logic [8:0]  mb_addr,
  input  logic [15:0] mb_din,
  input  logic        mb_cmp,
  input  logic [15:0] mb_expect,
  output logic [15:0] mb_fail
);

  logic        bist_access;
  logic        bist_a_access;
  logic        bist_b_access;
  logic        macro_a_men;
  logic        macro_b_men;
  logic        macro_a_bist_men;
  logic        macro_b_bist_men;
  logic        capture_a;
  logic        capture_b;
  logic        macro_clk;
  logic        capture_a_clk;
  logic        capture_b_clk;
  logic [15:0] macro_a_dout;
  logic [15:0] macro_b_dout;
  logic [15:0] b_dout;
  logic [15:0] captured;

  // mb_port 0 writes port B and reads port A, 1 the other way round
  assign bist_access      = mb_sel & (mb_write | mb_read);
  assign bist_a_access    = mb_sel & (mb_port ? mb_write : mb_read);
  assign bist_b_access    = mb_sel & (mb_port ? mb_read : mb_write);

  // enables, held low during scan shift
  assign macro_a_men      = a_men & ~scan_en;
  assign macro_b_men      = b_men & ~scan_en;
  assign macro_a_bist_men = bist_a_access & ~scan_en;
  assign macro_b_bist_men = bist_b_access & ~scan_en;

  rsm_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (a_men | b_men | bist_access),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (16'h0000),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (mb_en),
    .A_BIST_MEN  (macro_a_bist_men),
    .A_BIST_WEN  (mb_write),
    .A_BIST_REN  (mb_read),
    .A_BIST_ADDR (mb_addr),
    .A_BIST_DIN  (mb_din),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (macro_clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (macro_clk),
    .B_BIST_EN   (mb_en),
    .B_BIST_MEN  (macro_b_bist_men),
    .B_BIST_WEN  (mb_write),
    .B_BIST_REN  (mb_read),
    .B_BIST_ADDR (mb_addr),
    .B_BIST_DIN  (mb_din),
    .B_BIST_BM   ({16{1'b1}})
  );

  // capture one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a <= 1'b0;
      capture_b <= 1'b0;
    end else begin
      capture_a <= a_men | (bist_a_access & mb_read);
      capture_b <= bist_b_access & mb_read;
    end
  end

  rsm_clock_gate u_capture_a_gate (
    .clk     (clk),
    .en      (capture_a),
    .test_en (scan_en),
    .gclk    (capture_a_clk)
  );

  rsm_clock_gate u_capture_b_gate (
    .clk     (clk),
    .en      (capture_b),
    .test_en (scan_en),
    .gclk    (capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    a_dout <= macro_a_dout;
  end

  // port B is read only by the BIST
  always_ff @(posedge capture_b_clk) begin
    b_dout <= macro_b_dout;
  end

  // local comparator
  assign captured = mb_port ? b_dout : a_dout;
  assign mb_fail  = (captured ^ mb_expect) & {16{mb_cmp & mb_sel}};

endmodule
