module rsm_result_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold_n,
  input  logic         load,
  output logic         busy,
  input  logic [71:0]  rec_pose,
  input  logic [287:0] rec_a,
  input  logic [47:0]  rec_e,
  input  logic [15:0]  rec_status,
  input  logic [2:0]   rec_frame,
  input  logic [3:0]   rec_index,
  output logic         pose_valid,
  output logic [127:0] pose_data,
  output logic         pose_last,
  input  logic         pose_ready
);

  function automatic logic [41:0] saturate(input logic [47:0] value);
    if (value[47:41] == {7{value[47]}}) begin
      return value[41:0];
    end
    return {value[47], {41{~value[47]}}};
  endfunction

  logic         capture;
  logic         accept;
  logic         done;
  logic         busy_next;
  logic         advance;
  logic [1:0]   beat;
  logic [1:0]   next_beat;
  logic         record_gclk;
  logic         data_gclk;

  logic [47:0]  a11_q;
  logic [47:0]  a12_q;
  logic [47:0]  a13_q;
  logic [47:0]  a22_q;
  logic [47:0]  a23_q;
  logic [47:0]  a33_q;
  logic [47:0]  e_q;
  logic [47:0]  lane0;
  logic [47:0]  lane1;
  logic [47:0]  lane2;
  logic [127:0] first_word;
  logic [127:0] next_word;

  // handshake
  assign capture   = load & ~busy;
  assign accept    = pose_valid & pose_ready;
  assign done      = accept & (beat == 2'd3);
  assign advance   = accept & ~done;
  assign busy_next = capture | (busy & ~done);
  assign next_beat = beat + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      pose_valid <= 1'b0;
      pose_last  <= 1'b0;
      beat       <= 2'd0;
    end else begin
      busy       <= busy_next;
      pose_valid <= hold_n & busy_next;
      if (accept) begin
        beat      <= next_beat;
        pose_last <= next_beat == 2'd3;
      end
    end
  end

  // sums, kept at 48 bits until they are sent
  logic frame_lost;

  rsm_clock_gate u_record_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (record_gclk)
  );

  // a lost frame has no sums, and the accumulator still holds the previous start's
  assign frame_lost = rec_status[3];

  always_ff @(posedge record_gclk) begin
    a11_q <= frame_lost ? 48'd0 : rec_a[47:0];
    a12_q <= frame_lost ? 48'd0 : rec_a[95:48];
    a13_q <= frame_lost ? 48'd0 : rec_a[143:96];
    a22_q <= frame_lost ? 48'd0 : rec_a[191:144];
    a23_q <= frame_lost ? 48'd0 : rec_a[239:192];
    a33_q <= frame_lost ? 48'd0 : rec_a[287:240];
    e_q   <= frame_lost ? 48'd0 : rec_e;
  end

  // beats
  // status bit 4 of the sequencer is the last-start flag, which has its own
  // bit in beat 0, and status bits 15:5 are not sent
  assign first_word = {30'd0, rec_pose[71:48], rec_pose[47:24], rec_pose[23:0], 12'd0, rec_status[3:0], rec_status[4],
                       rec_frame, rec_index, 2'd0};

  always_comb begin
    case (next_beat)
      2'd1: begin
        lane0 = a11_q;
        lane1 = a12_q;
        lane2 = a13_q;
      end
      2'd2: begin
        lane0 = a22_q;
        lane1 = a23_q;
        lane2 = a33_q;
      end
      default: begin
        lane0 = e_q;
        lane1 = 48'd0;
        lane2 = 48'd0;
      end
    endcase
  end

  assign next_word = {saturate(lane2), saturate(lane1), saturate(lane0), next_beat};

  // output register
  rsm_clock_gate u_data_gate (
    .clk     (clk),
    .en      (capture | advance),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pose_data <= 128'd0;
    end else begin
      pose_data <= capture ? first_word : next_word;
    end
  end

endmodule
