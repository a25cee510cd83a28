// ============================================================================
// fe_ingest.sv: sample stream parser and burst-buffer writer
// ============================================================================

module fe_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] stream_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  ack_sync,
  input  logic        core_up_sync,
  output logic [1:0]  req,
  output logic        fe_up,
  output logic [3:0]  buffer_write_enable,
  output logic [9:0]  buffer_write_address,
  output logic [31:0] buffer_write_data
);

  // ---------------------------------------------------------------------------
  // Stream word fields
  // ---------------------------------------------------------------------------

  localparam logic [1:0] TYPE_SAMPLE = 2'd0;
  localparam logic [1:0] TYPE_HEADER = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;
  localparam logic [1:0] TYPE_END    = 2'd3;

  localparam logic [7:0] BURST_SAMPLES = 8'd156;
  localparam logic [7:0] COUNT_OVER    = 8'd157;

  typedef enum logic [1:0] {
    WAIT,
    ACTIVE,
    DISCARD
  } mode_t;

  logic        word_valid;
  logic [5:0]  word_head;
  logic [23:0] word_payload;
  logic [1:0]  word_type;
  logic [3:0]  word_carrier;
  logic        carrier_ok;
  logic [2:0]  word_timeslot;
  logic [1:0]  word_place;
  logic [1:0]  word_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stream_valid;
    end
  end

  // Bits [25:24] are not read.
  always_ff @(posedge clk) begin
    word_head    <= stream_data[31:26];
    word_payload <= stream_data[23:0];
  end

  assign word_type     = word_head[5:4];
  assign word_carrier  = word_head[3:0];
  assign carrier_ok    = word_carrier < 4'd12;
  assign word_timeslot = word_payload[23:21];
  assign word_place    = word_payload[20:19];
  assign word_tag      = word_payload[18:17];

  logic take_sample;
  logic take_header;
  logic take_config;
  logic take_end;

  assign take_sample = word_valid && word_type == TYPE_SAMPLE && carrier_ok;
  assign take_header = word_valid && word_type == TYPE_HEADER && carrier_ok;
  assign take_config = word_valid && word_type == TYPE_CONFIG && carrier_ok;
  assign take_end    = word_valid && word_type == TYPE_END;

  // ---------------------------------------------------------------------------
  // Configuration table
  // ---------------------------------------------------------------------------

  logic [2:0] table_tsc    [8][12];
  logic       table_enable [8][12];
  logic       table_clk;

  clock_gate u_table_clock_gate (
    .clk       (clk),
    .enable    (take_config),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        for (int carrier = 0; carrier < 12; carrier++) begin
          table_tsc[slot][carrier]    <= 3'd0;
          table_enable[slot][carrier] <= 1'b0;
        end
      end
    end else begin
      table_tsc[word_timeslot][word_carrier]    <= word_payload[20:18];
      table_enable[word_timeslot][word_carrier] <= word_payload[17];
    end
  end

  // ---------------------------------------------------------------------------
  // Carrier state
  // ---------------------------------------------------------------------------

  logic       carrier_active [12];
  logic [7:0] carrier_count  [12];
  logic [1:0] carrier_place  [12];
  logic [1:0] carrier_tag    [12];
  logic       sample_active;
  logic [7:0] sample_count;
  logic       sample_counted;
  logic       carrier_load;
  logic       carrier_clk;

  // Carrier fields 12 to 15 read no entry, so RTL and netlist agree in every cycle.
  assign sample_active  = carrier_ok && carrier_active[word_carrier];
  assign sample_count   = carrier_ok ? carrier_count[word_carrier] : 8'd0;
  assign sample_counted = take_sample && sample_active && sample_count != COUNT_OVER;
  assign carrier_load   = take_end || take_header || sample_counted;

  clock_gate u_carrier_clock_gate (
    .clk       (clk),
    .enable    (carrier_load),
    .scan_en   (scan_en),
    .gated_clk (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < 12; carrier++) begin
        carrier_active[carrier] <= 1'b0;
        carrier_count[carrier]  <= 8'd0;
        carrier_place[carrier]  <= 2'd0;
        carrier_tag[carrier]    <= 2'd0;
      end
    end else if (take_end) begin
      for (int carrier = 0; carrier < 12; carrier++) begin
        carrier_active[carrier] <= 1'b0;
      end
    end else if (take_header) begin
      carrier_active[word_carrier] <= 1'b1;
      carrier_count[word_carrier]  <= 8'd0;
      carrier_place[word_carrier]  <= word_place;
      carrier_tag[word_carrier]    <= word_tag;
    end else begin
      carrier_count[word_carrier] <= sample_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring ownership
  // ---------------------------------------------------------------------------

  mode_t       mode;
  logic        half;
  logic        next_free;
  logic        first_free;
  logic        headers_busy;
  logic        headers_done;
  logic        header_half;
  logic [2:0]  header_timeslot;
  logic        header_idle;
  logic [1:0]  header_end_place;
  logic [1:0]  header_end_tag;
  logic [11:0] header_pending;
  logic [11:0] header_present;

  assign next_free  = !req[!half] && !ack_sync[!half];
  assign first_free = !req[0] && !ack_sync[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_up <= 1'b0;
      mode  <= WAIT;
      half  <= 1'b0;
    end else begin
      fe_up <= 1'b1;
      if (!core_up_sync) begin
        mode <= WAIT;
      end else if (take_end) begin
        case (mode)
          WAIT: begin
            if (first_free) begin
              mode <= ACTIVE;
              half <= 1'b0;
            end
          end
          default: begin
            if (next_free) begin
              mode <= ACTIVE;
              half <= !half;
            end else begin
              mode <= DISCARD;
            end
          end
        endcase
      end
    end
  end

  // Request and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (ack_sync[index]) begin
          req[index] <= 1'b0;
        end
      end
      if (headers_done && core_up_sync) begin
        req[header_half] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timeslot-end snapshot
  // ---------------------------------------------------------------------------
  // Only the present flags are copied. A carrier keeps its place and tag until
  // its next header word, and a header or configuration word that would change
  // the state of a pending header writes that header in the same cycle.

  logic capture;
  logic capture_clk;

  assign capture = take_end && mode == ACTIVE && core_up_sync;

  clock_gate u_capture_clock_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    header_half      <= half;
    header_timeslot  <= word_timeslot;
    header_idle      <= word_payload[16];
    header_end_place <= word_place;
    header_end_tag   <= word_tag;
    for (int carrier = 0; carrier < 12; carrier++) begin
      header_present[carrier] <= !word_payload[16]
                                 && carrier_active[carrier]
                                 && carrier_count[carrier] == BURST_SAMPLES
                                 && table_enable[word_timeslot][carrier];
    end
  end

  // ---------------------------------------------------------------------------
  // Burst-buffer writes
  // ---------------------------------------------------------------------------

  logic       sample_write;
  logic [1:0] sample_slot;
  logic [1:0] sample_buffer;
  logic [8:0] sample_offset;
  logic [3:0] header_carrier;
  logic [1:0] header_slot;
  logic [1:0] header_buffer;
  logic       header_write;
  logic       header_forced;
  logic       header_write_present;
  logic [1:0] header_write_place;
  logic [1:0] header_write_tag;
  logic [1:0] finish_pipe;

  assign sample_write = take_sample
                        && mode == ACTIVE
                        && core_up_sync
                        && sample_active
                        && sample_count < BURST_SAMPLES;

  // Carrier c lives in buffer c / 3 at slot c mod 3; a slot is 160 words.
  always_comb begin
    sample_buffer = 2'(word_carrier / 4'd3);
    sample_slot   = 2'(word_carrier % 4'd3);
    sample_offset = 9'(sample_slot) * 9'd160 + 9'(sample_count) + 9'd1;
  end

  // Forced header first, else the lowest pending
  assign header_forced = (take_header || (take_config && word_timeslot == header_timeslot))
                         && header_pending[word_carrier];

  always_comb begin
    header_carrier = 4'd0;
    for (int carrier = 11; carrier >= 0; carrier--) begin
      if (header_pending[carrier]) begin
        header_carrier = 4'(carrier);
      end
    end
    if (header_forced) begin
      header_carrier = word_carrier;
    end
    header_buffer = 2'(header_carrier / 4'd3);
    header_slot   = 2'(header_carrier % 4'd3);
  end

  assign headers_busy         = |header_pending;
  assign header_write         = headers_busy && !sample_write && core_up_sync;
  assign header_write_present = header_present[header_carrier];
  assign header_write_place   = header_write_present ? carrier_place[header_carrier] : header_end_place;
  assign header_write_tag     = header_write_present ? carrier_tag[header_carrier] : header_end_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 12'd0;
    end else if (!core_up_sync) begin
      header_pending <= 12'd0;
    end else if (capture) begin
      header_pending <= 12'hfff;
    end else if (header_write) begin
      header_pending[header_carrier] <= 1'b0;
    end
  end

  // The macro takes a write two edges after it is issued here, so the request
  // is raised only once the last header is in the array.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pipe <= 2'b00;
    end else begin
      finish_pipe <= {finish_pipe[0], header_write && header_pending == (12'd1 << header_carrier)};
    end
  end

  assign headers_done = finish_pipe[1];

  // Port A bus
  always_comb begin
    buffer_write_enable  = 4'd0;
    buffer_write_address = 10'd0;
    buffer_write_data    = 32'd0;
    if (sample_write) begin
      buffer_write_enable[sample_buffer] = 1'b1;
      buffer_write_address               = {half, sample_offset};
      buffer_write_data                  = {8'd0, word_payload};
    end else if (header_write) begin
      buffer_write_enable[header_buffer] = 1'b1;
      buffer_write_address               = {header_half, 9'(header_slot) * 9'd160};
      buffer_write_data                  = {header_write_present,
                                            header_idle,
                                            header_timeslot,
                                            header_write_place,
                                            header_write_tag,
                                            table_tsc[header_timeslot][header_carrier],
                                            header_carrier,
                                            16'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // Index range checks
  // ---------------------------------------------------------------------------
  // Simulation only: synthesis removes assertions.

  always @(posedge clk) begin
    if (rst_n) begin
      fe_header_carrier: assert (header_carrier < 12);
      if (take_header || take_config) begin
        fe_forced_carrier: assert (word_carrier < 12);
      end
      if (sample_counted && !take_end && !take_header) begin
        fe_counted_carrier: assert (word_carrier < 12);
      end
    end
  end

endmodule
