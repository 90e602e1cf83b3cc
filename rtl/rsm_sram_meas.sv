module rsm_sram_meas (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,

  input  logic        mb_en,
  input  logic        mb_sel,
  input  logic        mb_write,
  input  logic        mb_read,
  input  logic [8:0]  mb_addr,
  input  logic [31:0] mb_din,
  input  logic        mb_cmp,
  input  logic [31:0] mb_expect,
  output logic [31:0] mb_fail
);

  logic        bist_access;
  logic        macro_men;
  logic        macro_bist_men;
  logic        read_issued;
  logic        capture;
  logic        macro_clk;
  logic        capture_clk;
  logic [31:0] macro_dout;

  // enables, held low during scan shift
  assign bist_access    = mb_sel & (mb_write | mb_read);
  assign macro_men      = men & ~scan_en;
  assign macro_bist_men = bist_access & ~scan_en;
  assign read_issued    = (men & ~wen) | (mb_sel & mb_read);

  rsm_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (men | bist_access),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (mb_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (mb_write),
    .A_BIST_REN  (mb_read),
    .A_BIST_ADDR (mb_addr),
    .A_BIST_DIN  (mb_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // capture one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read_issued;
    end
  end

  rsm_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout <= macro_dout;
  end

  // local comparator
  assign mb_fail = (dout ^ mb_expect) & {32{mb_cmp & mb_sel}};

endmodule
