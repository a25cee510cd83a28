// ============================================================================
// reset_sync_tb.sv: reset synchronizer in functional and test mode
// ============================================================================

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset_n;

  reset_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Clock, 10 ns, stopped on request after a falling edge
  logic clock_running = 1'b1;

  always begin
    #5;
    if (clock_running) begin
      clk = ~clk;
    end
  end

  // Expected output
  // Functional mode asserts at once and releases at the second rising edge
  // after rst_n rises. Test mode passes rst_n straight through.
  int   edges_since_release = 0;
  logic expected;

  always @(posedge clk) begin
    if (rst_n && edges_since_release < 2) begin
      edges_since_release++;
    end
  end

  always @(negedge rst_n) begin
    edges_since_release = 0;
  end

  assign expected = test_mode ? rst_n : (rst_n && edges_since_release >= 2);

  // Output check, every nanosecond between the events
  int checks = 0;
  int errors = 0;

  initial begin
    #0.5;
    forever begin
      checks++;
      if (reset_n !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH FAIL at %0.1f ns: reset_n %b, expected %b (rst_n %b, test_mode %b, %0d edges since release)",
                   $realtime, reset_n, expected, rst_n, test_mode, edges_since_release);
        end
      end
      #1;
    end
  end

  // Stimulus
  // Every change comes 1 to 9 ns after a rising edge, never on one.
  int functional_releases = 0;
  int test_mode_changes = 0;

  task automatic set_reset(input logic value, input int offset);
    @(posedge clk);
    #(offset);
    rst_n = value;
    if (value && !test_mode) begin
      functional_releases++;
    end
    if (test_mode) begin
      test_mode_changes++;
    end
  endtask

  task automatic stop_clock();
    @(negedge clk);
    clock_running = 1'b0;
  endtask

  task automatic set_test_mode(input logic value);
    @(posedge clk);
    #3;
    test_mode = value;
  endtask

  initial begin
    // Release at every offset, held for six edges
    repeat (3) @(posedge clk);
    for (int offset = 1; offset <= 9; offset++) begin
      set_reset(1'b1, offset);
      repeat (5) @(posedge clk);
      set_reset(1'b0, 10 - offset);
      repeat (2) @(posedge clk);
    end

    // Assertion for 2 ns between two edges
    set_reset(1'b1, 2);
    repeat (4) @(posedge clk);
    #4;
    rst_n = 1'b0;
    #2;
    rst_n = 1'b1;
    functional_releases++;
    repeat (4) @(posedge clk);

    // Assertion again one edge after a release
    set_reset(1'b0, 7);
    set_reset(1'b1, 3);
    set_reset(1'b0, 6);
    repeat (2) @(posedge clk);
    set_reset(1'b1, 5);
    repeat (4) @(posedge clk);

    // Assertion and release with the clock stopped
    stop_clock();
    #23;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    functional_releases++;
    #60;
    clock_running = 1'b1;
    repeat (4) @(posedge clk);

    // Random functional resets
    for (int step = 0; step < 40; step++) begin
      set_reset(1'b0, $urandom_range(1, 9));
      repeat ($urandom_range(0, 2)) @(posedge clk);
      set_reset(1'b1, $urandom_range(1, 9));
      repeat ($urandom_range(0, 4)) @(posedge clk);
    end

    // Test mode with the clock running
    set_reset(1'b0, 4);
    set_test_mode(1'b1);
    for (int step = 0; step < 40; step++) begin
      set_reset(~rst_n, $urandom_range(1, 9));
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end

    // Test mode with the clock stopped, as in a shift of the other domain
    if (rst_n) begin
      set_reset(1'b0, 2);
    end
    stop_clock();
    for (int step = 0; step < 10; step++) begin
      #($urandom_range(3, 30));
      rst_n = ~rst_n;
      test_mode_changes++;
    end
    #10;
    rst_n = 1'b0;
    #10;
    clock_running = 1'b1;

    // Back to functional mode
    set_test_mode(1'b0);
    repeat (2) @(posedge clk);
    set_reset(1'b1, 6);
    repeat (4) @(posedge clk);
    #2;

    $display("checked %0d samples over %0d functional releases and %0d test-mode changes",
             checks, functional_releases, test_mode_changes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
