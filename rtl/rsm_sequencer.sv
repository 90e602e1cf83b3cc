module rsm_sequencer #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         st_valid,
  input  logic [127:0] st_data,
  output logic         st_take,
  output logic         st_enable,

  input  logic         tile_avail,
  input  logic [2:0]   tile_avail_frame,
  output logic         tile_release,
  input  logic         meas_avail,
  input  logic [2:0]   meas_avail_frame,
  output logic         meas_release,

  output logic         geo_start,
  output logic [71:0]  seq_pose,
  output logic [47:0]  seq_vel,
  input  logic         geo_busy,

  input  logic [7:0]   bank_busy,
  input  logic [7:0]   bank_sat,
  output logic         clr_en,
  output logic [8:0]   clr_addr,

  output logic         sweep_start,
  input  logic         sweep_done,

  output logic         solve_start,
  input  logic         solve_done,
  input  logic [71:0]  solve_pose,
  input  logic         solve_singular,
  input  logic         solve_limited,

  output logic         res_load,
  input  logic         res_busy,
  output logic [71:0]  res_pose,
  output logic [15:0]  res_status,
  output logic [2:0]   res_frame,
  output logic [3:0]   res_index,

  input  logic         bist_busy,
  input  logic         bist_done,

  output logic         seq_idle,
  output logic         seq_clearing,
  output logic         seq_frame_lost,
  output logic         seq_sat,
  output logic         seq_singular,
  output logic         iter_done,
  output logic [15:0]  iter_cycles
);

  localparam int ITERATIONS = 4;
  localparam int DRAIN = 22;
  localparam int BUDGET = 1300 + 16400 / LANES;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    SETTLE,
    WALK,
    DRAIN_WAIT,
    SWEEP,
    SOLVE,
    RESULT
  } state_t;

  state_t      state;
  logic [1:0]  iteration;
  logic [4:0]  drain;
  logic [15:0] cycle_count;
  logic        solving;

  logic [3:0]  start_index;
  logic [2:0]  start_frame;
  logic        start_last;
  logic        lost;
  logic        saturated;
  logic        singular;
  logic        limited;

  // frame comparison, (start frame - buffer frame) mod 8
  logic [2:0]  frame;
  logic [2:0]  tile_difference;
  logic [2:0]  meas_difference;
  logic        tile_older;
  logic        tile_newer;
  logic        meas_older;
  logic        meas_newer;
  logic        release_older;
  logic        answer_lost;
  logic        run_start;
  logic        decide;

  // the frame of the offered start is registered before it is compared, because
  // st_data comes straight from the start port's entry multiplexer
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      frame <= '0;
    end else if (st_take) begin
      held <= 1'b0;
    end else if (st_valid && !held) begin
      held <= 1'b1;
      frame <= st_data[127:125];
    end
  end

  assign tile_difference = frame - tile_avail_frame;
  assign meas_difference = frame - meas_avail_frame;
  assign tile_older = tile_avail && tile_difference != 3'd0 && tile_difference <= 3'd4;
  assign tile_newer = tile_avail && tile_difference > 3'd4;
  assign meas_older = meas_avail && meas_difference != 3'd0 && meas_difference <= 3'd4;
  assign meas_newer = meas_avail && meas_difference > 3'd4;

  assign decide = state == IDLE && held && !bist_busy && !bist_done;
  assign release_older = decide && (tile_older || meas_older);
  assign answer_lost = decide && !release_older && (tile_newer || meas_newer);
  assign run_start = decide && !release_older && !answer_lost && tile_avail && meas_avail;

  // pose and velocity
  logic pose_gclk;
  logic record_gclk;

  rsm_clock_gate u_pose_gate (
    .clk     (clk),
    .en      (run_start || answer_lost || (solving && solve_done)),
    .test_en (scan_en),
    .gclk    (pose_gclk)
  );

  always_ff @(posedge pose_gclk) begin
    seq_pose <= solving ? solve_pose : st_data[71:0];
  end

  rsm_clock_gate u_record_gate (
    .clk     (clk),
    .en      (run_start || answer_lost),
    .test_en (scan_en),
    .gclk    (record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    seq_vel <= st_data[119:72];
    start_index <= st_data[123:120];
    start_last <= st_data[124];
    start_frame <= frame;
  end

  assign res_pose = seq_pose;
  assign res_frame = start_frame;
  assign res_index = start_index;
  assign res_status = {11'd0, start_last, lost, saturated, limited, singular};

  assign seq_idle = state == IDLE;
  assign seq_clearing = state == CLEAR;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      iteration <= '0;
      drain <= '0;
      cycle_count <= '0;
      solving <= 1'b0;
      clr_en <= 1'b0;
      clr_addr <= '0;
      st_take <= 1'b0;
      st_enable <= 1'b0;
      tile_release <= 1'b0;
      meas_release <= 1'b0;
      geo_start <= 1'b0;
      sweep_start <= 1'b0;
      solve_start <= 1'b0;
      res_load <= 1'b0;
      lost <= 1'b0;
      saturated <= 1'b0;
      singular <= 1'b0;
      limited <= 1'b0;
      seq_frame_lost <= 1'b0;
      seq_sat <= 1'b0;
      seq_singular <= 1'b0;
      iter_done <= 1'b0;
      iter_cycles <= '0;
    end else begin
      st_take <= 1'b0;
      tile_release <= 1'b0;
      meas_release <= 1'b0;
      geo_start <= 1'b0;
      sweep_start <= 1'b0;
      solve_start <= 1'b0;
      res_load <= 1'b0;
      seq_frame_lost <= 1'b0;
      seq_singular <= 1'b0;
      iter_done <= 1'b0;
      st_enable <= state != CLEAR && !bist_busy && !bist_done;
      seq_sat <= |bank_sat;

      if (geo_start) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (|bank_sat) begin
        saturated <= 1'b1;
      end

      case (state)
        CLEAR: begin
          clr_en <= 1'b1;
          if (clr_en) begin
            clr_addr <= clr_addr + 9'd1;
            if (clr_addr == 9'd511) begin
              clr_en <= 1'b0;
              state <= IDLE;
            end
          end
        end

        IDLE: begin
          if (release_older) begin
            tile_release <= tile_older;
            meas_release <= meas_older;
            state <= SETTLE;
          end
          if (answer_lost) begin
            st_take <= 1'b1;
            seq_frame_lost <= 1'b1;
            lost <= 1'b1;
            saturated <= 1'b0;
            singular <= 1'b0;
            limited <= 1'b0;
            state <= RESULT;
          end
          if (run_start) begin
            st_take <= 1'b1;
            geo_start <= 1'b1;
            iteration <= '0;
            lost <= 1'b0;
            saturated <= 1'b0;
            singular <= 1'b0;
            limited <= 1'b0;
            state <= WALK;
          end
        end

        // the stores update avail one cycle after a release
        SETTLE: begin
          state <= IDLE;
        end

        WALK: begin
          if (!geo_start && !geo_busy) begin
            drain <= 5'(DRAIN - 1);
            state <= DRAIN_WAIT;
          end
        end

        DRAIN_WAIT: begin
          if (drain != 5'd0) begin
            drain <= drain - 5'd1;
          end else if (bank_busy == 8'd0) begin
            sweep_start <= 1'b1;
            state <= SWEEP;
          end
        end

        SWEEP: begin
          if (sweep_done) begin
            solve_start <= 1'b1;
            solving <= 1'b1;
            state <= SOLVE;
          end
        end

        SOLVE: begin
          if (solve_done) begin
            solving <= 1'b0;
            iter_done <= 1'b1;
            iter_cycles <= cycle_count == 16'hFFFF ? cycle_count : cycle_count + 16'd1;
            seq_singular <= solve_singular;
            singular <= singular || solve_singular;
            limited <= limited || solve_limited;
            iteration <= iteration + 2'd1;
            if (iteration == 2'(ITERATIONS - 1)) begin
              state <= RESULT;
            end else begin
              geo_start <= 1'b1;
              state <= WALK;
            end
          end
        end

        RESULT: begin
          if (!res_busy) begin
            res_load <= 1'b1;
            tile_release <= start_last && !lost;
            meas_release <= start_last && !lost;
            state <= SETTLE;
          end
        end

        default: state <= IDLE;
      endcase

      if (bist_done) begin
        state <= CLEAR;
        solving <= 1'b0;
        clr_en <= 1'b0;
        clr_addr <= '0;
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  a_geo_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(geo_start && geo_busy));

  a_budget: assert property (@(posedge clk) disable iff (!rst_n)
    !iter_done || iter_cycles <= 16'(BUDGET));
  /* verilator lint_on SYNCASYNCNET */

endmodule
