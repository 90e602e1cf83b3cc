module sram_bank_model (
  input  logic        clk,
  input  logic        a_men,
  input  logic [8:0]  a_addr,
  output logic [15:0] a_dout,
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_din,

  input  logic [8:0]  peek_addr,
  output logic [15:0] peek_data,
  output int          conflicts
);

  logic [15:0] mem [512];
  logic [15:0] macro_q;
  logic        conflict;

  initial begin
    conflicts = 0;
    for (int w = 0; w < 512; w++) begin
      mem[w] = 16'($urandom);
    end
  end

  assign conflict = a_men && b_men && a_addr == b_addr;
  assign peek_data = mem[peek_addr];

  // A read and a write of one word in the same cycle corrupt both. a_dout is random
  // except in the cycle that carries read data.
  always @(posedge clk) begin
    if (a_men && !conflict) begin
      macro_q <= mem[a_addr];
    end else begin
      macro_q <= 16'($urandom);
    end

    if (b_men) begin
      mem[b_addr] <= conflict ? 16'($urandom) : b_din;
    end

    a_dout <= macro_q;

    if (conflict) begin
      conflicts <= conflicts + 1;
    end
  end

endmodule
