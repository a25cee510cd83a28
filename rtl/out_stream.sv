// ============================================================================
// out_stream.sv: block record output with back-pressure
// ============================================================================

module out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [6:0]  record_channel,
  input  logic [3:0]  record_scheme,
  input  logic        record_incomplete,
  input  logic        record_8psk,
  input  logic [1:0]  record_tag,
  input  logic        record_payload,
  input  logic        record_area,
  output logic        record_busy,

  input  logic        decoder_idle,
  input  logic [2:0]  check_flags [2],
  input  logic [10:0] payload_bits [2],
  output logic        payload_read,
  output logic [4:0]  payload_address,
  input  logic        payload_word_valid,
  input  logic [63:0] payload_word,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    STREAM
  } phase_t;

  phase_t phase;

  // ==========================================================================
  // Unit clock
  // ==========================================================================
  // Open while a record is offered or sent and while the last word waits
  // for out_ready. A payload word arrives only for a read of STREAM, but its
  // valid is taken in as well, so that no word can be missed.

  logic unit_active;
  logic unit_clk;

  assign unit_active = phase != IDLE || record_valid || out_valid || payload_word_valid;

  clock_gate u_unit_clock_gate (
    .clk       (clk),
    .enable    (unit_active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // ==========================================================================
  // Record fields
  // ==========================================================================

  logic [6:0] channel_q;
  logic [3:0] scheme_q;
  logic       incomplete_q;
  logic       is_8psk_q;
  logic [1:0] tag_q;
  logic       send_payload_q;
  logic       area_q;
  logic       record_take;
  logic       record_clk;

  assign record_ready = phase == IDLE;
  assign record_busy  = phase != IDLE;
  assign record_take  = record_valid && record_ready;

  clock_gate u_record_clock_gate (
    .clk       (clk),
    .enable    (record_take),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    channel_q      <= record_channel;
    scheme_q       <= record_scheme;
    incomplete_q   <= record_incomplete;
    is_8psk_q      <= record_8psk;
    tag_q          <= record_tag;
    send_payload_q <= record_payload && !record_incomplete;
    area_q         <= record_area;
  end

  // ==========================================================================
  // Header word
  // ==========================================================================

  logic [5:0]  word_count;
  logic        header_ok;
  logic [2:0]  flags;
  logic [31:0] header;

  assign word_count = send_payload_q ? 6'((payload_bits[area_q] + 11'd31) >> 5) : 6'd0;

  // GPRS blocks carry no header check, so the header flag reads 1.
  assign header_ok = scheme_q <= 4'd3 || check_flags[area_q][0];
  assign flags     = incomplete_q ? 3'b000 : {check_flags[area_q][2:1], header_ok};

  assign header = {2'b00, word_count, 5'd0, flags, tag_q, is_8psk_q, incomplete_q, scheme_q, 1'b0, channel_q};

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic       load_slot;
  logic       word_present;
  logic       word_available;
  logic       low_half;
  logic [5:0] words_left;
  logic       header_load;
  logic       payload_load;
  logic       word_load;
  logic       word_clk;

  assign load_slot      = !out_valid || out_ready;
  assign word_available = word_present || payload_word_valid;
  assign header_load    = phase == WAIT && decoder_idle && load_slot;
  assign payload_load   = phase != IDLE && phase != WAIT && load_slot && word_available;
  assign word_load      = header_load || payload_load;

  // Output word and last flag
  clock_gate u_word_clock_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else if (header_load) begin
      out_data <= header;
      out_last <= word_count == '0;
    end else begin
      out_data <= low_half ? payload_word[31:0] : payload_word[63:32];
      out_last <= words_left == 6'd1;
    end
  end

  // Stream control
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= IDLE;
      out_valid       <= 1'b0;
      payload_read    <= 1'b0;
      payload_address <= '0;
      word_present    <= 1'b0;
      low_half        <= 1'b0;
      words_left      <= '0;
    end else begin
      payload_read <= 1'b0;

      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end

      if (payload_word_valid) begin
        word_present <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (record_valid) begin
            phase <= WAIT;
          end
        end

        // The first payload word is read while the header waits.
        WAIT: begin
          if (header_load) begin
            out_valid       <= 1'b1;
            words_left      <= word_count;
            low_half        <= 1'b0;
            word_present    <= 1'b0;
            payload_read    <= word_count != '0;
            payload_address <= {area_q, 4'b0000};
            phase           <= word_count == '0 ? IDLE : STREAM;
          end
        end

        // The next word is read as the low half is loaded, because the
        // store keeps its read data until the next read.
        default: begin
          if (payload_load) begin
            out_valid  <= 1'b1;
            words_left <= words_left - 6'd1;
            low_half   <= !low_half;
            if (low_half || words_left == 6'd1) begin
              word_present <= 1'b0;
            end
            if (low_half && words_left != 6'd1) begin
              payload_read    <= 1'b1;
              payload_address <= payload_address + 5'd1;
            end
            if (words_left == 6'd1) begin
              phase <= IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
