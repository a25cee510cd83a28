// ============================================================================
// equalizer_acs.sv: compare-select, path metrics and register-exchange survivors
// ============================================================================

module equalizer_acs #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          root_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          abort,
  input  logic                          modulation,
  input  logic                          start,
  input  logic [2:0]                    start_state,
  input  logic [3:0]                    start_history,
  input  logic                          ahead_valid,
  input  logic                          ahead_last,
  input  logic                          ahead_forced,
  input  logic                          ahead_known,
  input  logic                          group_valid,
  input  logic                          group_last,
  input  logic                          group_continue,
  input  logic                          group_output,
  input  logic [LANES-1:0]              group_in_a,
  input  logic [LANES-1:0]              group_in_b,
  input  logic [7:0]                    group_select_a,
  input  logic [7:0]                    group_select_b,
  input  logic [LANES-1:0]              candidate_valid,
  input  logic [LANES-1:0][2:0]         candidate_predecessor,
  input  logic [LANES-1:0][12:0]        candidate_metric,
  output logic [7:0][11:0]              head,
  output logic [7:0][12:0]              read_metric,
  output logic [7:0]                    read_valid,
  output logic [7:0][12:0]              path_metric,
  output logic [7:0]                    path_valid,
  output logic [7:0][3:0][2:0]          survivor,
  output logic                          exchange,
  output logic                          exchange_output
);

  logic [LANES-1:0]                   valid_a;
  logic [LANES-1:0]                   valid_b;
  logic [LANES-1:0][LANES-1:0]        later_smaller;
  logic [LANES-1:0]                   below_earlier;
  logic                               earlier_valid;
  logic [12:0]                        earlier_metric;
  logic [2:0]                         earlier_predecessor;
  logic [LANES-1:0]                   win_a;
  logic [LANES-1:0]                   win_b;
  logic                               win_earlier;
  logic                               result_a_valid;
  logic [12:0]                        result_a_metric;
  logic [2:0]                         result_a_predecessor;
  logic                               result_b_valid;
  logic [12:0]                        result_b_metric;
  logic [2:0]                         result_b_predecessor;
  logic [7:0][12:0]                   best_metric;
  logic [7:0][2:0]                    best_predecessor;
  logic [7:0]                         best_valid;
  logic                               closing;
  logic                               closing_forced;
  logic                               closing_known;
  logic                               bypass;
  logic [7:0][3:0][2:0]               exchanged;
  logic                               path_clk;

  // ---------------------------------------------------------------------------
  // Metric order
  // ---------------------------------------------------------------------------

  // Path metrics wrap modulo 2^13. Every compared pair lies within 2^12, so
  // the top bit of the difference orders them.
  function automatic logic smaller(input logic [12:0] metric, input logic [12:0] reference);
    logic [12:0] difference;
    difference = metric - reference;
    smaller = (difference >= 13'h1000);
  endfunction

  // A known symbol and a GMSK symbol have phase 0 or 4, so the two low bits
  // are written as constants. A survivor bit that only ever loads 0 is then
  // no flip-flop in any netlist.
  function automatic logic [2:0] new_phase(input logic [2:0] state, input logic forced,
                                           input logic known);
    new_phase[2]   = forced ? known : state[2];
    new_phase[1:0] = (!forced && modulation) ? state[1:0] : 2'b00;
  endfunction

  // ===========================================================================
  // Compare: at most two targets per group, lanes in branch order
  // ===========================================================================

  // Every pair is compared at once. A candidate wins its target when no
  // earlier one is smaller or equal and no later one is smaller, so ties go
  // to the earlier branch whatever the lane count. Targets come decoded from
  // the issue, one-hot, so that no target compare or decode is in this path.
  assign valid_a = group_in_a & candidate_valid;
  assign valid_b = group_in_b & candidate_valid;

  // Target A may have begun in the previous group
  always_comb begin
    earlier_valid       = 1'b0;
    earlier_metric      = 13'd0;
    earlier_predecessor = 3'd0;
    for (int state = 0; state < 8; state++) begin
      earlier_valid       = earlier_valid | (group_select_a[state] && best_valid[state]);
      earlier_metric      = earlier_metric | (group_select_a[state] ? best_metric[state] : 13'd0);
      earlier_predecessor = earlier_predecessor
                          | (group_select_a[state] ? best_predecessor[state] : 3'd0);
    end
    earlier_valid = earlier_valid && group_continue;
  end

  always_comb begin
    for (int earlier = 0; earlier < LANES; earlier++) begin
      for (int later = 0; later < LANES; later++) begin
        later_smaller[earlier][later] = (later > earlier)
                                     && smaller(candidate_metric[later], candidate_metric[earlier]);
      end
      below_earlier[earlier] = smaller(candidate_metric[earlier], earlier_metric);
    end
  end

  always_comb begin
    win_earlier = earlier_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      win_earlier = win_earlier && !(valid_a[lane] && below_earlier[lane]);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      win_a[lane] = valid_a[lane] && !(earlier_valid && !below_earlier[lane]);
      win_b[lane] = valid_b[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          win_a[lane] = win_a[lane] && !(valid_a[other] && !later_smaller[other][lane]);
          win_b[lane] = win_b[lane] && !(valid_b[other] && !later_smaller[other][lane]);
        end else if (other > lane) begin
          win_a[lane] = win_a[lane] && !(valid_a[other] && later_smaller[lane][other]);
          win_b[lane] = win_b[lane] && !(valid_b[other] && later_smaller[lane][other]);
        end
      end
    end
  end

  always_comb begin
    result_a_valid       = win_earlier;
    result_a_metric      = win_earlier ? earlier_metric : 13'd0;
    result_a_predecessor = win_earlier ? earlier_predecessor : 3'd0;
    result_b_valid       = 1'b0;
    result_b_metric      = 13'd0;
    result_b_predecessor = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      result_a_valid       = result_a_valid || win_a[lane];
      result_a_metric      = result_a_metric | (win_a[lane] ? candidate_metric[lane] : 13'd0);
      result_a_predecessor = result_a_predecessor
                           | (win_a[lane] ? candidate_predecessor[lane] : 3'd0);
      result_b_valid       = result_b_valid || win_b[lane];
      result_b_metric      = result_b_metric | (win_b[lane] ? candidate_metric[lane] : 13'd0);
      result_b_predecessor = result_b_predecessor
                           | (win_b[lane] ? candidate_predecessor[lane] : 3'd0);
    end
  end

  // Each state's best candidate has its own gate, open only in the compare
  // cycles of a group that selects that state, at most two in a step. The
  // group valid flag is clear whenever the datapath clock is stopped.
  for (genvar state = 0; state < 8; state++) begin : g_best
    logic        load;
    logic        best_clk;
    logic        valid;
    logic [12:0] metric;
    logic [2:0]  predecessor;

    assign load = group_valid && (group_select_a[state] || group_select_b[state]);

    clock_gate u_clock_gate (
      .clk       (root_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (best_clk)
    );

    always_ff @(posedge best_clk) begin
      if (group_select_a[state]) begin
        valid       <= result_a_valid;
        metric      <= result_a_metric;
        predecessor <= result_a_predecessor;
      end else begin
        valid       <= result_b_valid;
        metric      <= result_b_metric;
        predecessor <= result_b_predecessor;
      end
    end

    assign best_valid[state]       = valid;
    assign best_metric[state]      = metric;
    assign best_predecessor[state] = predecessor;
  end

  // ===========================================================================
  // Survivor update, one cycle after the last group of a step
  // ===========================================================================

  assign closing = group_valid && group_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange        <= 1'b0;
      exchange_output <= 1'b0;
      bypass          <= 1'b0;
    end else begin
      exchange        <= closing && !abort;
      exchange_output <= closing && group_output && !abort;
      bypass          <= ((ahead_valid && ahead_last) || closing) && !abort;
    end
  end

  // The next step may begin reading in the last compare cycle of this step
  // (GMSK) or in the exchange cycle. The states it reads are final by then, so
  // it reads the exchanged survivors. The select is registered a cycle ahead,
  // because it fans out to every lane.
  always_ff @(posedge clk) begin
    if (ahead_valid && ahead_last) begin
      closing_forced <= ahead_forced;
      closing_known  <= ahead_known;
    end
  end

  always_comb begin
    for (int state = 0; state < 8; state++) begin
      exchanged[state][0] = new_phase(3'(state), closing_forced, closing_known);
      for (int slot = 1; slot < 4; slot++) begin
        exchanged[state][slot] = survivor[best_predecessor[state]][slot - 1];
      end
    end
  end

  // The path state changes only at a half start and at an exchange, so it
  // runs on its own gated clock and needs no hold path.
  clock_gate u_clock_gate (
    .clk       (root_clk),
    .enable    (start || exchange),
    .scan_en   (scan_en),
    .gated_clk (path_clk)
  );

  // The lanes read the survivors on every datapath edge, also in the build
  // and accept cycles before the first start, whose results nothing uses.
  // Eight survivor bits only ever load 0 (see new_phase), so synthesis makes
  // them constants. The reset makes the RTL agree with that from reset on;
  // without it, those registers kept their start values until the first start.
  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
      path_valid  <= '0;
      survivor    <= '0;
    end else if (start) begin
      for (int state = 0; state < 8; state++) begin
        path_metric[state] <= 13'd0;
        path_valid[state]  <= (3'(state) == start_state);
        // Training phases are 0 or 4
        for (int slot = 0; slot < 4; slot++) begin
          survivor[state][slot] <= {start_history[slot], 2'b00};
        end
      end
    end else begin
      path_metric <= best_metric;
      path_valid  <= best_valid;
      survivor    <= exchanged;
    end
  end

  // ===========================================================================
  // Reads of the next step
  // ===========================================================================

  assign head        = bypass ? exchanged : survivor;
  assign read_metric = exchange ? best_metric : path_metric;
  assign read_valid  = exchange ? best_valid : path_valid;

endmodule
