// ============================================================================
// blind_detector.sv: GMSK or 8PSK decision from training-sequence fits
// ============================================================================

module blind_detector (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    burst_abort,
  input  logic                    start_valid,
  output logic                    start_ready,
  input  logic [6:0]              start_channel,
  input  logic [1:0]              start_place,
  input  logic [1:0]              start_tag,
  input  logic [2:0]              start_tsc,
  output logic                    sample_read_valid,
  output logic [7:0]              sample_read_symbol,
  input  logic                    sample_valid,
  input  logic signed [11:0]      sample_i,
  input  logic signed [11:0]      sample_q,
  output logic                    detect_valid,
  input  logic                    detect_ready,
  output logic                    detect_modulation,
  output logic [4:0][12:0]        detect_tap_i,
  output logic [4:0][12:0]        detect_tap_q,
  output logic [19:0]             detect_fit_gmsk,
  output logic [19:0]             detect_fit_8psk,
  output logic [6:0]              detect_channel,
  output logic [1:0]              detect_place,
  output logic [1:0]              detect_tag,
  output logic [2:0]              detect_tsc,
  output logic [3:0]              detect_bank,
  output logic [9:0]              detect_row_base
);

  // The decision takes a cycle of its own between the last fit and the
  // result, so that the fit compare ends in a register.
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE,
    DECIDE
  } state_t;

  // Passes in order: GMSK correlation, GMSK fit, 8PSK correlation, 8PSK fit.
  // Pass bit 1 is the hypothesis, bit 0 selects the fit.
  localparam logic [7:0] CORRELATION_FIRST = 8'd66;
  localparam logic [7:0] FIT_FIRST         = 8'd65;
  localparam logic [4:0] CORRELATION_COUNT = 5'd20;
  localparam logic [4:0] FIT_COUNT         = 5'd22;

  state_t             state;
  logic [8:0]         slot_remainder;
  logic [1:0]         pass;
  logic               hypothesis;
  logic               fit_pass;
  logic               pass_start;
  logic               pass_end;
  logic [25:0]        training;
  logic [4:0]         requests_left;
  logic [2:0]         pace;
  logic [3:0]         arrival_symbol;
  logic               derotated_valid;
  logic signed [12:0] derotated_i;
  logic signed [12:0] derotated_q;
  logic [4:0]         samples_left;
  logic signed [12:0] value_i;
  logic signed [12:0] value_q;
  logic [4:0]         value_index;
  logic               value_last;
  logic               stepping;
  logic [2:0]         delay;
  logic [4:0]         index;
  logic               sign;
  logic               in_window;
  logic signed [16:0] accumulator_i [5];
  logic signed [16:0] accumulator_q [5];
  logic signed [16:0] selected_i;
  logic signed [16:0] selected_q;
  logic signed [12:0] tap_i;
  logic signed [12:0] tap_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] correlation_i;
  logic signed [17:0] correlation_q;
  logic signed [15:0] error_base_i;
  logic signed [15:0] error_base_q;
  logic signed [16:0] error_sum_i;
  logic signed [16:0] error_sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic               error_done;
  logic               error_last;
  logic [14:0]        magnitude_i;
  logic [14:0]        magnitude_q;
  logic               magnitude_valid;
  logic               magnitude_last;
  logic [19:0]        fit;
  logic [19:0]        fit_gmsk;
  logic [4:0][12:0]   best_tap_i;
  logic [4:0][12:0]   best_tap_q;
  logic               start_take;
  logic               location_load;
  logic               location_clk;
  logic               value_load;
  logic               value_clk;
  logic               error_load;
  logic               error_clk;
  logic               magnitude_clk;
  logic               fit_load;
  logic               fit_clk;
  logic               result_load;
  logic               result_clk;
  logic               decision;
  logic               active;
  logic               unit_clk;

  assign hypothesis = pass[1];
  assign fit_pass   = pass[0];

  // ---------------------------------------------------------------------------
  // Training sequences, 3GPP TS 45.002 section 5.2.3
  // ---------------------------------------------------------------------------

  // Bit m of the sequence is training[25 - m].
  always_comb begin
    case (detect_tsc)
      3'd0:    training = 26'b00100101110000100010010111;
      3'd1:    training = 26'b00101101110111100010110111;
      3'd2:    training = 26'b01000011101110100100001110;
      3'd3:    training = 26'b01000111101101000100011110;
      3'd4:    training = 26'b00011010111001000001101011;
      3'd5:    training = 26'b01001110101100000100111010;
      3'd6:    training = 26'b10100111110110001010011111;
      default: training = 26'b11101111000100101110111100;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  assign start_ready  = state == IDLE;
  assign detect_valid = state == DONE;

  // Control, requests, steps and the decision stop while the detector is idle
  // or holds a result. The gate opens for a start, a result taken or an abort,
  // and stays open until the last error and magnitude flags have cleared.
  // The request pace, the arrival symbol and the value index are reloaded at
  // every pass start, so the counts that they skip while stopped are never
  // read.
  assign active = state == RUN || state == DECIDE || start_valid || detect_ready || burst_abort
               || error_done || magnitude_valid;

  clock_gate u_unit_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      pass       <= 2'd0;
      pass_start <= 1'b0;
    end else if (burst_abort) begin
      state      <= IDLE;
      pass_start <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start_valid) begin
            state      <= RUN;
            pass       <= 2'd0;
            pass_start <= 1'b1;
          end
        end
        RUN: begin
          if (pass_end) begin
            pass <= pass + 2'd1;
            if (pass == 2'd3) begin
              state <= DECIDE;
            end else begin
              pass_start <= 1'b1;
            end
          end
        end
        DECIDE: begin
          state <= DONE;
        end
        default: begin
          if (detect_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Burst fields and soft-bit store location: bank s mod 9, word s div 9 * 22
  // ---------------------------------------------------------------------------

  assign start_take    = state == IDLE && start_valid;
  assign location_load = start_take || slot_remainder >= 9'd9;

  clock_gate u_location_clock_gate (
    .clk       (clk),
    .enable    (location_load),
    .scan_en   (scan_en),
    .gated_clk (location_clk)
  );

  // Slot s = 4 * channel + place is divided by repeated subtraction, at most
  // 42 steps, well inside the detection time.
  always_ff @(posedge location_clk) begin
    if (start_take) begin
      detect_channel  <= start_channel;
      detect_place    <= start_place;
      detect_tag      <= start_tag;
      detect_tsc      <= start_tsc;
      slot_remainder  <= {start_channel, start_place};
      detect_row_base <= 10'd0;
    end else begin
      slot_remainder  <= slot_remainder - 9'd9;
      detect_row_base <= detect_row_base + 10'd22;
    end
  end

  assign detect_bank = slot_remainder[3:0];

  // ---------------------------------------------------------------------------
  // Sample requests
  // ---------------------------------------------------------------------------

  // One request every 5 cycles (GMSK) or 7 cycles (8PSK, the derotator's
  // spacing); each sample then takes five accumulation steps.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      requests_left      <= 5'd0;
      pace               <= 3'd0;
      sample_read_valid  <= 1'b0;
      sample_read_symbol <= 8'd0;
    end else if (burst_abort) begin
      requests_left     <= 5'd0;
      sample_read_valid <= 1'b0;
    end else if (pass_start) begin
      requests_left      <= fit_pass ? FIT_COUNT - 5'd1 : CORRELATION_COUNT - 5'd1;
      pace               <= hypothesis ? 3'd7 : 3'd5;
      sample_read_valid  <= 1'b1;
      sample_read_symbol <= fit_pass ? FIT_FIRST : CORRELATION_FIRST;
    end else if (requests_left != 5'd0 && pace == 3'd1) begin
      requests_left      <= requests_left - 5'd1;
      pace               <= hypothesis ? 3'd7 : 3'd5;
      sample_read_valid  <= 1'b1;
      sample_read_symbol <= sample_read_symbol + 8'd1;
    end else begin
      pace              <= pace - 3'd1;
      sample_read_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Derotation under the pass's hypothesis
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (pass_start) begin
      arrival_symbol <= fit_pass ? FIT_FIRST[3:0] : CORRELATION_FIRST[3:0];
    end else if (sample_valid) begin
      arrival_symbol <= arrival_symbol + 4'd1;
    end
  end

  derotator u_derotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (sample_valid && state == RUN),
    .in_modulation (hypothesis),
    .in_symbol     (arrival_symbol),
    .in_i          (sample_i),
    .in_q          (sample_q),
    .out_valid     (derotated_valid),
    .out_i         (derotated_i),
    .out_q         (derotated_q)
  );

  // ---------------------------------------------------------------------------
  // Five steps a sample, one for each tap delay
  // ---------------------------------------------------------------------------

  // value_index is m = n - 61, the training position of the sample itself.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_left <= 5'd0;
      stepping     <= 1'b0;
      delay        <= 3'd0;
    end else if (burst_abort) begin
      samples_left <= 5'd0;
      stepping     <= 1'b0;
    end else if (pass_start) begin
      samples_left <= fit_pass ? FIT_COUNT : CORRELATION_COUNT;
    end else if (derotated_valid && samples_left != 5'd0) begin
      samples_left <= samples_left - 5'd1;
      stepping     <= 1'b1;
      delay        <= 3'd0;
    end else if (stepping) begin
      stepping <= delay != 3'd4;
      delay    <= delay + 3'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pass_start) begin
      value_index <= fit_pass ? 5'd3 : 5'd4;
    end else if (derotated_valid) begin
      value_index <= value_index + 5'd1;
    end
  end

  assign value_load = derotated_valid && !pass_start;

  clock_gate u_value_clock_gate (
    .clk       (clk),
    .enable    (value_load),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_i    <= derotated_i;
    value_q    <= derotated_q;
    value_last <= samples_left == 5'd1;
  end

  assign index     = value_index - 5'(delay);
  // Between passes the index leaves the sequence, and the sign is then 0.
  assign sign      = index <= 5'd25 && training[5'd25 - index];
  assign in_window = index >= 5'd5 && index <= 5'd20;

  // ---------------------------------------------------------------------------
  // Correlation: A_k = 8 + sum y(66 + i + k) t(5 + i)
  // ---------------------------------------------------------------------------

  // Starting from 8 makes A_k >>> 4 the tap rounded half up.
  always_comb begin
    selected_i = accumulator_i[0];
    selected_q = accumulator_q[0];
    for (int tap = 1; tap < 5; tap++) begin
      if (delay == 3'(tap)) begin
        selected_i = accumulator_i[tap];
        selected_q = accumulator_q[tap];
      end
    end
  end

  assign tap_i = selected_i[16:4];
  assign tap_q = selected_q[16:4];

  // Adding a carry at the low end folds the two's complement negation into one adder.
  assign correlation_i = {selected_i, 1'b1} + {17'(value_i) ^ {17{sign}}, sign};
  assign correlation_q = {selected_q, 1'b1} + {17'(value_q) ^ {17{sign}}, sign};

  // Each tap has its own gate, because a tap takes only one step in five.
  for (genvar tap = 0; tap < 5; tap++) begin : gen_accumulator
    logic               load;
    logic               tap_clk;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;

    assign load = !fit_pass && (pass_start || (stepping && in_window && delay == 3'(tap)));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (pass_start) begin
        sum_i <= 17'sd8;
        sum_q <= 17'sd8;
      end else begin
        sum_i <= correlation_i[17:1];
        sum_q <= correlation_q[17:1];
      end
    end

    assign accumulator_i[tap] = sum_i;
    assign accumulator_q[tap] = sum_q;
  end

  // ---------------------------------------------------------------------------
  // Fit: e(n) = y(n) - sum h_k t(n - 61 - k), n = 65..86
  // ---------------------------------------------------------------------------

  assign error_base_i = delay == 3'd0 ? 16'(value_i) : error_i;
  assign error_base_q = delay == 3'd0 ? 16'(value_q) : error_q;

  // A training bit 0 (symbol +1) subtracts the tap, a bit 1 adds it.
  assign error_sum_i = {error_base_i, 1'b1} + {16'(tap_i) ^ {16{!sign}}, !sign};
  assign error_sum_q = {error_base_q, 1'b1} + {16'(tap_q) ^ {16{!sign}}, !sign};

  assign error_load = stepping && fit_pass;

  clock_gate u_error_clock_gate (
    .clk       (clk),
    .enable    (error_load),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_i <= error_sum_i[16:1];
    error_q <= error_sum_q[16:1];
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_done      <= 1'b0;
      error_last      <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_last  <= 1'b0;
    end else begin
      error_done      <= stepping && fit_pass && delay == 3'd4;
      error_last      <= stepping && fit_pass && delay == 3'd4 && value_last;
      magnitude_valid <= error_done;
      magnitude_last  <= error_last;
    end
  end

  clock_gate u_magnitude_clock_gate (
    .clk       (clk),
    .enable    (error_done),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_i <= error_i[15] ? 15'(-error_i) : error_i[14:0];
    magnitude_q <= error_q[15] ? 15'(-error_q) : error_q[14:0];
  end

  assign fit_load = (pass_start && fit_pass) || magnitude_valid;

  clock_gate u_fit_clock_gate (
    .clk       (clk),
    .enable    (fit_load),
    .scan_en   (scan_en),
    .gated_clk (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    if (pass_start && fit_pass) begin
      fit <= 20'd0;
    end else begin
      fit <= fit + 20'(magnitude_i) + 20'(magnitude_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Pass end and the GMSK result
  // ---------------------------------------------------------------------------

  assign pass_end = fit_pass ? magnitude_last : (stepping && delay == 3'd4 && value_last);

  assign result_load = pass_end && pass == 2'd1;

  clock_gate u_result_clock_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    fit_gmsk <= fit + 20'(magnitude_i) + 20'(magnitude_q);
    for (int tap = 0; tap < 5; tap++) begin
      best_tap_i[tap] <= accumulator_i[tap][16:4];
      best_tap_q[tap] <= accumulator_q[tap][16:4];
    end
  end

  // ---------------------------------------------------------------------------
  // Result: the 8PSK hypothesis wins only with a strictly smaller fit
  // ---------------------------------------------------------------------------

  // The fits are final in the decision cycle and hold until the result is
  // taken.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= 1'b0;
    end else if (state == DECIDE) begin
      decision <= fit < fit_gmsk;
    end
  end

  assign detect_fit_gmsk   = fit_gmsk;
  assign detect_fit_8psk   = fit;
  assign detect_modulation = decision;

  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      if (decision) begin
        detect_tap_i[tap] = accumulator_i[tap][16:4];
        detect_tap_q[tap] = accumulator_q[tap][16:4];
      end else begin
        detect_tap_i[tap] = best_tap_i[tap];
        detect_tap_q[tap] = best_tap_q[tap];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Index range checks
  // ---------------------------------------------------------------------------
  // Simulation only: synthesis removes assertions.

  always @(posedge clk) begin
    if (rst_n && stepping) begin
      detector_training_position: assert (index < 26);
    end
  end

endmodule
