module rsm_bank_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        upd_valid,
  input  logic [8:0]  upd_addr,
  input  logic [7:0]  upd_inc,

  input  logic        sw_rd,
  input  logic [8:0]  sw_addr,
  output logic [15:0] sw_data,

  input  logic        clr_en,
  input  logic [8:0]  clr_addr,

  output logic        busy,
  output logic        sat,

  output logic        a_men,
  output logic [8:0]  a_addr,
  input  logic [15:0] a_dout,
  output logic        b_men,
  output logic [8:0]  b_addr,
  output logic [15:0] b_din
);

  logic        read_valid;
  logic [8:0]  read_addr;
  logic [7:0]  read_inc;
  logic        read_issue;

  logic        access_valid;
  logic        access_issued;
  logic [8:0]  access_addr;
  logic [7:0]  access_inc;

  logic        add_valid;
  logic        add_issued;
  logic [8:0]  add_addr;
  logic [7:0]  add_inc;
  logic        add_from_write;
  logic        add_from_history1;
  logic        add_from_history2;
  logic [15:0] add_base;
  logic [16:0] add_total;
  logic [15:0] add_sum;

  logic        write_next;
  logic [8:0]  write_next_addr;
  logic [15:0] write_next_data;

  logic        history1_valid;
  logic [8:0]  history1_addr;
  logic [15:0] history1_data;
  logic [15:0] history2_data;

  assign busy = read_valid | access_valid | add_valid | b_men;

  logic gclk;

  rsm_clock_gate u_gate (
    .clk     (clk),
    .en      (upd_valid | sw_rd | clr_en | busy),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // port A
  // The read is dropped when port B writes the same word in this cycle, because the macro
  // guarantees neither access. The add stage then takes the sum from the write history.
  assign read_issue = read_valid && !(b_men && b_addr == read_addr);
  assign a_men = read_issue | sw_rd;
  assign a_addr = sw_rd ? sw_addr : read_addr;
  assign sw_data = a_dout;

  // add with forwarding
  always_comb begin
    if (add_from_write) begin
      add_base = b_din;
    end else if (add_from_history1) begin
      add_base = history1_data;
    end else if (add_from_history2) begin
      add_base = history2_data;
    end else begin
      add_base = a_dout;
    end
  end

  assign add_total = {1'b0, add_base} + {9'd0, add_inc};
  assign add_sum = add_total[16] ? 16'hFFFF : add_total[15:0];

  // port B source
  assign write_next = add_valid | sw_rd | clr_en;
  assign write_next_addr = add_valid ? add_addr : (sw_rd ? sw_addr : clr_addr);
  assign write_next_data = add_valid ? add_sum : 16'd0;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      access_valid <= 1'b0;
      add_valid <= 1'b0;
      b_men <= 1'b0;
      sat <= 1'b0;
      history1_valid <= 1'b0;
    end else begin
      read_valid <= upd_valid;
      access_valid <= read_valid;
      add_valid <= access_valid;
      b_men <= write_next;
      sat <= add_valid & add_total[16];
      history1_valid <= b_men;
    end
  end

  // datapath
  always_ff @(posedge gclk) begin
    read_addr <= upd_addr;
    read_inc <= upd_inc;

    access_issued <= read_issue;
    access_addr <= read_addr;
    access_inc <= read_inc;

    add_issued <= access_issued;
    add_addr <= access_addr;
    add_inc <= access_inc;
    add_from_write <= write_next && write_next_addr == access_addr;
    add_from_history1 <= b_men && b_addr == access_addr;
    add_from_history2 <= history1_valid && history1_addr == access_addr;

    b_addr <= write_next_addr;
    b_din <= write_next_data;

    history1_addr <= b_addr;
    history1_data <= b_din;
    history2_data <= history1_data;
  end

  /* verilator lint_off SYNCASYNCNET */
  // port rules
  a_no_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    !(a_men && b_men && a_addr == b_addr));

  a_skip_forwarded: assert property (@(posedge clk) disable iff (!rst_n)
    !add_valid || add_issued == !add_from_history2);

  a_sweep_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(sw_rd && (read_valid || access_valid || add_valid)));

  a_clear_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(clr_en && (add_valid || sw_rd)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
