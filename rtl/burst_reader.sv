// ============================================================================
// burst_reader.sv: burst headers of a half, burst-buffer read routing
// ============================================================================

module burst_reader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               half_valid,
  input  logic               half_index,
  output logic               half_done,
  input  logic               fe_up,
  output logic [3:0]         bb_read_enable,
  output logic [9:0]         bb_read_address [4],
  input  logic [31:0]        bb_read_data [4],
  output logic [6:0]         drop_query_channel,
  input  logic               drop_query_busy,
  output logic               start_valid,
  input  logic               start_ready,
  output logic [6:0]         start_channel,
  output logic [1:0]         start_place,
  output logic [1:0]         start_tag,
  output logic [2:0]         start_tsc,
  input  logic               detector_read_valid,
  input  logic [7:0]         detector_read_symbol,
  output logic               detector_sample_valid,
  output logic signed [11:0] detector_sample_i,
  output logic signed [11:0] detector_sample_q,
  input  logic               detect_valid,
  input  logic               detect_ready,
  input  logic               detect_modulation,
  input  logic               sample_read_valid,
  input  logic [7:0]         sample_read_symbol,
  output logic               sample_valid,
  output logic signed [12:0] sample_i,
  output logic signed [12:0] sample_q,
  input  logic               soft_valid,
  input  logic               soft_last,
  output logic               burst_abort,
  output logic               absent_valid,
  input  logic               absent_ready,
  output logic [6:0]         absent_channel,
  output logic [1:0]         absent_place,
  output logic [1:0]         absent_tag,
  input  logic               burst_recorded
);

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    HEADER_WAIT,
    DECODE,
    QUERY,
    ANSWER,
    ABSENT,
    START,
    FINISH,
    LOST,
    WAIT_UP
  } state_t;

  state_t      state;
  logic        half;
  logic [3:0]  slot;
  logic [1:0]  slot_buffer;
  logic [9:0]  slot_base;
  logic [2:0]  wait_count;
  logic [4:0]  drain_count;
  logic [1:0]  in_flight;
  logic        header_read;
  logic [31:16] header;
  logic        header_present;
  logic        header_idle;
  logic [2:0]  header_timeslot;
  logic [6:0]  header_channel;
  logic [1:0]  detector_buffer;
  logic [9:0]  detector_base;
  logic [9:1]  detector_base_high;
  logic        equalizer_busy;
  logic [1:0]  equalizer_buffer;
  logic [9:0]  equalizer_base;
  logic [9:1]  equalizer_base_high;
  logic        equalizer_modulation;
  logic        buffer_free;
  logic [9:0]  detector_address;
  logic [9:0]  equalizer_address;
  logic [3:0]  detector_pipe_valid;
  logic [3:0]  equalizer_pipe_valid;
  logic [3:0]  equalizer_pipe_symbol [4];
  logic [23:0] equalizer_word;
  logic        equalizer_word_valid;
  logic        half_taken;
  logic        half_offered;
  logic        header_load;
  logic        header_clk;
  logic        decode_load;
  logic        decode_clk;
  logic        detector_sample_clk;
  logic        equalizer_word_clk;
  logic        active;
  logic        unit_clk;
  logic        location_clk;
  logic        equalizer_take;
  logic        equalizer_clk;
  logic        pipe_active;
  logic        pipe_clk;

  // Processing order: burst i sits in buffer i mod 4, slot i div 4, so that
  // neighbouring bursts use different buffers.
  assign slot_buffer = slot[1:0];
  assign slot_base   = {half, 9'(slot[3:2]) * 9'd160};

  // Absent slots are skipped, so a burst four places after the equalizer's
  // burst can share its buffer; such a header waits for the equalizer.
  assign buffer_free = start_ready && !(equalizer_busy && equalizer_buffer == slot_buffer);

  // ---------------------------------------------------------------------------
  // Slot sequence
  // ---------------------------------------------------------------------------

  // The handshake drops half_valid only at the end of the half_done cycle, so
  // the finished half must not be taken again in that cycle.
  assign half_offered = half_valid && !half_done;

  assign header_present  = header[31];
  assign header_idle     = header[30];
  assign header_timeslot = header[29:27];
  assign header_channel  = 7'(header_timeslot) * 7'd12 + 7'(header[19:16]);

  // The sequence and the burst counts stop while the reader waits in idle,
  // for a free buffer, for bursts in flight or for the absent record to be
  // taken. The gate opens in every other state, for an offered half, a lost
  // front end, the end of the wait, the done pulse, and a burst that is
  // taken, recorded or finished.
  assign active = (state != IDLE && state != HEADER && state != ABSENT && state != FINISH)
               || (state == IDLE && half_valid)
               || (state == HEADER && (buffer_free || slot == 4'd12))
               || (state == ABSENT && ((absent_valid && absent_ready) || in_flight == 2'd0))
               || (state == FINISH && in_flight == 2'd0)
               || half_done
               || !fe_up
               || burst_recorded
               || (detect_valid && detect_ready)
               || (soft_valid && soft_last);

  clock_gate u_unit_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      half         <= 1'b0;
      slot         <= 4'd0;
      wait_count   <= 3'd0;
      drain_count  <= 5'd0;
      half_done    <= 1'b0;
      half_taken   <= 1'b0;
      burst_abort  <= 1'b0;
      header_read  <= 1'b0;
      start_valid  <= 1'b0;
      absent_valid <= 1'b0;
    end else begin
      half_done   <= 1'b0;
      burst_abort <= 1'b0;
      header_read <= 1'b0;
      start_valid <= 1'b0;
      if (!fe_up && state != LOST && state != WAIT_UP && (state != IDLE || half_offered)) begin
        state        <= LOST;
        burst_abort  <= 1'b1;
        drain_count  <= 5'd20;
        half_taken   <= half_offered;
        absent_valid <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (fe_up && half_offered) begin
              state <= HEADER;
              half  <= half_index;
              slot  <= 4'd0;
            end
          end
          HEADER: begin
            if (slot == 4'd12) begin
              state <= FINISH;
            end else if (buffer_free) begin
              state       <= HEADER_WAIT;
              header_read <= 1'b1;
              wait_count  <= 3'd4;
            end
          end
          HEADER_WAIT: begin
            wait_count <= wait_count - 3'd1;
            if (wait_count == 3'd1) begin
              state <= DECODE;
            end
          end
          DECODE: begin
            if (header_idle) begin
              state <= HEADER;
              slot  <= slot + 4'd1;
            end else if (header_present) begin
              state <= QUERY;
            end else begin
              state <= ABSENT;
            end
          end
          QUERY: begin
            state <= ANSWER;
          end
          ANSWER: begin
            if (drop_query_busy) begin
              state <= ABSENT;
            end else begin
              state       <= START;
              start_valid <= 1'b1;
            end
          end
          START: begin
            state <= HEADER;
            slot  <= slot + 4'd1;
          end
          ABSENT: begin
            if (absent_valid && absent_ready) begin
              absent_valid <= 1'b0;
              state        <= HEADER;
              slot         <= slot + 4'd1;
            end else if (in_flight == 2'd0) begin
              absent_valid <= 1'b1;
            end
          end
          FINISH: begin
            if (in_flight == 2'd0) begin
              state     <= IDLE;
              half_done <= 1'b1;
            end
          end
          LOST: begin
            drain_count <= drain_count - 5'd1;
            if (drain_count == 5'd1) begin
              state     <= WAIT_UP;
              half_done <= half_taken;
            end
          end
          default: begin
            if (fe_up) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------

  assign header_load = state == HEADER_WAIT && wait_count == 3'd1;
  assign decode_load = state == DECODE;

  clock_gate u_header_clock_gate (
    .clk       (clk),
    .enable    (header_load),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= bb_read_data[slot_buffer][31:16];
  end

  clock_gate u_decode_clock_gate (
    .clk       (clk),
    .enable    (decode_load),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    drop_query_channel <= header_channel;
    start_channel      <= header_channel;
    start_place        <= header[26:25];
    start_tag          <= header[24:23];
    start_tsc          <= header[22:20];
    absent_channel     <= header_channel;
    absent_place       <= header[26:25];
    absent_tag         <= header[24:23];
  end

  // ---------------------------------------------------------------------------
  // Bursts in the detector and the equalizer
  // ---------------------------------------------------------------------------

  // A burst counts from its detector start until its record is taken. The
  // abort ends every such burst, and the writer drops a record that still
  // waits, so no recorded pulse follows the abort cycle.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else if (burst_abort) begin
      in_flight <= 2'd0;
    end else if (start_valid && !burst_recorded) begin
      in_flight <= in_flight + 2'd1;
    end else if (burst_recorded && !start_valid) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  // Simulation only: synthesis removes assertions.
  always @(posedge clk) begin
    if (rst_n && burst_recorded && !burst_abort && !start_valid) begin
      reader_recorded_in_flight: assert (in_flight != 2'd0);
    end
  end

  // Burst locations load only when a burst starts or is taken
  clock_gate u_location_clock_gate (
    .clk       (clk),
    .enable    (start_valid),
    .scan_en   (scan_en),
    .gated_clk (location_clk)
  );

  always_ff @(posedge location_clk) begin
    detector_buffer <= slot_buffer;
    detector_base_high <= slot_base[9:1];
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      equalizer_busy <= 1'b0;
    end else if (burst_abort || (soft_valid && soft_last)) begin
      equalizer_busy <= 1'b0;
    end else if (detect_valid && detect_ready) begin
      equalizer_busy <= 1'b1;
    end
  end

  assign equalizer_take = detect_valid && detect_ready;

  clock_gate u_equalizer_clock_gate (
    .clk       (clk),
    .enable    (equalizer_take),
    .scan_en   (scan_en),
    .gated_clk (equalizer_clk)
  );

  always_ff @(posedge equalizer_clk) begin
    equalizer_buffer     <= detector_buffer;
    equalizer_base_high  <= detector_base_high;
    equalizer_modulation <= detect_modulation;
  end

  // ---------------------------------------------------------------------------
  // Port B of the four burst buffers
  // ---------------------------------------------------------------------------

  // The header reader, the detector and the equalizer never address one
  // buffer in the same cycle (see buffer_free).
  // A slot starts at an even address (a multiple of 160 words in its half),
  // so the burst's first sample, one word after the header, is always at an
  // odd address. Bit 0 of the two bases is that constant and is not stored:
  // a register that loads only a constant behind a clock gate is a constant
  // in the netlist, and the register-by-register proof cannot match it.
  assign detector_base  = {detector_base_high, 1'b1};
  assign equalizer_base = {equalizer_base_high, 1'b1};

  assign detector_address  = detector_base + 10'(detector_read_symbol);
  assign equalizer_address = equalizer_base + 10'(sample_read_symbol);

  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      bb_read_enable[buffer]  = 1'b0;
      bb_read_address[buffer] = slot_base;
      if (sample_read_valid && equalizer_buffer == 2'(buffer)) begin
        bb_read_enable[buffer]  = 1'b1;
        bb_read_address[buffer] = equalizer_address;
      end else if (detector_read_valid && detector_buffer == 2'(buffer)) begin
        bb_read_enable[buffer]  = 1'b1;
        bb_read_address[buffer] = detector_address;
      end else if (header_read && slot_buffer == 2'(buffer)) begin
        bb_read_enable[buffer] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample returns, four cycles after the request
  // ---------------------------------------------------------------------------

  // The return pipes stop while no read is requested or in flight. A symbol
  // is read only at the stage where its valid bit is set.
  assign pipe_active = detector_read_valid || sample_read_valid
                    || (detector_pipe_valid != 4'd0) || (equalizer_pipe_valid != 4'd0);

  clock_gate u_pipe_clock_gate (
    .clk       (clk),
    .enable    (pipe_active),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_pipe_valid  <= 4'd0;
      equalizer_pipe_valid <= 4'd0;
    end else begin
      detector_pipe_valid  <= {detector_pipe_valid[2:0], detector_read_valid};
      equalizer_pipe_valid <= {equalizer_pipe_valid[2:0], sample_read_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    equalizer_pipe_symbol[0] <= sample_read_symbol[3:0];
    for (int stage = 1; stage < 4; stage++) begin
      equalizer_pipe_symbol[stage] <= equalizer_pipe_symbol[stage - 1];
    end
  end

  clock_gate u_detector_sample_clock_gate (
    .clk       (clk),
    .enable    (detector_pipe_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (detector_sample_clk)
  );

  always_ff @(posedge detector_sample_clk) begin
    detector_sample_i <= bb_read_data[detector_buffer][23:12];
    detector_sample_q <= bb_read_data[detector_buffer][11:0];
  end

  assign detector_sample_valid = detector_pipe_valid[3];

  clock_gate u_equalizer_word_clock_gate (
    .clk       (clk),
    .enable    (equalizer_pipe_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (equalizer_word_clk)
  );

  always_ff @(posedge equalizer_word_clk) begin
    equalizer_word <= bb_read_data[equalizer_buffer][23:0];
  end

  assign equalizer_word_valid = equalizer_pipe_valid[3];

  derotator u_derotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (equalizer_word_valid),
    .in_modulation (equalizer_modulation),
    .in_symbol     (equalizer_pipe_symbol[3]),
    .in_i          (equalizer_word[23:12]),
    .in_q          (equalizer_word[11:0]),
    .out_valid     (sample_valid),
    .out_i         (sample_i),
    .out_q         (sample_q)
  );

endmodule
