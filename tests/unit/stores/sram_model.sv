module sram_model #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic [8:0]       addr,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout,
  input  logic             scramble
);

  logic [WIDTH-1:0] array [512];
  logic [WIDTH-1:0] macro_q;

  // a write leaves the macro output undefined, so it is filled with noise
  always_ff @(posedge clk) begin
    if (men && wen) begin
      array[addr] <= din;
      macro_q     <= {(WIDTH / 32){$urandom()}};
    end else if (men) begin
      macro_q <= array[addr];
    end
    dout <= macro_q;
  end

  // stands in for the march patterns of a BIST run
  always @(posedge scramble) begin
    for (int w = 0; w < 512; w++) begin
      array[w] = {(WIDTH / 32){$urandom()}};
    end
  end

endmodule
