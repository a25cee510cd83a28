// ============================================================================
// gate_counter.sv: open share of every clock gate on a bench run
// ============================================================================
// Bound into every clock_gate instance for the power analysis alone. It counts
// the rising edges of the free clock and of the gated clock between two times
// given as plusargs, and prints one line per gate at the end of the run. It is
// never part of the design or of its testbench.

module gate_counter (
  input logic clk,
  input logic gated_clk
);

  longint unsigned clock_edges;
  longint unsigned gated_edges;
  real             from_ns;
  real             to_ns;

  initial begin
    clock_edges = 0;
    gated_edges = 0;
    if (!$value$plusargs("window_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    if (!$value$plusargs("window_to_ns=%f", to_ns)) begin
      to_ns = 1.0e18;
    end
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      clock_edges <= clock_edges + 1;
    end
  end

  always @(posedge gated_clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      gated_edges <= gated_edges + 1;
    end
  end

  final begin
    $display("GATE %m %0d %0d", clock_edges, gated_edges);
  end

endmodule

bind clock_gate gate_counter u_gate_counter (
  .clk       (clk),
  .gated_clk (gated_clk)
);
