module RM_IHPSG13_1P_512x64_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM
);

  parameter WIDTH = 64;
  parameter FAULTS = 16;

  input              A_CLK;
  input              A_MEN;
  input              A_WEN;
  input              A_REN;
  input  [8:0]       A_ADDR;
  input  [WIDTH-1:0] A_DIN;
  input              A_DLY;
  output [WIDTH-1:0] A_DOUT;
  input  [WIDTH-1:0] A_BM;
  input              A_BIST_CLK;
  input              A_BIST_EN;
  input              A_BIST_MEN;
  input              A_BIST_WEN;
  input              A_BIST_REN;
  input  [8:0]       A_BIST_ADDR;
  input  [WIDTH-1:0] A_BIST_DIN;
  input  [WIDTH-1:0] A_BIST_BM;

  reg [WIDTH-1:0] memory [0:511];
  reg [WIDTH-1:0] read_data;

  // stuck-at faults from +sram_fault=<macro>:<port>:<address>:<bit>:<value>
  integer         macro_index;
  integer         fault_count;
  reg     [8:0]   fault_addr [0:FAULTS-1];
  integer         fault_bit [0:FAULTS-1];
  reg             fault_value [0:FAULTS-1];
  reg [8*256-1:0] path;
  reg [8*64-1:0]  option;
  reg [8*64-1:0]  text;
  integer         field [0:4];
  integer         n;
  integer         i;
  integer         f;
  integer         ch;

  initial begin
    $sformat(path, "%m");
    macro_index = -1;
    for (i = 0; i < 250; i = i + 1) begin
      if (path[8*i +: 48] == "g_tile" || path[8*i +: 48] == "g_meas" || path[8*i +: 48] == "g_bank") begin
        f = i - 1;
        while (f >= 0 && (path[8*f +: 8] < "0" || path[8*f +: 8] > "9"))
          f = f - 1;
        if (f >= 0) begin
          macro_index = path[8*f +: 8] - "0";
          if (path[8*i +: 48] == "g_meas")
            macro_index = macro_index + 4;
          if (path[8*i +: 48] == "g_bank")
            macro_index = macro_index + 6;
        end
      end
    end

    fault_count = 0;
    for (n = -1; n < FAULTS; n = n + 1) begin
      if (n < 0)
        $sformat(option, "sram_fault=%%s");
      else
        $sformat(option, "sram_fault%0d=%%s", n);
      text = 0;
      if ($value$plusargs(option, text)) begin
        for (f = 0; f < 5; f = f + 1)
          field[f] = 0;
        f = 0;
        for (i = 63; i >= 0; i = i - 1) begin
          ch = text[8*i +: 8];
          if (ch == ":")
            f = f + 1;
          else if (ch >= "0" && ch <= "9" && f < 5)
            field[f] = field[f] * 10 + ch - "0";
        end
        if (f == 4 && field[0] == macro_index && field[1] == 0 && field[3] < WIDTH && fault_count < FAULTS) begin
          fault_addr[fault_count] = field[2];
          fault_bit[fault_count] = field[3];
          fault_value[fault_count] = field[4];
          fault_count = fault_count + 1;
          $display("%m: macro %0d port A word %0d bit %0d stuck at %0d", macro_index, field[2], field[3], field[4]);
        end
      end
    end
  end

  // bist multiplexer
  wire             clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire             enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire             write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire             read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]       addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] din    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0] mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire [WIDTH-1:0] merged = (memory[addr] & ~mask) | (din & mask);

  function [WIDTH-1:0] stuck;
    input [WIDTH-1:0] data;
    input [8:0]       word;
    integer k;
    begin
      stuck = data;
      for (k = 0; k < fault_count; k = k + 1)
        if (fault_addr[k] == word)
          stuck[fault_bit[k]] = fault_value[k];
    end
  endfunction

  always @(posedge clock) begin
    if (enable && write) begin
      memory[addr] <= merged;
      if (read)
        read_data <= stuck(merged, addr);
    end else if (enable && read) begin
      read_data <= stuck(memory[addr], addr);
    end
  end

  assign A_DOUT = read_data;

endmodule
