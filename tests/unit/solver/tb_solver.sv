module tb_solver;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         done;
  logic [287:0] acc_a;
  logic [143:0] acc_g;
  logic [31:0]  cfg_det_floor;
  logic [15:0]  cfg_step_limit;
  logic [143:0] cfg_step;
  logic [71:0]  pose_in;
  logic [71:0]  pose_out;
  logic         singular;
  logic         limited;

  always #5 clk = ~clk;

  rsm_solver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .acc_a          (acc_a),
    .acc_g          (acc_g),
    .cfg_det_floor  (cfg_det_floor),
    .cfg_step_limit (cfg_step_limit),
    .cfg_step       (cfg_step),
    .pose_in        (pose_in),
    .pose_out       (pose_out),
    .singular       (singular),
    .limited        (limited)
  );

  initial begin
    string path;
    string name;
    int file;
    int fields;
    int passed;
    int failed;
    int cycles;
    int shortest;
    int longest;
    int singular_longest;
    logic [71:0] expect_pose;
    logic [3:0]  expect_flags;

    passed = 0;
    failed = 0;
    shortest = 1 << 30;
    longest = 0;
    singular_longest = 0;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (!$feof(file)) begin
      @(negedge clk);
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %s\n", acc_a, acc_g, cfg_step, cfg_det_floor,
                       cfg_step_limit, pose_in, expect_pose, expect_flags, name);
      if (fields != 9) begin
        break;
      end

      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 1000) begin
          break;
        end
      end

      if (done && pose_out == expect_pose && singular == expect_flags[0] && limited == expect_flags[1]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL %0d %s: pose %h expected %h, singular %b/%b, limited %b/%b, %0d cycles",
                   passed + failed, name, pose_out, expect_pose, singular, expect_flags[0],
                   limited, expect_flags[1], cycles);
        end
      end

      if (expect_flags[0]) begin
        singular_longest = cycles > singular_longest ? cycles : singular_longest;
      end else begin
        longest = cycles > longest ? cycles : longest;
      end
      shortest = cycles < shortest ? cycles : shortest;
    end
    $fclose(file);

    // cycles counts from the start cycle to the done cycle, both included
    $display("solve cycles: %0d to %0d, %0d at most when singular", shortest + 1, longest + 1, singular_longest + 1);
    if (longest + 1 > 210 || passed + failed == 0) begin
      failed++;
      $display("FAIL solve takes %0d cycles (limit 210) or no cases ran", longest + 1);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "solver mismatch");
    end
    $finish;
  end

endmodule
