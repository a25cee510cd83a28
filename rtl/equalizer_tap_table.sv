// ============================================================================
// equalizer_tap_table.sv: rotated-tap table entries built from detector taps
// ============================================================================

module equalizer_tap_table (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic [2:0]              load_index,
  input  logic [4:0][12:0]        tap_i,
  input  logic [4:0][12:0]        tap_q,
  output logic [4:0][1:0][8:0]    base_i,
  output logic [4:0][1:0][8:0]    base_q
);

  logic               table_clk;
  logic signed [12:0] selected_i;
  logic signed [12:0] selected_q;
  logic signed [10:0] rounded_i;
  logic signed [10:0] rounded_q;
  logic [8:0]         entry_i;
  logic [8:0]         entry_q;
  logic signed [13:0] difference;
  logic signed [13:0] total;
  logic signed [21:0] product_i;
  logic signed [21:0] product_q;
  logic signed [10:0] scaled_i;
  logic signed [10:0] scaled_q;
  logic [4:0][8:0]    phase_0_i;
  logic [4:0][8:0]    phase_0_q;
  logic [4:0][8:0]    phase_1_i;
  logic [4:0][8:0]    phase_1_q;

  // ---------------------------------------------------------------------------
  // Saturation to the entry range
  // ---------------------------------------------------------------------------

  function automatic logic [8:0] limit_entry(input logic signed [10:0] value);
    if (value > 11'sd255) begin
      limit_entry = 9'd255;
    end else if (value < -11'sd255) begin
      limit_entry = 9'h101;
    end else begin
      limit_entry = value[8:0];
    end
  endfunction

  // The table registers run only while the table is loaded, so every one of
  // them shifts on each edge and needs no hold path.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // ===========================================================================
  // Stage 1: phase-0 entry, sum and difference of one tap
  // ===========================================================================

  // The load index counts 0 to 4. Its unused codes select tap 4, so that the
  // selection is defined in every state.
  function automatic logic [12:0] tap_at(input logic [4:0][12:0] tap,
                                         input logic [2:0]       index);
    tap_at = tap[4];
    for (int k = 0; k < 4; k++) begin
      if (index == 3'(k)) begin
        tap_at = tap[k];
      end
    end
  endfunction

  assign selected_i = signed'(tap_at(tap_i, load_index));
  assign selected_q = signed'(tap_at(tap_q, load_index));

  // Divided by eight, rounded half up
  assign rounded_i = 11'((14'(selected_i) + 14'sd4) >>> 3);
  assign rounded_q = 11'((14'(selected_q) + 14'sd4) >>> 3);

  always_ff @(posedge table_clk) begin
    entry_i    <= limit_entry(rounded_i);
    entry_q    <= limit_entry(rounded_q);
    difference <= 14'(selected_i) - 14'(selected_q);
    total      <= 14'(selected_i) + 14'(selected_q);
  end

  // ===========================================================================
  // Stage 2: phase-1 entry and the shift into the table
  // ===========================================================================

  // Tap times (1 + j) x 181/256, divided by eight, with 181 = 128 + 32 + 16 + 4 + 1
  assign product_i = (22'(difference) <<< 7) + (22'(difference) <<< 5)
                   + (22'(difference) <<< 4) + (22'(difference) <<< 2)
                   + 22'(difference);
  assign product_q = (22'(total) <<< 7) + (22'(total) <<< 5)
                   + (22'(total) <<< 4) + (22'(total) <<< 2)
                   + 22'(total);

  assign scaled_i = 11'((product_i + 22'sd1024) >>> 11);
  assign scaled_q = 11'((product_q + 22'sd1024) >>> 11);

  // Taps enter at entry 4 and leave stage 1 one cycle after their index, so
  // after six edges entry k holds tap k.
  always_ff @(posedge table_clk) begin
    phase_0_i <= {entry_i, phase_0_i[4:1]};
    phase_0_q <= {entry_q, phase_0_q[4:1]};
    phase_1_i <= {limit_entry(scaled_i), phase_1_i[4:1]};
    phase_1_q <= {limit_entry(scaled_q), phase_1_q[4:1]};
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      base_i[k] = {phase_1_i[k], phase_0_i[k]};
      base_q[k] = {phase_1_q[k], phase_0_q[k]};
    end
  end

endmodule
