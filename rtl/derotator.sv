// ============================================================================
// derotator.sv: burst sample times exp(-j n theta), GMSK or 8PSK
// ============================================================================

module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_modulation,
  input  logic [3:0]         in_symbol,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic signed [12:0] out_i,
  output logic signed [12:0] out_q
);

  // Digits of the table magnitudes 64, 59, 45 and 24 (scale 64), as
  // canonical signed digits at weights 2^6 .. 2^0.
  localparam logic [6:0] PLUS_64  = 7'b1000000;
  localparam logic [6:0] PLUS_59  = 7'b1000000;
  localparam logic [6:0] MINUS_59 = 7'b0000101;
  localparam logic [6:0] PLUS_45  = 7'b1000001;
  localparam logic [6:0] MINUS_45 = 7'b0010100;
  localparam logic [6:0] PLUS_24  = 7'b0100000;
  localparam logic [6:0] MINUS_24 = 7'b0001000;

  logic [3:0]         phase;
  logic               sample_valid;
  logic               sample_8psk;
  logic [3:0]         sample_phase;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               stepping;
  logic [2:0]         weight;
  logic               first_step;
  logic               last_step;
  logic [2:0]         cosine_magnitude;
  logic [2:0]         sine_magnitude;
  logic               cosine_negative;
  logic               sine_negative;
  logic [6:0]         cosine_plus;
  logic [6:0]         cosine_minus;
  logic [6:0]         sine_plus;
  logic [6:0]         sine_minus;
  logic               cosine_digit;
  logic               cosine_subtract;
  logic               sine_digit;
  logic               sine_subtract;
  logic signed [19:0] term_i_from_i;
  logic signed [19:0] term_i_from_q;
  logic signed [19:0] term_q_from_q;
  logic signed [19:0] term_q_from_i;
  logic signed [19:0] accumulator_i;
  logic signed [19:0] accumulator_q;
  logic signed [19:0] base_i;
  logic signed [19:0] base_q;
  logic               result_valid;
  logic               result_8psk;
  logic               active;
  logic               unit_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  // Every register stops between samples. The gate opens with a sample at
  // the input and stays open until its result has left the output register.
  assign active = in_valid || sample_valid || stepping || result_valid || out_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // p = 4n mod 16 (GMSK) or 3n mod 16 (8PSK)
  always_comb begin
    if (in_modulation) begin
      phase = in_symbol + {in_symbol[2:0], 1'b0};
    end else begin
      phase = {in_symbol[1:0], 2'b00};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      sample_8psk  <= in_modulation;
      sample_phase <= phase;
      sample_i     <= in_i;
      sample_q     <= in_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Step control
  // ---------------------------------------------------------------------------

  // A GMSK sample takes one step at weight 2^0. An 8PSK sample takes seven,
  // from weight 2^6 down to 2^0, and holds the input register meanwhile.
  // The weight stays at 0 between samples, so the table reads stay in range.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      weight   <= 3'd0;
    end else if (sample_valid && sample_8psk) begin
      stepping <= 1'b1;
      weight   <= 3'd5;
    end else if (stepping) begin
      stepping <= weight != 3'd0;
      if (weight != 3'd0) begin
        weight <= weight - 3'd1;
      end
    end
  end

  assign first_step = sample_valid;
  assign last_step  = (sample_valid && !sample_8psk) || (stepping && weight == 3'd0);

  // ---------------------------------------------------------------------------
  // Table digits
  // ---------------------------------------------------------------------------

  // Magnitude code: 0 for 0, 1 for 24, 2 for 45, 3 for 59, 4 for 64
  always_comb begin
    case (sample_phase[2:0])
      3'd0:    cosine_magnitude = 3'd4;
      3'd1:    cosine_magnitude = 3'd3;
      3'd2:    cosine_magnitude = 3'd2;
      3'd3:    cosine_magnitude = 3'd1;
      3'd4:    cosine_magnitude = 3'd0;
      3'd5:    cosine_magnitude = 3'd1;
      3'd6:    cosine_magnitude = 3'd2;
      default: cosine_magnitude = 3'd3;
    endcase
  end

  always_comb begin
    case (sample_phase[2:0])
      3'd0:    sine_magnitude = 3'd0;
      3'd1:    sine_magnitude = 3'd1;
      3'd2:    sine_magnitude = 3'd2;
      3'd3:    sine_magnitude = 3'd3;
      3'd4:    sine_magnitude = 3'd4;
      3'd5:    sine_magnitude = 3'd3;
      3'd6:    sine_magnitude = 3'd2;
      default: sine_magnitude = 3'd1;
    endcase
  end

  assign cosine_negative = sample_phase >= 4'd5 && sample_phase <= 4'd11;
  assign sine_negative   = sample_phase[3];

  always_comb begin
    case (cosine_magnitude)
      3'd1: begin
        cosine_plus  = PLUS_24;
        cosine_minus = MINUS_24;
      end
      3'd2: begin
        cosine_plus  = PLUS_45;
        cosine_minus = MINUS_45;
      end
      3'd3: begin
        cosine_plus  = PLUS_59;
        cosine_minus = MINUS_59;
      end
      3'd4: begin
        cosine_plus  = PLUS_64;
        cosine_minus = 7'd0;
      end
      default: begin
        cosine_plus  = 7'd0;
        cosine_minus = 7'd0;
      end
    endcase
  end

  always_comb begin
    case (sine_magnitude)
      3'd1: begin
        sine_plus  = PLUS_24;
        sine_minus = MINUS_24;
      end
      3'd2: begin
        sine_plus  = PLUS_45;
        sine_minus = MINUS_45;
      end
      3'd3: begin
        sine_plus  = PLUS_59;
        sine_minus = MINUS_59;
      end
      3'd4: begin
        sine_plus  = PLUS_64;
        sine_minus = 7'd0;
      end
      default: begin
        sine_plus  = 7'd0;
        sine_minus = 7'd0;
      end
    endcase
  end

  // A GMSK step uses the sign of the table entry at weight 2^0.
  always_comb begin
    if (sample_valid) begin
      if (sample_8psk) begin
        cosine_digit    = cosine_plus[6] || cosine_minus[6];
        cosine_subtract = cosine_minus[6] ^ cosine_negative;
        sine_digit      = sine_plus[6] || sine_minus[6];
        sine_subtract   = sine_minus[6] ^ sine_negative;
      end else begin
        cosine_digit    = cosine_magnitude == 3'd4;
        cosine_subtract = cosine_negative;
        sine_digit      = sine_magnitude == 3'd4;
        sine_subtract   = sine_negative;
      end
    end else begin
      cosine_digit    = cosine_plus[weight] || cosine_minus[weight];
      cosine_subtract = cosine_minus[weight] ^ cosine_negative;
      sine_digit      = sine_plus[weight] || sine_minus[weight];
      sine_subtract   = sine_minus[weight] ^ sine_negative;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  // I' = C I + S Q and Q' = C Q - S I, one signed digit of C and S a step.
  assign term_i_from_i = cosine_digit ? (cosine_subtract ? -20'(sample_i) : 20'(sample_i)) : 20'sd0;
  assign term_i_from_q = sine_digit ? (sine_subtract ? -20'(sample_q) : 20'(sample_q)) : 20'sd0;
  assign term_q_from_q = cosine_digit ? (cosine_subtract ? -20'(sample_q) : 20'(sample_q)) : 20'sd0;
  assign term_q_from_i = sine_digit ? (sine_subtract ? 20'(sample_i) : -20'(sample_i)) : 20'sd0;

  assign base_i = first_step ? 20'sd0 : accumulator_i <<< 1;
  assign base_q = first_step ? 20'sd0 : accumulator_q <<< 1;

  always_ff @(posedge unit_clk) begin
    if (sample_valid || stepping) begin
      accumulator_i <= base_i + term_i_from_i + term_i_from_q;
      accumulator_q <= base_q + term_q_from_q + term_q_from_i;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= last_step;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (last_step) begin
      result_8psk <= sample_8psk;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register, rounded half up
  // ---------------------------------------------------------------------------

  assign sum_i = accumulator_i + 20'sd32;
  assign sum_q = accumulator_q + 20'sd32;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (result_valid) begin
      if (result_8psk) begin
        out_i <= sum_i[18:6];
        out_q <= sum_q[18:6];
      end else begin
        out_i <= accumulator_i[12:0];
        out_q <= accumulator_q[12:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Index range checks
  // ---------------------------------------------------------------------------
  // Simulation only: synthesis removes assertions.

  always @(posedge clk) begin
    if (rst_n) begin
      derotator_weight: assert (weight < 7);
    end
  end

endmodule
