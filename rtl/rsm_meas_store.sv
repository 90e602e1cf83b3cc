module rsm_meas_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold_n,
  input  logic        map_valid,
  input  logic [63:0] map_data,
  input  logic        map_last,
  input  logic [2:0]  map_frame,
  output logic        map_ready,
  input  logic        quiesce,
  input  logic        bist_busy,
  input  logic        bist_flush,
  output logic        quiet,
  output logic        rec_err,
  output logic        avail,
  output logic [2:0]  avail_frame,
  input  logic        release_buf,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic [1:0]  mem_men,
  output logic [1:0]  mem_wen,
  output logic [17:0] mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);

  logic        accept;
  logic        allow;
  logic        head_valid;
  logic [67:0] head;
  logic        pop;
  logic        link_mid;
  logic        boundary_next;
  logic        drained_next;

  logic        discard;
  logic        high_half;
  logic [7:0]  beat;
  logic        fill_buf;
  logic        read_buf;
  logic [1:0]  full;
  logic [2:0]  frame0;
  logic [2:0]  frame1;
  logic        store_low;
  logic        store_high;
  logic        store;
  logic        final_beat;
  logic        complete;
  logic        early;
  logic        late;
  logic        head_last;

  logic        write_q;
  logic        write_done_q;
  logic        write_macro;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        write_gclk;

  logic        release_go;
  logic        filled;
  logic        read_go;
  logic        read_valid1;
  logic        read_valid2;
  logic        read_macro1;
  logic        read_macro2;
  logic        read_gclk;

  // input skid buffer
  assign accept = map_valid & map_ready;

  rsm_skid_buffer #(
    .WIDTH (68)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (allow),
    .in_valid  (map_valid),
    .in_data   ({map_frame, map_last, map_data}),
    .in_ready  (map_ready),
    .out_valid (head_valid),
    .out_data  (head),
    .out_pop   (pop)
  );

  // admission as in the tile store
  assign boundary_next = accept ? map_last : ~link_mid;
  assign drained_next  = ~head_valid & ~accept;
  assign allow         = hold_n & ~bist_busy & (~boundary_next | (~quiesce & drained_next & ~full[fill_buf]));
  assign quiet         = ~map_ready & ~head_valid & ~write_q & ~link_mid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_mid <= 1'b0;
    end else if (accept) begin
      link_mid <= ~map_last;
    end
  end

  // a beat is written low word first and popped with its high word, and the
  // record checks are made then
  assign head_last  = head[64];
  assign final_beat = beat == 8'd255;
  assign store_low  = head_valid & ~bist_busy & ~discard & ~high_half & ~full[fill_buf];
  assign store_high = high_half & ~bist_busy;
  assign store      = store_low | store_high;
  assign pop        = store_high | (head_valid & ~bist_busy & discard);
  assign complete   = store_high & head_last & final_beat;
  assign early      = store_high & head_last & ~final_beat;
  assign late       = store_high & ~head_last & final_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard   <= 1'b1;
      high_half <= 1'b0;
      beat      <= 8'd0;
      fill_buf  <= 1'b0;
      rec_err   <= 1'b0;
    end else begin
      rec_err <= early | late;
      if (store_low) begin
        high_half <= 1'b1;
      end else if (store_high) begin
        high_half <= 1'b0;
      end
      if (store_high) begin
        beat <= head_last ? 8'd0 : beat + 8'd1;
      end
      if (discard) begin
        discard <= ~(pop & head_last);
      end else begin
        discard <= late;
      end
      if (complete) begin
        fill_buf <= ~fill_buf;
      end
    end
  end

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      write_done_q <= 1'b0;
      write_macro  <= 1'b0;
      write_addr   <= 9'd0;
    end else begin
      write_q      <= store;
      write_done_q <= complete;
      if (store) begin
        write_macro <= fill_buf;
        write_addr  <= {beat, high_half};
      end
    end
  end

  rsm_clock_gate u_write_gate (
    .clk     (clk),
    .en      (store),
    .test_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_data <= high_half ? head[63:32] : head[31:0];
  end

  // buffer states, full after the last word is written
  assign release_go  = release_buf & full[read_buf];
  assign filled      = write_q & write_done_q;
  assign avail       = full[read_buf];
  assign avail_frame = read_buf ? frame1 : frame0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full     <= 2'b00;
      read_buf <= 1'b0;
      frame0   <= 3'd0;
      frame1   <= 3'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        full[b] <= ~bist_flush & ((full[b] & ~(release_go & (read_buf == b[0]))) | (filled & (write_macro == b[0])));
      end
      if (bist_flush) begin
        read_buf <= fill_buf;
      end else if (release_go) begin
        read_buf <= ~read_buf;
      end
      if (complete & ~fill_buf) begin
        frame0 <= head[67:65];
      end
      if (complete & fill_buf) begin
        frame1 <= head[67:65];
      end
    end
  end

  // macro ports
  assign read_go = rd_en & avail & ~bist_busy;
  assign mem_din = {2{write_data}};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      mem_wen[i]         = ~bist_busy & write_q & (write_macro == i[0]);
      mem_men[i]         = mem_wen[i] | (read_go & (read_buf == i[0]));
      mem_addr[9*i +: 9] = (read_go & (read_buf == i[0])) ? rd_addr : write_addr;
    end
  end

  // read select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_macro1 <= 1'b0;
      read_macro2 <= 1'b0;
    end else begin
      read_valid1 <= read_go;
      read_valid2 <= read_valid1;
      read_macro1 <= read_buf;
      read_macro2 <= read_macro1;
    end
  end

  rsm_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_valid2),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    rd_data <= read_macro2 ? mem_dout[63:32] : mem_dout[31:0];
  end

endmodule
