module rsm_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        core_hold_n,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        rerr
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;
  localparam logic [1:0] OP_DONE  = 2'd3;

  localparam logic [7:0] STATUS_ACCEPTED = 8'h01;
  localparam logic [7:0] STATUS_ERROR    = 8'h02;
  localparam logic [7:0] STATUS_BUSY     = 8'h04;
  localparam logic [7:0] STATUS_DATA     = 8'h08;

  localparam logic [2:0] NO_FRAME = 3'd7;

  // crossings from clk
  logic ack_sync;
  logic core_up;

  rsm_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  rsm_sync u_core_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_hold_n),
    .q     (core_up)
  );

  // frame position
  logic       idle_seen;
  logic       passing;
  logic [2:0] position;
  logic       mine;
  logic [1:0] operation;

  logic       header;
  logic [3:0] hop;
  logic [1:0] header_op;
  logic       mine_byte;

  assign header    = ring_in_valid & idle_seen;
  assign hop       = ring_in_data[7:4];
  assign header_op = ring_in_data[3:2];
  assign mine_byte = ring_in_valid & mine & ~header & (position != NO_FRAME);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
      passing   <= 1'b0;
      position  <= NO_FRAME;
      mine      <= 1'b0;
      operation <= OP_DONE;
    end else begin
      idle_seen <= ~ring_in_valid;
      passing   <= hold_n & (passing | ~ring_in_valid);

      if (!ring_in_valid) begin
        position <= NO_FRAME;
      end else if (header) begin
        position <= 3'd1;
      end else if (position != NO_FRAME) begin
        position <= position + 3'd1;
      end

      if (!hold_n) begin
        mine <= 1'b0;
      end else if (header) begin
        mine      <= (hop == 4'd0) & (header_op != OP_DONE);
        operation <= header_op;
      end
    end
  end

  // address and data bytes of an own frame
  logic        frame_load;
  logic        frame_clk;
  logic [39:0] frame;

  assign frame_load = mine_byte & (position <= 3'd5);

  rsm_clock_gate u_frame_gate (
    .clk     (ring_clk),
    .en      (frame_load),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= {ring_in_data, frame[39:8]};
  end

  // handshake
  logic [1:0] settle;
  logic       handshake_idle;
  logic       status_byte;
  logic       access_byte;
  logic       launch;
  logic       complete;
  logic       abort;

  assign handshake_idle = ~req & ~ack_sync & settle[1];
  assign status_byte    = mine_byte & (position == 3'd6);
  assign access_byte    = status_byte & ((operation == OP_WRITE) | (operation == OP_READ));
  assign launch         = access_byte & hold_n & core_up & handshake_idle;
  assign complete       = req & ack_sync;
  assign abort          = req & ~ack_sync & ~core_up;

  // the synchronizers restart from zero, so ack_sync means nothing for two cycles
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      req    <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (launch) begin
        req <= 1'b1;
      end else if (complete | abort) begin
        req <= 1'b0;
      end
    end
  end

  // operands, loaded only while the handshake is idle and never reset
  logic hold_clk;

  rsm_clock_gate u_hold_gate (
    .clk     (ring_clk),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_write <= (operation == OP_WRITE);
    req_addr  <= frame[7:0];
    req_wdata <= frame[39:8];
  end

  // read result
  logic        read_capture;
  logic        read_clk;
  logic [31:0] read_data;
  logic        read_valid;
  logic        fetch_now;
  logic        fetch_hit;

  assign read_capture = complete & ~req_write;
  assign fetch_now    = read_valid & core_up;

  rsm_clock_gate u_read_gate (
    .clk     (ring_clk),
    .en      (read_capture),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= rdata;
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fetch_hit  <= 1'b0;
    end else begin
      if (!core_up) begin
        read_valid <= 1'b0;
      end else if (read_capture) begin
        read_valid <= ~rerr;
      end else if (launch & (operation == OP_READ)) begin
        read_valid <= 1'b0;
      end else if (status_byte & fetch_hit) begin
        read_valid <= 1'b0;
      end

      if (mine_byte & (position == 3'd2)) begin
        fetch_hit <= fetch_now;
      end
    end
  end

  // status byte
  logic [7:0] status;

  always_comb begin
    if (operation == OP_FETCH) begin
      status = fetch_hit ? STATUS_DATA : STATUS_ERROR;
    end else if (!core_up) begin
      status = STATUS_ERROR;
    end else if (!handshake_idle) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_ACCEPTED;
    end
  end

  // outgoing byte
  logic [7:0] out_byte;
  logic       fetch_byte;

  assign fetch_byte = mine_byte & (operation == OP_FETCH) & (position >= 3'd2) & (position <= 3'd5);

  always_comb begin
    out_byte = ring_in_data;
    if (header) begin
      if (hop != 4'd0) begin
        out_byte = {hop - 4'd1, ring_in_data[3:0]};
      end else begin
        out_byte = {hop, OP_DONE, ring_in_data[1:0]};
      end
    end else if (fetch_byte) begin
      case (position)
        3'd2:    out_byte = fetch_now ? read_data[7:0] : 8'h00;
        3'd3:    out_byte = fetch_hit ? read_data[15:8] : 8'h00;
        3'd4:    out_byte = fetch_hit ? read_data[23:16] : 8'h00;
        default: out_byte = fetch_hit ? read_data[31:24] : 8'h00;
      endcase
    end else if (status_byte) begin
      out_byte = status;
    end
  end

  // one cycle forward, lowered through D while the reset is held
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= hold_n & passing & ring_in_valid;
      ring_out_data  <= out_byte;
    end
  end

endmodule
