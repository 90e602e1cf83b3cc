module RM_IHPSG13_2P_512x16_c2_bm_bist (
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
  A_BIST_BM,
  B_CLK,
  B_MEN,
  B_WEN,
  B_REN,
  B_ADDR,
  B_DIN,
  B_DLY,
  B_DOUT,
  B_BM,
  B_BIST_CLK,
  B_BIST_EN,
  B_BIST_MEN,
  B_BIST_WEN,
  B_BIST_REN,
  B_BIST_ADDR,
  B_BIST_DIN,
  B_BIST_BM
);

  parameter WIDTH = 16;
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
  input              B_CLK;
  input              B_MEN;
  input              B_WEN;
  input              B_REN;
  input  [8:0]       B_ADDR;
  input  [WIDTH-1:0] B_DIN;
  input              B_DLY;
  output [WIDTH-1:0] B_DOUT;
  input  [WIDTH-1:0] B_BM;
  input              B_BIST_CLK;
  input              B_BIST_EN;
  input              B_BIST_MEN;
  input              B_BIST_WEN;
  input              B_BIST_REN;
  input  [8:0]       B_BIST_ADDR;
  input  [WIDTH-1:0] B_BIST_DIN;
  input  [WIDTH-1:0] B_BIST_BM;

  reg [WIDTH-1:0] memory [0:511];
  reg [WIDTH-1:0] read_a;
  reg [WIDTH-1:0] read_b;

  // stuck-at faults from +sram_fault=<macro>:<port>:<address>:<bit>:<value>
  integer         macro_index;
  integer         fault_count;
  reg             fault_port [0:FAULTS-1];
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
        if (f == 4 && field[0] == macro_index && field[1] < 2 && field[3] < WIDTH && fault_count < FAULTS) begin
          fault_port[fault_count] = field[1];
          fault_addr[fault_count] = field[2];
          fault_bit[fault_count] = field[3];
          fault_value[fault_count] = field[4];
          fault_count = fault_count + 1;
          $display("%m: macro %0d port %s word %0d bit %0d stuck at %0d", macro_index, field[1] ? "B" : "A", field[2], field[3], field[4]);
        end
      end
    end
  end

  // bist multiplexers
  wire             a_clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire             a_enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire             a_write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire             a_read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]       a_addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] a_din    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0] a_mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire             b_clock  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire             b_enable = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire             b_write  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire             b_read   = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]       b_addr   = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0] b_din    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [WIDTH-1:0] b_mask   = B_BIST_EN ? B_BIST_BM   : B_BM;

  wire [WIDTH-1:0] a_merged = (memory[a_addr] & ~a_mask) | (a_din & a_mask);
  wire [WIDTH-1:0] b_merged = (memory[b_addr] & ~b_mask) | (b_din & b_mask);

  function [WIDTH-1:0] stuck;
    input [WIDTH-1:0] data;
    input             port;
    input [8:0]       word;
    integer k;
    begin
      stuck = data;
      for (k = 0; k < fault_count; k = k + 1)
        if (fault_port[k] == port && fault_addr[k] == word)
          stuck[fault_bit[k]] = fault_value[k];
    end
  endfunction

  // the macro has no conflict handling, so both accesses of a collision are lost
  wire collision = a_enable && b_enable && a_addr == b_addr && (a_write || b_write);

  always @(posedge a_clock) begin
    if (collision && b_clock) begin
      $display("%m: ports A and B access word %0d on one edge at %0t", a_addr, $time);
      memory[a_addr] <= {WIDTH{1'bx}};
      read_a <= {WIDTH{1'bx}};
    end else if (a_enable && a_write) begin
      memory[a_addr] <= a_merged;
      if (a_read)
        read_a <= stuck(a_merged, 1'b0, a_addr);
    end else if (a_enable && a_read) begin
      read_a <= stuck(memory[a_addr], 1'b0, a_addr);
    end
  end

  always @(posedge b_clock) begin
    if (collision && a_clock) begin
      read_b <= {WIDTH{1'bx}};
    end else if (b_enable && b_write) begin
      memory[b_addr] <= b_merged;
      if (b_read)
        read_b <= stuck(b_merged, 1'b1, b_addr);
    end else if (b_enable && b_read) begin
      read_b <= stuck(memory[b_addr], 1'b1, b_addr);
    end
  end

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

endmodule
