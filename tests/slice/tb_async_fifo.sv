// Asynchronous FIFO testbench
module tb_async_fifo;

  localparam int FIRST_DEPTH = 4;
  localparam int DEPTHS = 9;

  bit run = 1'b0;
  bit overwrite = 1'b0;
  int errors [DEPTHS];
  int words [DEPTHS];
  int fills [DEPTHS];
  int wraps [DEPTHS];
  int resets [DEPTHS];
  bit done [DEPTHS];

  // Depths 4 to 12, fast registered writers and slow direct writers in turn.
  for (genvar index = 0; index < DEPTHS; index++) begin : g_depth
    async_fifo_harness #(
      .DEPTH     (FIRST_DEPTH + index),
      .WRITE_HALF(index % 2 == 0 ? 0.5 : 1.28 + 0.11 * index),
      .READ_HALF (index % 2 == 0 ? 0.621 + 0.05 * index : 0.5),
      .REGISTERED(index % 2 == 0)
    ) u_harness (
      .run      (run),
      .overwrite(overwrite && index == 5),
      .errors   (errors[index]),
      .words    (words[index]),
      .fills    (fills[index]),
      .wraps    (wraps[index]),
      .resets   (resets[index]),
      .done     (done[index])
    );
  end

  initial begin
    int failed;
    string inject;
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "none";
    end
    overwrite = inject == "overwrite";
    $display("FIFO bench: depths %0d to %0d, inject %s", FIRST_DEPTH, FIRST_DEPTH + DEPTHS - 1, inject);
    #20;
    run = 1'b1;
    for (int index = 0; index < DEPTHS; index++) begin
      wait (done[index]);
    end
    failed = 0;
    for (int index = 0; index < DEPTHS; index++) begin
      $display("depth %2d: %0d words, %0d pointer wraps, %0d full cycles, %0d resets, %0d errors",
               FIRST_DEPTH + index, words[index], wraps[index], fills[index], resets[index], errors[index]);
      if (errors[index] != 0 || words[index] < 1000 || wraps[index] < 10 || fills[index] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d depths failed", failed);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
