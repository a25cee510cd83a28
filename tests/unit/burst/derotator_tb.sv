// ============================================================================
// derotator_tb.sv: derotator against the model's vectors
// ============================================================================

`timescale 1ns / 1ps

module derotator_tb;

  localparam int VECTORS = 480;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_modulation = 1'b0;
  logic [3:0]         in_symbol = '0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic               out_valid;
  logic signed [12:0] out_i;
  logic signed [12:0] out_q;
  logic [55:0]        vectors [VECTORS];
  string              directory;
  int                 checked = 0;
  int                 errors = 0;
  int                 expected_index = 0;
  int                 cycle = 0;
  int                 last_input_cycle [VECTORS];
  int                 latency;

  derotator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_modulation (in_modulation),
    .in_symbol     (in_symbol),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q)
  );

  always #4.8075 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output check, in order
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_index >= VECTORS) begin
        $display("BENCH FAIL extra output");
        errors++;
      end else begin
        latency = cycle - last_input_cycle[expected_index];
        if (out_i !== 13'(vectors[expected_index][25:13]) || out_q !== 13'(vectors[expected_index][12:0])) begin
          $display("mismatch vector %0d: got %0d %0d expected %0d %0d", expected_index, out_i, out_q,
                   $signed(vectors[expected_index][25:13]), $signed(vectors[expected_index][12:0]));
          errors++;
        end
        if (latency != (vectors[expected_index][54] ? 9 : 3)) begin
          $display("latency %0d at vector %0d", latency, expected_index);
          errors++;
        end
        checked++;
        expected_index++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/burst/vectors";
    end
    $readmemh({directory, "/derotator.hex"}, vectors);

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    // Inputs change on the falling edge, clear of the gated clock's rising
    // edge. GMSK back to back, 8PSK seven cycles apart.
    for (int index = 0; index < VECTORS; index++) begin
      in_valid      <= 1'b1;
      in_modulation <= vectors[index][54];
      in_symbol     <= vectors[index][53:50];
      in_i          <= vectors[index][49:38];
      in_q          <= vectors[index][37:26];
      last_input_cycle[index] = cycle;
      @(negedge clk);
      in_valid <= 1'b0;
      if (vectors[index][54]) begin
        repeat (6) @(negedge clk);
      end
    end

    repeat (20) @(posedge clk);
    if (checked != VECTORS) begin
      $display("only %0d of %0d results", checked, VECTORS);
      errors++;
    end
    if (errors == 0) begin
      $display("%0d vectors checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
