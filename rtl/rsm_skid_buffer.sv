module rsm_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             allow,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_ptr;
  logic             read_ptr;
  logic             push;
  logic             pop;
  logic             gclk0;
  logic             gclk1;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  assign push      = in_valid & in_ready;
  assign pop       = out_pop & out_valid;
  assign out_valid = count != 2'd0;
  assign out_data  = read_ptr ? entry1 : entry0;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // ready for the next cycle only if a beat taken then still fits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= allow & (count_next != 2'd2);
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
    end
  end

  // entries
  rsm_clock_gate u_gate0 (
    .clk     (clk),
    .en      (push & ~write_ptr),
    .test_en (scan_en),
    .gclk    (gclk0)
  );

  rsm_clock_gate u_gate1 (
    .clk     (clk),
    .en      (push & write_ptr),
    .test_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk0) begin
    entry0 <= in_data;
  end

  always_ff @(posedge gclk1) begin
    entry1 <= in_data;
  end

endmodule
