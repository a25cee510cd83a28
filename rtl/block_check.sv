// ============================================================================
// block_check.sv: fire code and CRC checks in traceback order
// ============================================================================

module block_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       block_start,
  input  logic [2:0] block_parity,
  input  logic [1:0] block_usf,
  input  logic [1:0] block_slot,
  input  logic       block_first,
  input  logic       block_area,

  input  logic       decoded_valid,
  input  logic       decoded_bit,
  input  logic [9:0] decoded_index,

  output logic       payload_valid,
  output logic       payload_bit,
  output logic       check_done,
  output logic       block_pass,
  output logic [2:0] check_flags [2]
);

  // ==========================================================================
  // Generators
  // ==========================================================================

  // Coefficients of D^(width-1) .. D^0 without the leading term, as in
  // 3GPP TS 45.003 "Channel coding", sections 5.1.1.1, 5.1.2.1, 5.1.5.1.
  localparam logic [39:0] FIRE_POLY  = 40'h0004820009;
  localparam logic [15:0] CRC16_POLY = 16'h1021;
  localparam logic [7:0]  CRC8_POLY  = 8'h49;
  localparam logic [11:0] CRC12_POLY = 12'hD31;

  localparam int REGISTER_BITS = 40;

  // Bits come last first, so the block is divided by the reciprocal
  // generator. The register holds a narrower check in its top bits.
  function automatic logic [REGISTER_BITS-1:0] reciprocal(input logic [REGISTER_BITS-1:0] poly, input int width);
    logic [REGISTER_BITS:0]   full;
    logic [REGISTER_BITS-1:0] reversed;
    full     = (REGISTER_BITS+1)'(poly) | ((REGISTER_BITS+1)'(1) << width);
    reversed = '0;
    for (int index = 1; index <= width; index++) begin
      reversed[width - index] = full[index];
    end
    return reversed << (REGISTER_BITS - width);
  endfunction

  localparam logic [REGISTER_BITS-1:0] FIRE_TAPS  = reciprocal(40'(FIRE_POLY), 40);
  localparam logic [REGISTER_BITS-1:0] CRC16_TAPS = reciprocal(40'(CRC16_POLY), 16);
  localparam logic [REGISTER_BITS-1:0] CRC8_TAPS  = reciprocal(40'(CRC8_POLY), 8);
  localparam logic [REGISTER_BITS-1:0] CRC12_TAPS = reciprocal(40'(CRC12_POLY), 12);

  // USF block codes, sections 5.1.2.2 and 5.1.4.2: codeword of u(0), u(1)
  // and u(2) alone, bit j = u'(j).
  localparam logic [11:0] SIX_ROW    [3] = '{12'b101001, 12'b011010, 12'b110100};
  localparam logic [11:0] TWELVE_ROW [3] = '{12'b110100001011, 12'b011011101100, 12'b101110110000};

  // ==========================================================================
  // Unit clock
  // ==========================================================================
  // Open at a block start, for each decoded bit, away from RECEIVE, and
  // while a payload bit or the done pulse is out. Between blocks the loads
  // that it skips are the RECEIVE settings of the USF search, which are
  // loaded again on the last bit before the search starts.

  typedef enum logic [1:0] {
    RECEIVE,
    SEARCH,
    EMIT
  } phase_t;

  phase_t phase;
  logic   unit_active;
  logic   unit_clk;

  assign unit_active = block_start || decoded_valid || phase != RECEIVE || payload_valid || check_done;

  clock_gate u_unit_clock_gate (
    .clk       (clk),
    .enable    (unit_active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // ==========================================================================
  // Descriptor
  // ==========================================================================

  logic [2:0]               check_q;
  logic [1:0]               usf_q;
  logic [1:0]               slot_q;
  logic                     area_q;
  logic [REGISTER_BITS-1:0] taps;
  logic [5:0]               parity_bits;
  logic [3:0]               precoded_bits;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= '0;
      usf_q   <= '0;
      slot_q  <= '0;
      area_q  <= 1'b0;
    end else if (block_start) begin
      check_q <= block_parity;
      usf_q   <= block_usf;
      slot_q  <= block_slot;
      area_q  <= block_area;
    end
  end

  always_comb begin
    case (check_q)
      3'd1: begin
        taps        = FIRE_TAPS;
        parity_bits = 6'd40;
      end
      3'd2: begin
        taps        = CRC16_TAPS;
        parity_bits = 6'd16;
      end
      3'd3: begin
        taps        = CRC8_TAPS;
        parity_bits = 6'd8;
      end
      3'd4: begin
        taps        = CRC12_TAPS;
        parity_bits = 6'd12;
      end
      default: begin
        taps        = '0;
        parity_bits = 6'd0;
      end
    endcase

    case (usf_q)
      2'd1:    precoded_bits = 4'd6;
      2'd2:    precoded_bits = 4'd12;
      default: precoded_bits = 4'd0;
    endcase
  end

  // ==========================================================================
  // Bit classes
  // ==========================================================================

  logic [5:0] parity_seen;
  logic       in_parity;
  logic       in_precoded;
  logic       divide_valid;
  logic       divide_bit;
  logic       last_bit;
  logic [2:0] usf_value;
  logic [1:0] emit_left;

  assign in_parity   = parity_seen != parity_bits;
  assign in_precoded = !in_parity && decoded_index < 10'(precoded_bits);
  assign last_bit    = decoded_valid && decoded_index == '0;

  // The stored parity is the complement of the remainder, so parity bits
  // enter inverted and a correct block leaves zero.
  always_comb begin
    divide_valid = 1'b0;
    divide_bit   = 1'b0;
    if (phase == RECEIVE && decoded_valid && !in_precoded) begin
      divide_valid = 1'b1;
      divide_bit   = decoded_bit ^ in_parity;
    end
    if (phase == EMIT) begin
      divide_valid = 1'b1;
      divide_bit   = usf_value[emit_left];
    end
  end

  // ==========================================================================
  // Division
  // ==========================================================================

  logic [REGISTER_BITS-1:0] remainder;
  logic                     feedback;
  logic                     remainder_load;
  logic                     remainder_clk;

  assign feedback       = remainder[REGISTER_BITS-1] ^ divide_bit;
  assign remainder_load = block_start || divide_valid;

  clock_gate u_remainder_clock_gate (
    .clk       (clk),
    .enable    (remainder_load),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (block_start) begin
      remainder <= '0;
    end else begin
      remainder <= {remainder[REGISTER_BITS-2:0], 1'b0} ^ (feedback ? taps : '0);
    end
  end

  // ==========================================================================
  // USF decoding
  // ==========================================================================

  // Hamming distance of the precoded bits to each of the eight codewords.
  // The search keeps the lowest USF value among equal distances.
  logic [3:0]  distance [8];
  logic [15:0] row [3];
  logic [2:0]  candidate;
  logic [3:0]  best_distance;
  logic        precoded_bit;
  logic        distance_load;
  logic        distance_clk;

  // Distance counters, one gate
  assign precoded_bit  = phase == RECEIVE && decoded_valid && in_precoded;
  assign distance_load = block_start || precoded_bit;

  clock_gate u_distance_clock_gate (
    .clk       (clk),
    .enable    (distance_load),
    .scan_en   (scan_en),
    .gated_clk (distance_clk)
  );

  // Rows are padded with zeros to the 16 values of the 4-bit bit index,
  // which passes 11 while the decoder is idle.
  for (genvar row_index = 0; row_index < 3; row_index++) begin : gen_row
    assign row[row_index] = 16'(usf_q == 2'd2 ? TWELVE_ROW[row_index] : SIX_ROW[row_index]);
  end

  for (genvar value = 0; value < 8; value++) begin : gen_distance
    logic expected;

    assign expected = (value[0] && row[0][decoded_index[3:0]])
                    ^ (value[1] && row[1][decoded_index[3:0]])
                    ^ (value[2] && row[2][decoded_index[3:0]]);

    always_ff @(posedge distance_clk or negedge rst_n) begin
      if (!rst_n) begin
        distance[value] <= '0;
      end else if (block_start) begin
        distance[value] <= '0;
      end else if (decoded_bit != expected) begin
        distance[value] <= distance[value] + 4'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= RECEIVE;
      parity_seen   <= '0;
      candidate     <= '0;
      usf_value     <= '0;
      best_distance <= '0;
      emit_left     <= '0;
    end else begin
      if (block_start) begin
        parity_seen <= '0;
      end else if (phase == RECEIVE && decoded_valid && in_parity) begin
        parity_seen <= parity_seen + 6'd1;
      end

      case (phase)
        RECEIVE: begin
          if (last_bit && precoded_bits != '0) begin
            phase <= SEARCH;
          end
          candidate     <= 3'd0;
          usf_value     <= 3'd0;
          best_distance <= 4'd15;
        end
        SEARCH: begin
          if (distance[candidate] < best_distance) begin
            usf_value     <= candidate;
            best_distance <= distance[candidate];
          end
          candidate <= candidate + 3'd1;
          if (candidate == 3'd7) begin
            phase <= EMIT;
          end
          emit_left <= 2'd2;
        end
        default: begin
          emit_left <= emit_left - 2'd1;
          if (emit_left == 2'd0) begin
            phase <= RECEIVE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Payload and result
  // ==========================================================================

  logic finish;

  assign finish = (phase == RECEIVE && last_bit && precoded_bits == '0) || (phase == EMIT && emit_left == 2'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_valid <= 1'b0;
      payload_bit   <= 1'b0;
      check_done    <= 1'b0;
    end else begin
      payload_valid <= divide_valid && (phase == EMIT || !in_parity);
      payload_bit   <= divide_bit;
      check_done    <= finish;
    end
  end

  // The flags of a payload area clear with its first code block.
  logic pass_now;

  assign pass_now = ({remainder[REGISTER_BITS-2:0], 1'b0} ^ (feedback ? taps : '0)) == '0;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_pass  <= 1'b0;
      check_flags <= '{default: '0};
    end else begin
      if (block_start && block_first) begin
        check_flags[block_area] <= '0;
      end
      if (finish) begin
        block_pass                   <= pass_now;
        check_flags[area_q][slot_q]  <= pass_now;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Index range checks
  // ---------------------------------------------------------------------------
  // Simulation only: synthesis removes assertions.

  always @(posedge clk) begin
    if (rst_n && phase == EMIT) begin
      check_usf_bit: assert (emit_left < 3);
    end
    if (rst_n && precoded_bit) begin
      check_row_bit: assert (decoded_index[3:0] < 12);
    end
    if (rst_n && finish) begin
      check_flag_slot: assert (slot_q < 3);
    end
  end

endmodule
