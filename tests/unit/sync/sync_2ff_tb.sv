// ============================================================================
// sync_2ff_tb.sv: level synchronizer against its two-edge rule
// ============================================================================

module sync_2ff_tb;

  localparam int WIDTH = 3;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;

  sync_2ff #(
    .WIDTH (WIDTH)
  ) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  // Destination clock, rising at 5 ns past every 10 ns
  always #5 clk = ~clk;

  // Expected output
  // The input is taken at each edge after the release and shows at the
  // output from the next edge on, so q holds the input of the edge before
  // last and is 0 until two edges have passed.
  int               edges_since_release = 0;
  logic [WIDTH-1:0] taken_last = '0;
  logic [WIDTH-1:0] taken_before = '0;
  logic [WIDTH-1:0] expected;

  always @(posedge clk) begin
    if (rst_n) begin
      taken_before = taken_last;
      taken_last = d;
      edges_since_release++;
    end
  end

  always @(negedge rst_n) begin
    edges_since_release = 0;
    taken_last = '0;
    taken_before = '0;
  end

  assign expected = (rst_n && edges_since_release >= 2) ? taken_before : '0;

  // Output check, every nanosecond between the events
  int               checks = 0;
  int               errors = 0;
  logic [WIDTH-1:0] seen_rise = '0;
  logic [WIDTH-1:0] seen_fall = '0;
  logic [WIDTH-1:0] q_before = '0;

  initial begin
    #0.5;
    forever begin
      checks++;
      if (q !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH FAIL at %0.1f ns: q %b, expected %b (d %b, rst_n %b, %0d edges since release)",
                   $realtime, q, expected, d, rst_n, edges_since_release);
        end
      end
      seen_rise |= q & ~q_before;
      seen_fall |= ~q & q_before;
      q_before = q;
      #1;
    end
  end

  // Stimulus
  // The input changes between edges, 1 to 9 ns after a rising edge, as a
  // level from another clock domain would.
  task automatic change_input(input logic [WIDTH-1:0] value, input int hold_edges);
    @(posedge clk);
    #($urandom_range(1, 9));
    d = value;
    repeat (hold_edges - 1) @(posedge clk);
  endtask

  task automatic apply_reset(input int length_edges);
    @(posedge clk);
    #($urandom_range(1, 9));
    rst_n = 1'b0;
    repeat (length_edges) @(posedge clk);
    #($urandom_range(1, 9));
    rst_n = 1'b1;
  endtask

  int releases = 0;

  initial begin
    // Input changing in reset
    repeat (2) @(posedge clk);
    d = '1;
    repeat (2) @(posedge clk);
    #3;
    d = 3'b010;
    @(posedge clk);
    #4;
    rst_n = 1'b1;
    releases++;

    // Each bit alone, one and zero
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      change_input(WIDTH'(1) << bit_index, 4);
      change_input('0, 4);
    end
    change_input('1, 4);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      change_input(~(WIDTH'(1) << bit_index), 4);
      change_input('1, 4);
    end

    // Random levels, some held for a single edge
    for (int step = 0; step < 300; step++) begin
      change_input(WIDTH'($urandom), $urandom_range(1, 4));
    end

    // Reset with every output bit high, then random levels again
    change_input('1, 4);
    apply_reset(3);
    releases++;
    for (int step = 0; step < 100; step++) begin
      change_input(WIDTH'($urandom), $urandom_range(1, 4));
      if (step % 25 == 12) begin
        apply_reset($urandom_range(1, 3));
        releases++;
      end
    end
    repeat (4) @(posedge clk);
    #2;

    if (seen_rise != '1 || seen_fall != '1) begin
      $display("BENCH FAIL output bits that never rose %b, never fell %b", ~seen_rise, ~seen_fall);
      errors++;
    end
    $display("checked %0d samples of %0d bits over %0d releases", checks, WIDTH, releases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
