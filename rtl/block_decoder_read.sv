// ============================================================================
// block_decoder_read.sv: deinterleave bank reads and trellis step assembly
// ============================================================================

module block_decoder_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stage_clk,
  output logic        enable,
  output logic        stage_busy,

  input  logic        psk8,
  input  logic [3:0]  first_bank,
  input  logic [9:0]  first_base,
  input  logic [3:0]  erased,

  input  logic        request_valid,
  input  logic [2:0]  request_read,
  input  logic [1:0]  request_lane,
  input  logic        request_step_end,
  input  logic        request_stealing,
  input  logic [1:0]  request_burst    [3],
  input  logic [8:0]  request_position [3],

  output logic [8:0]  di_read_enable,
  output logic [9:0]  di_read_address [9],
  input  logic [8:0]  di_write_busy,
  input  logic [63:0] di_read_data [9],

  output logic        step_valid,
  output logic [11:0] step_soft,
  output logic        stealing_valid,
  output logic [3:0]  stealing_value
);

  // ==========================================================================
  // 8PSK bit exchange
  // ==========================================================================
  // Every 8PSK burst exchanges 14 pairs of bits around the training sequence
  // after mapping, so a position is exchanged back before it is read.

  function automatic logic [8:0] exchange(input logic [8:0] position);
    case (position)
      9'd142:  return 9'd155;
      9'd155:  return 9'd142;
      9'd144:  return 9'd158;
      9'd158:  return 9'd144;
      9'd145:  return 9'd161;
      9'd161:  return 9'd145;
      9'd147:  return 9'd164;
      9'd164:  return 9'd147;
      9'd148:  return 9'd167;
      9'd167:  return 9'd148;
      9'd150:  return 9'd170;
      9'd170:  return 9'd150;
      9'd151:  return 9'd173;
      9'd173:  return 9'd151;
      9'd176:  return 9'd195;
      9'd195:  return 9'd176;
      9'd179:  return 9'd196;
      9'd196:  return 9'd179;
      9'd182:  return 9'd198;
      9'd198:  return 9'd182;
      9'd185:  return 9'd199;
      9'd199:  return 9'd185;
      9'd188:  return 9'd201;
      9'd201:  return 9'd188;
      9'd191:  return 9'd202;
      9'd202:  return 9'd191;
      9'd194:  return 9'd204;
      9'd204:  return 9'd194;
      default: return position;
    endcase
  endfunction

  // ==========================================================================
  // Bank and word
  // ==========================================================================
  // A request holds up to three soft bits, one in each slot. Slot 0 carries
  // the bit of a serial walk at its place in the step, and a whole header
  // step fills slots 0 to 2 from three different bursts. Burst b of the block
  // is slot 4 x channel + b of the store, so its bank follows the first
  // burst's bank modulo 9 and moves to the next row of 22 words when it wraps.

  localparam int SLOTS = 3;

  logic       place_valid;
  logic [1:0] place_lane;
  logic       place_step_end;
  logic       place_stealing;
  logic       place_read     [SLOTS];
  logic [8:0] place_position [SLOTS];
  logic [3:0] place_bank     [SLOTS];
  logic [9:0] place_base     [SLOTS];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= request_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    place_lane     <= request_lane;
    place_step_end <= request_step_end;
    place_stealing <= request_stealing;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_place
    logic [3:0] bank_sum;
    logic       bank_wrap;

    assign bank_sum  = first_bank + 4'(request_burst[slot]);
    assign bank_wrap = bank_sum >= 4'd9;

    always_ff @(posedge stage_clk) begin
      place_read[slot]     <= request_read[slot] && !erased[request_burst[slot]];
      place_position[slot] <= psk8 ? exchange(request_position[slot]) : request_position[slot];
      place_bank[slot]     <= bank_wrap ? bank_sum - 4'd9 : bank_sum;
      place_base[slot]     <= bank_wrap ? first_base + 10'd22 : first_base;
    end
  end

  // ==========================================================================
  // Read request
  // ==========================================================================
  // The soft-bit writer has the bank first, and a read that meets one of its
  // writes is not done. The loss is registered, so in the next cycle the same
  // request is presented again from a copy while every stage before it waits
  // on the gated stage clock. Its entry in the latency line is dropped.

  // Request fields: valid, lane, step end and stealing, then for each slot
  // the read flag, bank, nibble and word address.
  localparam int LATENCY     = 3;
  localparam int HEAD        = 5;
  localparam int SLOT_FIELDS = 19;
  localparam int FIELDS      = HEAD + SLOTS * SLOT_FIELDS;

  logic              lost;
  logic [FIELDS-1:0] issue;
  logic [FIELDS-1:0] retry;
  logic [FIELDS-1:0] sent;
  logic [FIELDS-1:0] placed;

  logic       sent_read    [SLOTS];
  logic [3:0] sent_bank    [SLOTS];
  logic [3:0] sent_nibble  [SLOTS];
  logic [9:0] sent_address [SLOTS];

  assign enable     = !lost;
  assign stage_busy = place_valid || issue[HEAD-1];
  assign sent   = lost ? retry : issue;

  // The place registers have no reset and keep their power-up or
  // mid-walk values through a reset, so a read flag is taken only with the
  // valid bit. Every read flag after this point then belongs to a request.
  always_comb begin
    placed[HEAD-1:0] = {place_valid, place_lane, place_step_end, place_stealing};
    for (int slot = 0; slot < SLOTS; slot++) begin
      placed[HEAD + SLOT_FIELDS*slot +: SLOT_FIELDS] = {place_valid && place_read[slot],
                                                        place_bank[slot],
                                                        place_position[slot][3:0],
                                                        place_base[slot] + 10'(place_position[slot][8:4])};
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      {sent_read[slot], sent_bank[slot], sent_nibble[slot], sent_address[slot]} =
          sent[HEAD + SLOT_FIELDS*slot +: SLOT_FIELDS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost  <= 1'b0;
      retry <= '0;
    end else begin
      lost  <= (di_read_enable & di_write_busy) != '0;
      retry <= sent;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '0;
    end else begin
      issue <= placed;
    end
  end

  // The slots of a request always read different banks.
  always_comb begin
    for (int bank = 0; bank < 9; bank++) begin
      di_read_enable[bank]  = 1'b0;
      di_read_address[bank] = sent_address[0];
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (sent_read[slot] && sent_bank[slot] == 4'(bank)) begin
          di_read_enable[bank]  = 1'b1;
          di_read_address[bank] = sent_address[slot];
        end
      end
    end
  end

  // ==========================================================================
  // Read latency
  // ==========================================================================
  // The bank wrapper returns the word three cycles after the request.

  localparam int WAIT_SLOT_FIELDS = 9;
  localparam int WAIT_FIELDS      = HEAD + SLOTS * WAIT_SLOT_FIELDS;

  logic [WAIT_FIELDS-1:0] waiting [LATENCY];
  logic [WAIT_FIELDS-1:0] sent_wait;

  always_comb begin
    sent_wait[HEAD-1:0] = sent[HEAD-1:0];
    for (int slot = 0; slot < SLOTS; slot++) begin
      sent_wait[HEAD + WAIT_SLOT_FIELDS*slot +: WAIT_SLOT_FIELDS] =
          {sent_read[slot], sent_bank[slot], sent_nibble[slot]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        waiting[stage] <= '0;
      end
    end else begin
      waiting[0] <= sent_wait;

      // Loss known one cycle after the request
      waiting[1] <= {waiting[0][WAIT_FIELDS-1:HEAD], waiting[0][HEAD-1] && !lost, waiting[0][HEAD-2:0]};
      for (int stage = 2; stage < LATENCY; stage++) begin
        waiting[stage] <= waiting[stage-1];
      end
    end
  end

  // ==========================================================================
  // Soft values
  // ==========================================================================
  // Each bank gives the nibble of the slot that read it. Punctured bits,
  // steps without a sent bit and bursts of the other modulation give the
  // soft value 0.

  logic       answer_valid;
  logic [1:0] answer_lane;
  logic       answer_step_end;
  logic       answer_stealing;
  logic       answer_read   [SLOTS];
  logic [3:0] answer_bank   [SLOTS];
  logic [3:0] answer_nibble [SLOTS];
  logic [3:0] bank_nibble   [9];
  logic [3:0] bank_value    [9];

  always_comb begin
    {answer_valid, answer_lane, answer_step_end, answer_stealing} = waiting[LATENCY-1][HEAD-1:0];
    for (int slot = 0; slot < SLOTS; slot++) begin
      {answer_read[slot], answer_bank[slot], answer_nibble[slot]} =
          waiting[LATENCY-1][HEAD + WAIT_SLOT_FIELDS*slot +: WAIT_SLOT_FIELDS];
    end
  end

  for (genvar bank = 0; bank < 9; bank++) begin : gen_bank_value
    always_comb begin
      bank_nibble[bank] = answer_nibble[0];
      for (int slot = SLOTS - 1; slot >= 1; slot--) begin
        if (answer_read[slot] && answer_bank[slot] == 4'(bank)) begin
          bank_nibble[bank] = answer_nibble[slot];
        end
      end
    end

    assign bank_value[bank] = di_read_data[bank][4*bank_nibble[bank] +: 4];
  end

  logic        soft_valid;
  logic [1:0]  soft_lane;
  logic        soft_step_end;
  logic        soft_stealing;
  logic [11:0] soft_values;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    soft_lane     <= answer_lane;
    soft_step_end <= answer_step_end;
    soft_stealing <= answer_stealing;
    for (int slot = 0; slot < SLOTS; slot++) begin
      soft_values[4*slot +: 4] <= answer_read[slot] ? bank_value[answer_bank[slot]] : 4'd0;
    end
  end

  assign stealing_valid = soft_valid && soft_stealing;
  assign stealing_value = soft_values[3:0];

  // ==========================================================================
  // Trellis step
  // ==========================================================================

  logic [11:0] gathered;
  logic [11:0] completed;

  assign completed = gathered | (12'(soft_values[3:0]) << (4 * soft_lane)) | {soft_values[11:4], 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      gathered   <= '0;
    end else begin
      step_valid <= soft_valid && !soft_stealing && soft_step_end;
      if (soft_valid && !soft_stealing) begin
        gathered <= soft_step_end ? 12'd0 : completed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (soft_valid && soft_step_end) begin
      step_soft <= completed;
    end
  end

  // ---------------------------------------------------------------------------
  // Index range checks
  // ---------------------------------------------------------------------------
  // Simulation only: synthesis removes assertions.

  always @(posedge clk) begin
    if (rst_n) begin
      read_enable_request: assert (di_read_enable == '0 || sent[HEAD-1]);
      if (answer_read[0]) begin
        read_answer_bank0: assert (answer_bank[0] < 9);
      end
      if (answer_read[1]) begin
        read_answer_bank1: assert (answer_bank[1] < 9);
      end
      if (answer_read[2]) begin
        read_answer_bank2: assert (answer_bank[2] < 9);
      end
    end
  end

endmodule
