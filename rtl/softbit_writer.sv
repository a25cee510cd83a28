// ============================================================================
// softbit_writer.sv: soft-bit packing, store writes and burst records
// ============================================================================

module softbit_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        burst_abort,
  input  logic        detect_valid,
  input  logic        detect_ready,
  input  logic        detect_modulation,
  input  logic [6:0]  detect_channel,
  input  logic [1:0]  detect_place,
  input  logic [1:0]  detect_tag,
  input  logic [3:0]  detect_bank,
  input  logic [9:0]  detect_row_base,
  input  logic        soft_valid,
  input  logic [8:0]  soft_index,
  input  logic [3:0]  soft_value,
  input  logic        soft_last,
  output logic [8:0]  store_write_enable,
  output logic [9:0]  store_address,
  output logic [63:0] store_data,
  input  logic        absent_valid,
  output logic        absent_ready,
  input  logic [6:0]  absent_channel,
  input  logic [1:0]  absent_place,
  input  logic [1:0]  absent_tag,
  output logic        record_valid,
  input  logic        record_ready,
  output logic [6:0]  record_channel,
  output logic [1:0]  record_place,
  output logic [1:0]  record_tag,
  output logic        record_modulation,
  output logic        record_present,
  output logic        burst_recorded
);

  logic        burst_modulation;
  logic [6:0]  burst_channel;
  logic [1:0]  burst_place;
  logic [1:0]  burst_tag;
  logic [3:0]  burst_bank;
  logic [9:0]  burst_row_base;
  logic [63:0] packed_word;
  logic [63:0] next_word;
  logic        word_complete;
  logic        burst_complete;
  logic        burst_take;
  logic        burst_clk;
  logic        packing_load;
  logic        packing_clk;
  logic        store_clk;
  logic        active;
  logic        unit_clk;
  logic        record_waiting;

  // ---------------------------------------------------------------------------
  // Burst taken by the equalizer
  // ---------------------------------------------------------------------------

  assign burst_take = detect_valid && detect_ready;

  clock_gate u_burst_clock_gate (
    .clk       (clk),
    .enable    (burst_take),
    .scan_en   (scan_en),
    .gated_clk (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_modulation <= detect_modulation;
    burst_channel    <= detect_channel;
    burst_place      <= detect_place;
    burst_tag        <= detect_tag;
    burst_bank       <= detect_bank;
    burst_row_base   <= detect_row_base;
  end

  // ---------------------------------------------------------------------------
  // Packing, sixteen values a word
  // ---------------------------------------------------------------------------

  always_comb begin
    next_word = packed_word;
    for (int nibble = 0; nibble < 16; nibble++) begin
      if (soft_index[3:0] == 4'(nibble)) begin
        next_word[4 * nibble +: 4] = soft_value;
      end
    end
  end

  assign word_complete = soft_valid && (soft_index[3:0] == 4'd15 || soft_last);

  assign packing_load = burst_abort || soft_valid;

  clock_gate u_packing_clock_gate (
    .clk       (clk),
    .enable    (packing_load),
    .scan_en   (scan_en),
    .gated_clk (packing_clk)
  );

  // Nibbles past the last value of a burst stay zero, because the word is
  // cleared after every write.
  always_ff @(posedge packing_clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_word <= 64'd0;
    end else if (burst_abort || word_complete) begin
      packed_word <= 64'd0;
    end else begin
      packed_word <= next_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  // Write enables and records stop between soft values. The gate opens for a
  // soft value or an absent slot, and stays open until the write enables,
  // the record and its recorded pulse have cleared.
  assign active = soft_valid || absent_valid || record_waiting || burst_recorded
               || (store_write_enable != 9'd0);

  clock_gate u_unit_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Store write
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_enable <= 9'd0;
    end else begin
      for (int bank = 0; bank < 9; bank++) begin
        store_write_enable[bank] <= word_complete && !burst_abort && burst_bank == 4'(bank);
      end
    end
  end

  clock_gate u_store_clock_gate (
    .clk       (clk),
    .enable    (word_complete),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_address <= burst_row_base + 10'(soft_index[8:4]);
    store_data    <= next_word;
  end

  // ---------------------------------------------------------------------------
  // Records: completed bursts, and absent slots passed on in order
  // ---------------------------------------------------------------------------

  assign burst_complete = soft_valid && soft_last && !burst_abort;
  assign absent_ready   = !record_waiting && !burst_complete;

  // An abort drops the record that waits for the tracker, and the tracker
  // cannot take it in the abort cycle. The reader clears its burst count in
  // that cycle, so a later recorded pulse would take the count below zero.
  assign record_valid = record_waiting && !burst_abort;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_waiting <= 1'b0;
      burst_recorded <= 1'b0;
    end else begin
      burst_recorded <= record_valid && record_ready && record_present;
      if (burst_abort) begin
        record_waiting <= 1'b0;
      end else if (burst_complete || (absent_valid && absent_ready)) begin
        record_waiting <= 1'b1;
      end else if (record_ready) begin
        record_waiting <= 1'b0;
      end
    end
  end

  // The tracker takes a record within about 100 cycles and a burst lasts
  // several hundred, so a completed burst always finds the record free.
  always @(posedge clk) begin
    assert (!(burst_complete && record_waiting));
  end

  // Simulation only: synthesis removes assertions.
  always @(posedge clk) begin
    if (rst_n && word_complete && !burst_abort) begin
      softbit_store_bank: assert (burst_bank < 9);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (burst_complete) begin
      record_channel    <= burst_channel;
      record_place      <= burst_place;
      record_tag        <= burst_tag;
      record_modulation <= burst_modulation;
      record_present    <= 1'b1;
    end else if (absent_valid && absent_ready) begin
      record_channel    <= absent_channel;
      record_place      <= absent_place;
      record_tag        <= absent_tag;
      record_modulation <= 1'b0;
      record_present    <= 1'b0;
    end
  end

endmodule
