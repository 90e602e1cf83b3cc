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
  logic [2:0]   upcoming;
  logic         record_gclk;
  logic         data_gclk;

  logic [41:0]  a11_q;
  logic [41:0]  a12_q;
  logic [41:0]  a13_q;
  logic [41:0]  a22_q;
  logic [41:0]  a23_q;
  logic [41:0]  a33_q;
  logic [41:0]  e_q;
  logic [127:0] first_word;
  logic [127:0] next_word;

  // handshake
  assign capture   = load & ~busy;
  assign accept    = pose_valid & pose_ready;
  assign done      = accept & (beat == 2'd3);
  assign advance   = accept & ~done;
  assign busy_next = capture | (busy & ~done);
  assign next_beat = beat + 2'd1;

  // upcoming is the one-hot sum group of the next beat (1, 2 or 3), kept in a
  // register so that the beat count does not steer the wide output multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      pose_valid <= 1'b0;
      pose_last  <= 1'b0;
      beat       <= 2'd0;
      upcoming   <= 3'b001;
    end else begin
      busy       <= busy_next;
      pose_valid <= hold_n & busy_next;
      if (accept) begin
        beat      <= next_beat;
        pose_last <= next_beat == 2'd3;
        upcoming  <= {upcoming[1:0], upcoming[2]};
      end
      if (capture) begin
        upcoming <= 3'b001;
      end
    end
  end

  // sums, saturated as they are captured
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
    a11_q <= frame_lost ? 42'd0 : saturate(rec_a[47:0]);
    a12_q <= frame_lost ? 42'd0 : saturate(rec_a[95:48]);
    a13_q <= frame_lost ? 42'd0 : saturate(rec_a[143:96]);
    a22_q <= frame_lost ? 42'd0 : saturate(rec_a[191:144]);
    a23_q <= frame_lost ? 42'd0 : saturate(rec_a[239:192]);
    a33_q <= frame_lost ? 42'd0 : saturate(rec_a[287:240]);
    e_q   <= frame_lost ? 42'd0 : saturate(rec_e);
  end

  // beats
  // status bit 4 of the sequencer is the last-start flag, which has its own
  // bit in beat 0, and status bits 15:5 are not sent
  assign first_word = {30'd0, rec_pose[71:48], rec_pose[47:24], rec_pose[23:0], 12'd0, rec_status[3:0], rec_status[4],
                       rec_frame, rec_index, 2'd0};

  assign next_word = ({a13_q, a12_q, a11_q, 2'd1} & {128{upcoming[0]}})
                   | ({a33_q, a23_q, a22_q, 2'd2} & {128{upcoming[1]}})
                   | ({84'd0, e_q, 2'd3} & {128{upcoming[2]}});

  // output register, loaded with beat 0 when idle and with the next beat when busy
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
      pose_data <= busy ? next_word : first_word;
    end
  end

endmodule
