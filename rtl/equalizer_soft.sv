// ============================================================================
// equalizer_soft.sv: max-log soft values over the survivors, in index order
// ============================================================================

module equalizer_soft (
  input  logic                          clk,
  input  logic                          root_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          abort,
  input  logic                          modulation,
  input  logic                          begin_burst,
  input  logic                          exchange,
  input  logic                          exchange_output,
  input  logic [7:0][12:0]              path_metric,
  input  logic [7:0]                    path_valid,
  input  logic [7:0][3:0][2:0]          survivor,
  output logic                          reading,
  output logic                          busy,
  output logic                          soft_valid,
  output logic [8:0]                    soft_index,
  output logic [3:0]                    soft_value,
  output logic                          soft_last
);

  localparam int OUTPUT_DEPTH = 2;

  logic [1:0]             pass_cycle;
  logic                   fetched;
  logic                   fetched_first;
  logic                   fetched_last;
  logic                   result_ready;
  logic [2:0][1:0][12:0]  best_metric;
  logic [2:0][1:0]        best_found;
  logic [2:0]             state_a;
  logic [2:0]             state_b;
  logic [2:0]             label_a;
  logic [2:0]             label_b;
  logic [12:0]            metric_a;
  logic [12:0]            metric_b;
  logic                   valid_a;
  logic                   valid_b;
  logic                   b_wins;
  logic [12:0]            pair_metric;
  logic [2:0][3:0]        value;
  logic [2:0][3:0]        queue_value;
  logic [1:0]             queue_count;
  logic [8:0]             next_index;
  logic                   fetch_clk;
  logic                   best_clk;
  logic                   output_active;
  logic                   output_clk;

  // ---------------------------------------------------------------------------
  // Coded bits of a survivor symbol
  // ---------------------------------------------------------------------------

  // Bit k of the label is coded bit 3i+k of the symbol, as 3GPP TS 45.004
  // "Modulation", section 3.2, maps them. A GMSK symbol has its bit in bit 0.
  function automatic logic [2:0] symbol_label(input logic [2:0] phase);
    if (!modulation) begin
      symbol_label = {2'b00, phase[2]};
    end else begin
      case (phase)
        3'd0:    symbol_label = 3'b111;
        3'd1:    symbol_label = 3'b110;
        3'd2:    symbol_label = 3'b010;
        3'd3:    symbol_label = 3'b000;
        3'd4:    symbol_label = 3'b100;
        3'd5:    symbol_label = 3'b101;
        3'd6:    symbol_label = 3'b001;
        default: symbol_label = 3'b011;
      endcase
    end
  endfunction

  function automatic logic smaller(input logic [12:0] candidate, input logic [12:0] reference);
    logic [12:0] difference;
    difference = candidate - reference;
    smaller = (difference >= 13'h1000);
  endfunction

  // ===========================================================================
  // Pass over the states, two per cycle
  // ===========================================================================

  // A pass starts after every exchange whose step decides a data symbol and
  // ends before the next exchange, which is at least five cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      pass_cycle    <= 2'd0;
      fetched       <= 1'b0;
      fetched_first <= 1'b0;
      fetched_last  <= 1'b0;
      result_ready  <= 1'b0;
    end else if (abort) begin
      reading       <= 1'b0;
      pass_cycle    <= 2'd0;
      fetched       <= 1'b0;
      fetched_first <= 1'b0;
      fetched_last  <= 1'b0;
      result_ready  <= 1'b0;
    end else begin
      if (exchange && exchange_output) begin
        reading <= 1'b1;
      end else if (pass_cycle == 2'd3) begin
        reading <= 1'b0;
      end
      if (reading) begin
        pass_cycle <= pass_cycle + 2'd1;
      end
      fetched       <= reading;
      fetched_first <= reading && (pass_cycle == 2'd0);
      fetched_last  <= reading && (pass_cycle == 2'd3);
      result_ready  <= fetched_last;
    end
  end

  // Two states a cycle, registered before the compare. The fetch registers
  // load only in the four cycles of a pass, because the compare reads them
  // only in the cycle after. Reading is clear whenever the datapath clock is
  // stopped.
  assign state_a = {pass_cycle, 1'b0};
  assign state_b = {pass_cycle, 1'b1};

  clock_gate u_fetch_clock_gate (
    .clk       (root_clk),
    .enable    (reading),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    label_a  <= symbol_label(survivor[state_a][OUTPUT_DEPTH]);
    label_b  <= symbol_label(survivor[state_b][OUTPUT_DEPTH]);
    metric_a <= path_metric[state_a];
    metric_b <= path_metric[state_b];
    valid_a  <= path_valid[state_a];
    valid_b  <= path_valid[state_b];
  end

  assign b_wins      = valid_b && (!valid_a || smaller(metric_b, metric_a));
  assign pair_metric = b_wins ? metric_b : metric_a;

  // Best metric among the valid states whose bit k equals v. These registers
  // run only in the cycles after a fetch.
  clock_gate u_best_clock_gate (
    .clk       (root_clk),
    .enable    (fetched),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      for (int bit_value = 0; bit_value < 2; bit_value++) begin
        logic        match_a;
        logic        match_b;
        logic        found;
        logic [12:0] candidate;

        match_a   = valid_a && (label_a[bit_index] == 1'(bit_value));
        match_b   = valid_b && (label_b[bit_index] == 1'(bit_value));
        found     = match_a || match_b;
        candidate = (match_a && match_b) ? pair_metric : (match_a ? metric_a : metric_b);

        if (fetched_first) begin
          best_found[bit_index][bit_value]  <= found;
          best_metric[bit_index][bit_value] <= candidate;
        end else if (found && (!best_found[bit_index][bit_value]
                     || smaller(candidate, best_metric[bit_index][bit_value]))) begin
          best_found[bit_index][bit_value]  <= 1'b1;
          best_metric[bit_index][bit_value] <= candidate;
        end
      end
    end
  end

  // ===========================================================================
  // Soft value: metric difference / 16, limited to 7
  // ===========================================================================

  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      logic [12:0] difference;
      logic [12:0] magnitude;
      logic [8:0]  shifted;
      logic [2:0]  limited;

      difference = best_metric[bit_index][1] - best_metric[bit_index][0];
      magnitude  = difference[12] ? -difference : difference;
      shifted    = 9'(magnitude >> 4);
      limited    = (shifted > 9'd7) ? 3'd7 : shifted[2:0];

      if (!best_found[bit_index][1]) begin
        value[bit_index] = 4'd7;
      end else if (!best_found[bit_index][0]) begin
        value[bit_index] = -4'sd7;
      end else if (difference[12]) begin
        value[bit_index] = -{1'b0, limited};
      end else begin
        value[bit_index] = {1'b0, limited};
      end
    end
  end

  // ===========================================================================
  // Output, one value per cycle
  // ===========================================================================

  // The output registers run from a result until its last value has left,
  // and at a burst start or an abort.
  assign output_active = result_ready || (queue_count != 2'd0) || soft_valid || begin_burst || abort;

  clock_gate u_output_clock_gate (
    .clk       (root_clk),
    .enable    (output_active),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      next_index  <= 9'd0;
      soft_valid  <= 1'b0;
      soft_index  <= 9'd0;
      soft_value  <= 4'd0;
      soft_last   <= 1'b0;
    end else if (abort) begin
      queue_count <= 2'd0;
      soft_valid  <= 1'b0;
      soft_last   <= 1'b0;
    end else begin
      if (begin_burst) begin
        next_index <= 9'd0;
      end else if (queue_count != 2'd0) begin
        next_index <= next_index + 9'd1;
      end

      if (result_ready) begin
        queue_count <= modulation ? 2'd3 : 2'd1;
      end else if (queue_count != 2'd0) begin
        queue_count <= queue_count - 2'd1;
      end

      soft_valid <= (queue_count != 2'd0);
      soft_last  <= (queue_count != 2'd0) && (next_index == (modulation ? 9'd347 : 9'd115));
      if (queue_count != 2'd0) begin
        soft_index <= next_index;
        soft_value <= queue_value[0];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (result_ready) begin
      queue_value <= value;
    end else if (queue_count != 2'd0) begin
      queue_value <= {4'd0, queue_value[2:1]};
    end
  end

  assign busy = reading || fetched || result_ready || (queue_count != 2'd0);

endmodule
