module tb_stores;

  logic tile_go = 1'b0;
  logic map_go = 1'b0;
  logic tile_finished;
  logic map_finished;
  int   tile_passed;
  int   tile_failed;
  int   map_passed;
  int   map_failed;

  store_bench #(.MAP(1'b0)) u_tile (
    .go       (tile_go),
    .finished (tile_finished),
    .passed   (tile_passed),
    .failed   (tile_failed)
  );

  store_bench #(.MAP(1'b1)) u_map (
    .go       (map_go),
    .finished (map_finished),
    .passed   (map_passed),
    .failed   (map_failed)
  );

  initial begin
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end
    tile_go = 1'b1;
    wait (tile_finished);
    map_go = 1'b1;
    wait (map_finished);
    $display("%0d passed, %0d failed", tile_passed + map_passed, tile_failed + map_failed);
    if (tile_failed + map_failed != 0) begin
      $fatal(1, "store tests failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "store tests timed out");
  end

endmodule
