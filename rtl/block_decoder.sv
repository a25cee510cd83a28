// ============================================================================
// block_decoder.sv: coding scheme, depuncturing and coded-order block reads
// ============================================================================

module block_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        queue_valid,
  output logic        queue_ready,
  input  logic [6:0]  queue_channel,
  input  logic [1:0]  queue_tag,
  input  logic        queue_complete,
  input  logic        queue_8psk,
  input  logic [3:0]  queue_erased,

  output logic [8:0]  di_read_enable,
  output logic [9:0]  di_read_address [9],
  input  logic [8:0]  di_write_busy,
  input  logic [63:0] di_read_data [9],

  output logic        block_valid,
  input  logic        block_ready,
  output logic [1:0]  block_code,
  output logic        block_tail_biting,
  output logic [9:0]  block_length,
  output logic [2:0]  block_parity,
  output logic [1:0]  block_usf,
  output logic [1:0]  block_slot,
  output logic        block_first,
  output logic        block_area,
  input  logic        block_done,
  input  logic        block_pass,

  output logic        step_valid,
  input  logic        step_ready,
  output logic [11:0] step_soft,

  input  logic        decoded_valid,
  input  logic        decoded_bit,
  input  logic [9:0]  decoded_index,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [6:0]  record_channel,
  output logic [3:0]  record_scheme,
  output logic        record_incomplete,
  output logic        record_8psk,
  output logic [1:0]  record_tag,
  output logic        record_payload,
  output logic        record_area
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [1:0] CODE_K5   = 2'd0;
  localparam logic [1:0] CODE_K7   = 2'd1;
  localparam logic [1:0] CODE_HARD = 2'd2;

  localparam logic [2:0] CHECK_FIRE  = 3'd1;
  localparam logic [2:0] CHECK_CRC16 = 3'd2;
  localparam logic [2:0] CHECK_CRC8  = 3'd3;
  localparam logic [2:0] CHECK_CRC12 = 3'd4;

  localparam logic [1:0] USF_NONE   = 2'd0;
  localparam logic [1:0] USF_SIX    = 2'd1;
  localparam logic [1:0] USF_TWELVE = 2'd2;

  localparam logic [3:0] SCHEME_CS1  = 4'd0;
  localparam logic [3:0] SCHEME_CS2  = 4'd1;
  localparam logic [3:0] SCHEME_CS3  = 4'd2;
  localparam logic [3:0] SCHEME_CS4  = 4'd3;
  localparam logic [3:0] SCHEME_MCS1 = 4'd4;
  localparam logic [3:0] SCHEME_MCS2 = 4'd5;
  localparam logic [3:0] SCHEME_MCS3 = 4'd6;
  localparam logic [3:0] SCHEME_MCS4 = 4'd7;
  localparam logic [3:0] SCHEME_MCS5 = 4'd8;
  localparam logic [3:0] SCHEME_MCS6 = 4'd9;
  localparam logic [3:0] SCHEME_MCS7 = 4'd10;
  localparam logic [3:0] SCHEME_MCS8 = 4'd11;
  localparam logic [3:0] SCHEME_MCS9 = 4'd12;
  localparam logic [3:0] SCHEME_NONE = 4'd15;

  // Code block of a scheme: code, tail-biting, trellis steps, check, USF
  // precoding. Header types 1 to 3 take the header block of their type.
  function automatic logic [17:0] code_block_of(input logic [3:0] scheme, input logic [1:0] header_type);
    logic [1:0] code;
    logic       tail_biting;
    logic [9:0] length;
    logic [2:0] check;
    logic [1:0] usf;
    code        = CODE_K7;
    tail_biting = 1'b0;
    check       = CHECK_CRC12;
    usf         = USF_NONE;
    length      = 10'd612;
    case (header_type)
      2'd1: {tail_biting, check, length} = {1'b1, CHECK_CRC8, 10'd54};
      2'd2: {tail_biting, check, length} = {1'b1, CHECK_CRC8, 10'd45};
      2'd3: {tail_biting, check, length} = {1'b1, CHECK_CRC8, 10'd39};
      default: begin
        case (scheme)
          SCHEME_CS1:  {code, check, usf, length} = {CODE_K5,   CHECK_FIRE,  USF_NONE,   10'd228};
          SCHEME_CS2:  {code, check, usf, length} = {CODE_K5,   CHECK_CRC16, USF_SIX,    10'd294};
          SCHEME_CS3:  {code, check, usf, length} = {CODE_K5,   CHECK_CRC16, USF_SIX,    10'd338};
          SCHEME_CS4:  {code, check, usf, length} = {CODE_HARD, CHECK_CRC16, USF_TWELVE, 10'd456};
          SCHEME_MCS1: length = 10'd196;
          SCHEME_MCS2: length = 10'd244;
          SCHEME_MCS3: length = 10'd316;
          SCHEME_MCS4: length = 10'd372;
          SCHEME_MCS5: length = 10'd468;
          SCHEME_MCS7: length = 10'd468;
          SCHEME_MCS8: length = 10'd564;
          default:     length = 10'd612;
        endcase
      end
    endcase
    return {code, tail_biting, length, check, usf};
  endfunction

  // Coding and puncturing scheme field of the header, 3GPP TS 44.060
  // "Radio Link Control / Medium Access Control (RLC/MAC) protocol", section
  // 10.4.8a: valid flag, scheme, puncturing of data blocks 1 and 2 (0 = P1).
  // Values 2, 3, 6 and 7 of type 2 are MCS-6.
  function automatic logic [8:0] cps_decode(input logic [1:0] header_type, input logic [4:0] value);
    logic       valid;
    logic [3:0] scheme;
    logic [1:0] first;
    logic [1:0] second;
    valid  = 1'b1;
    scheme = SCHEME_NONE;
    first  = 2'd0;
    second = 2'd0;
    case (header_type)
      2'd1: begin
        if (value <= 5'd10) begin
          valid  = value[1:0] != 2'd3;
          scheme = SCHEME_MCS9;
          first  = value[3:2];
          second = value[1:0];
        end else if (value <= 5'd19) begin
          scheme = SCHEME_MCS8;
          first  = 2'((value - 5'd11) / 5'd3);
          second = 2'((value - 5'd11) % 5'd3);
        end else if (value <= 5'd28) begin
          scheme = SCHEME_MCS7;
          first  = 2'((value - 5'd20) / 5'd3);
          second = 2'((value - 5'd20) % 5'd3);
        end else begin
          valid = 1'b0;
        end
      end
      2'd2: begin
        scheme = (value[2:1] == 2'b10) ? SCHEME_MCS5 : SCHEME_MCS6;
        first  = {1'b0, value[0]};
      end
      default: begin
        case (value[3:0])
          4'd0, 4'd1, 4'd2:       {scheme, first} = {SCHEME_MCS4, value[1:0]};
          4'd3, 4'd4, 4'd5:       {scheme, first} = {SCHEME_MCS3, 2'(value[3:0] - 4'd3)};
          4'd6, 4'd7, 4'd8:       {scheme, first} = {SCHEME_MCS3, 2'(value[3:0] - 4'd6)};
          4'd9, 4'd10:            {scheme, first} = {SCHEME_MCS2, 2'(value[3:0] - 4'd9)};
          4'd11, 4'd12:           {scheme, first} = {SCHEME_MCS1, 2'(value[3:0] - 4'd11)};
          4'd13, 4'd14:           {scheme, first} = {SCHEME_MCS2, 2'(value[3:0] - 4'd13)};
          default:                valid = 1'b0;
        endcase
      end
    endcase
    return {valid, scheme, first, second};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    SETUP_ROW,
    SETUP_BANK,
    STEALING,
    BLOCK_LOAD,
    BLOCK_OFFER,
    BLOCK_RUN,
    RECORD
  } state_t;

  typedef enum logic [2:0] {
    SOURCE_STEALING,
    SOURCE_GMSK,
    SOURCE_HEADER,
    SOURCE_MCS5,
    SOURCE_MCS7
  } source_t;

  state_t     state;
  logic [6:0] channel;
  logic [1:0] tag;
  logic       psk8;
  logic [3:0] erased;
  logic [3:0] scheme;
  logic [1:0] header_type;
  logic       second;
  logic [1:0] first_puncturing;
  logic [1:0] second_puncturing;
  logic [4:0] cps;
  logic [8:0] cps_found;
  logic       stealing_done;
  logic [1:0] stealing_class;
  logic       cs4_passed;
  logic       running;

  // No block is taken while the unit is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // ==========================================================================
  // Unit clock
  // ==========================================================================
  // Open while a block waits at the queue or the sequence is away from IDLE.
  // In IDLE no register of the unit loads but on a queue request, and the
  // walk and its reads have ended before the sequence returns there. The
  // reset flag alone stays on the free clock.

  logic unit_active;
  logic unit_clk;

  assign unit_active = state != IDLE || queue_valid;

  clock_gate u_unit_clock_gate (
    .clk       (clk),
    .enable    (unit_active),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  assign queue_ready  = running && state == IDLE;
  assign record_valid = state == RECORD;
  assign block_valid  = state == BLOCK_OFFER;
  assign cps_found    = cps_decode(header_type, cps);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      channel           <= '0;
      tag               <= '0;
      psk8              <= 1'b0;
      erased            <= '0;
      scheme            <= '0;
      header_type       <= '0;
      second            <= 1'b0;
      first_puncturing  <= '0;
      second_puncturing <= '0;
      record_scheme     <= SCHEME_NONE;
      record_incomplete <= 1'b0;
      record_payload    <= 1'b0;
      record_area       <= 1'b0;
      cs4_passed        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (queue_valid && queue_ready) begin
            channel           <= queue_channel;
            tag               <= queue_tag;
            psk8              <= queue_8psk;
            erased            <= queue_erased;
            record_scheme     <= SCHEME_NONE;
            record_incomplete <= !queue_complete;
            record_payload    <= 1'b0;
            record_area       <= 1'b0;
            cs4_passed        <= 1'b0;
            state             <= queue_complete ? SETUP_ROW : RECORD;
          end
        end

        SETUP_ROW: begin
          state <= SETUP_BANK;
        end

        SETUP_BANK: begin
          state <= STEALING;
        end

        // 8PSK classes 0 and 1 carry header types 2 and 1.
        STEALING: begin
          if (stealing_done) begin
            scheme      <= {2'b00, stealing_class};
            header_type <= psk8 ? {!stealing_class[0], stealing_class[0]} : 2'd0;
            second      <= 1'b0;
            state       <= BLOCK_LOAD;
          end
        end

        BLOCK_LOAD: begin
          state <= BLOCK_OFFER;
        end

        BLOCK_OFFER: begin
          if (block_ready) begin
            state <= BLOCK_RUN;
          end
        end

        // The CS-4 check comes first for the code shared with MCS-1 to
        // MCS-4, and the type 3 header follows it in either case. A passed
        // CS-4 block waits in payload area 0 while the header and its data
        // block are decoded into area 1, and it leaves unless both pass.
        BLOCK_RUN: begin
          if (block_done) begin
            if (header_type != 2'd0) begin
              if (block_pass && cps_found[8]) begin
                {scheme, first_puncturing, second_puncturing} <= cps_found[7:0];
                header_type <= 2'd0;
                state       <= BLOCK_LOAD;
              end else begin
                if (cs4_passed) begin
                  record_scheme  <= SCHEME_CS4;
                  record_payload <= 1'b1;
                end
                state <= RECORD;
              end
            end else if (scheme == SCHEME_CS4) begin
              cs4_passed  <= block_pass;
              header_type <= 2'd3;
              state       <= BLOCK_LOAD;
            end else if (scheme >= SCHEME_MCS7 && !second) begin
              second <= 1'b1;
              state  <= BLOCK_LOAD;
            end else if (cs4_passed && !block_pass) begin
              record_scheme  <= SCHEME_CS4;
              record_payload <= 1'b1;
              state          <= RECORD;
            end else begin
              record_scheme  <= scheme;
              record_payload <= 1'b1;
              record_area    <= cs4_passed;
              state          <= RECORD;
            end
          end
        end

        default: begin
          if (record_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign record_channel = channel;
  assign record_8psk    = psk8;
  assign record_tag     = tag;

  // ==========================================================================
  // Code-block descriptor
  // ==========================================================================

  logic [17:0] code_block;
  source_t     source;
  logic [1:0]  puncturing;

  assign code_block = code_block_of(scheme, header_type);
  assign puncturing = second ? second_puncturing : first_puncturing;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      {block_code, block_tail_biting, block_length, block_parity, block_usf} <= '0;
      block_slot  <= '0;
      block_first <= 1'b0;
      block_area  <= 1'b0;
      source      <= SOURCE_STEALING;
    end else if (state == BLOCK_LOAD) begin
      {block_code, block_tail_biting, block_length, block_parity, block_usf} <= code_block;
      block_slot  <= (header_type != 2'd0) ? 2'd0 : second ? 2'd2 : 2'd1;
      block_first <= header_type != 2'd0 || scheme <= SCHEME_CS4;
      block_area  <= cs4_passed;
      if (header_type == 2'd1 || header_type == 2'd2) begin
        source <= SOURCE_HEADER;
      end else if (header_type == 2'd3 || scheme <= SCHEME_MCS4) begin
        source <= SOURCE_GMSK;
      end else if (scheme <= SCHEME_MCS6) begin
        source <= SOURCE_MCS5;
      end else begin
        source <= SOURCE_MCS7;
      end
    end else if (state == SETUP_ROW) begin
      source <= SOURCE_STEALING;
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================
  // The CPS field starts at header bit 32 (type 1) or 22 (types 2 and 3).

  logic [9:0] cps_offset;

  assign cps_offset = decoded_index - ((header_type == 2'd1) ? 10'd32 : 10'd22);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cps <= '0;
    end else if (state == BLOCK_OFFER) begin
      cps <= '0;
    end else if (state == BLOCK_RUN && header_type != 2'd0 && decoded_valid && cps_offset < 10'd5) begin
      cps[cps_offset[2:0]] <= decoded_bit;
    end
  end

  // ==========================================================================
  // Bank of the first burst
  // ==========================================================================
  // Slot 4 x channel is in bank (4 x channel) mod 9 at row (4 x channel) div 9.
  // The row is taken as (57 x channel) div 128, which is exact up to
  // channel 95.

  logic [5:0] first_row;
  logic [3:0] first_bank;
  logic [9:0] first_base;

  always_ff @(posedge unit_clk) begin
    if (state == SETUP_ROW) begin
      first_row <= 6'((13'(channel) * 13'd57) >> 7);
    end
    if (state == SETUP_BANK) begin
      first_bank <= 4'({channel, 2'b00} - 9'(first_row) * 9'd9);
      first_base <= 10'(first_row) * 10'd22;
    end
  end

  // ==========================================================================
  // Walk in coded order
  // ==========================================================================
  // Each cycle takes the next sent bit of the current trellis step, or closes
  // a step that has none. The 8PSK header bits of one step lie in three
  // different bursts, so a header step is read whole in one cycle. A
  // tail-biting block is walked three times.

  logic       enable;
  logic       walking;
  logic       walk_stealing;
  logic [9:0] step;
  logic [1:0] pass;
  logic [2:0] taken;
  logic [4:0] stealing_count;
  logic [2:0] lanes;
  logic [2:0] punctured;
  logic [2:0] remaining;
  logic [2:0] lane_bit;
  logic [1:0] lane;
  logic       wide;
  logic       take;
  logic [2:0] slot_read;
  logic [1:0] header_advance;
  logic       step_end;
  logic       last_step;
  logic       last_pass;
  logic       walk_start;
  logic       pass_start;
  logic       step_advance;

  assign walk_start = state == BLOCK_OFFER && block_ready;

  always_comb begin
    case (block_code)
      CODE_K5:   lanes = 3'b011;
      CODE_HARD: lanes = 3'b001;
      default:   lanes = 3'b111;
    endcase
  end

  assign remaining = lanes & ~punctured & ~taken;
  assign lane_bit  = remaining & (~remaining + 3'd1);
  assign lane      = lane_bit[0] ? 2'd0 : lane_bit[1] ? 2'd1 : 2'd2;
  assign wide      = source == SOURCE_HEADER;
  assign take      = walking && !walk_stealing && remaining != '0;
  assign step_end  = wide || (remaining & ~lane_bit) == '0;
  assign slot_read = walk_stealing ? 3'b001 : !walking ? 3'b000 : wide ? remaining : {2'b00, take};

  assign header_advance = (enable && walking && !walk_stealing && wide)
                        ? 2'(remaining[0]) + 2'(remaining[1]) + 2'(remaining[2])
                        : 2'd0;
  assign last_step = step == block_length - 10'd1;
  assign last_pass = !block_tail_biting || pass == 2'd2;

  assign step_advance = enable && walking && !walk_stealing && step_end;
  assign pass_start   = walk_start || (step_advance && last_step && !last_pass);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      walking        <= 1'b0;
      walk_stealing  <= 1'b0;
      step           <= '0;
      pass           <= '0;
      taken          <= '0;
      stealing_count <= '0;
    end else if (state == SETUP_BANK) begin
      walking        <= 1'b1;
      walk_stealing  <= 1'b1;
      stealing_count <= '0;
    end else if (walk_start) begin
      walking       <= 1'b1;
      walk_stealing <= 1'b0;
      step          <= '0;
      pass          <= '0;
      taken         <= '0;
    end else if (enable && walking) begin
      if (walk_stealing) begin
        stealing_count <= stealing_count + 5'd1;
        if (stealing_count == (psk8 ? 5'd15 : 5'd31)) begin
          walking <= 1'b0;
        end
      end else if (step_end) begin
        taken <= '0;
        if (last_step) begin
          step <= '0;
          pass <= pass + 2'd1;
          if (last_pass) begin
            walking <= 1'b0;
          end
        end else begin
          step <= step + 10'd1;
        end
      end else begin
        taken <= taken | lane_bit;
      end
    end
  end

  block_decoder_puncture u_puncture (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .load        (state == BLOCK_LOAD),
    .start       (pass_start),
    .scheme      (scheme),
    .header_type (header_type),
    .puncturing  (puncturing),
    .step        (step),
    .advance     (step_advance),
    .punctured   (punctured)
  );

  // ==========================================================================
  // Burst positions
  // ==========================================================================
  // Every generator gives the position of its current bit two cycles later,
  // and the walk's own fields are delayed to meet it. These stages and the
  // read stages after them hold while a lost read is presented again.

  // Stage clock
  // Open while the walk runs or a request is anywhere up to the bank
  // request, and shut while a lost read is presented again. Once the last
  // request has passed, the stages hold values that no valid request uses,
  // and the request register holds no read.
  logic       stage_clk;
  logic       stage_active;
  logic       walk_valid [2];
  logic       stage_busy;

  assign stage_active = (walking || walk_valid[0] || walk_valid[1] || stage_busy) && enable;

  clock_gate u_stage_clock_gate (
    .clk       (clk),
    .enable    (stage_active),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  logic [1:0] gmsk_burst;
  logic [8:0] gmsk_position;
  logic [1:0] header_burst    [3];
  logic [8:0] header_position [3];
  logic [1:0] mcs5_burst;
  logic [8:0] mcs5_position;
  logic [1:0] mcs7_burst;
  logic [8:0] mcs7_position;

  block_decoder_gmsk_address u_gmsk_address (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .stage_clk (stage_clk),
    .start     (pass_start),
    .shifted   (header_type == 2'd3 || scheme >= SCHEME_MCS1),
    .resume    (header_type == 2'd0 && scheme >= SCHEME_MCS1),
    .advance   (enable && take && source == SOURCE_GMSK),
    .burst     (gmsk_burst),
    .position  (gmsk_position)
  );

  block_decoder_header_address u_header_address (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .stage_clk (stage_clk),
    .start     (pass_start),
    .type1     (header_type == 2'd1),
    .advance   (header_advance),
    .burst     (header_burst),
    .position  (header_position)
  );

  block_decoder_mcs5_address u_mcs5_address (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .stage_clk (stage_clk),
    .start     (pass_start),
    .advance   (enable && take && source == SOURCE_MCS5),
    .burst     (mcs5_burst),
    .position  (mcs5_position)
  );

  block_decoder_mcs7_address u_mcs7_address (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .stage_clk (stage_clk),
    .start     (pass_start),
    .mcs7      (scheme == SCHEME_MCS7),
    .second    (second),
    .advance   (enable && take && source == SOURCE_MCS7),
    .burst     (mcs7_burst),
    .position  (mcs7_position)
  );

  // Walk fields, two stages
  logic [2:0] walk_read      [2];
  logic [1:0] walk_lane      [2];
  logic       walk_step_end  [2];
  logic       walk_steal     [2];
  logic [2:0] walk_index     [2];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid[0] <= 1'b0;
      walk_valid[1] <= 1'b0;
    end else begin
      walk_valid[0] <= walking;
      walk_valid[1] <= walk_valid[0];
    end
  end

  always_ff @(posedge stage_clk) begin
    walk_read[0]     <= slot_read;
    walk_lane[0]     <= wide ? 2'd0 : lane;
    walk_step_end[0] <= step_end;
    walk_steal[0]    <= walk_stealing;
    walk_index[0]    <= stealing_count[2:0];
    walk_read[1]     <= walk_read[0];
    walk_lane[1]     <= walk_lane[0];
    walk_step_end[1] <= walk_step_end[0];
    walk_steal[1]    <= walk_steal[0];
    walk_index[1]    <= walk_index[0];
  end

  // Stealing bits q(2b) and q(2b+1) are at j = 57, 58 (GMSK) or 174, 175
  // (8PSK) of burst b.
  logic [1:0] request_burst    [3];
  logic [8:0] request_position [3];

  always_comb begin
    case (source)
      SOURCE_GMSK:   {request_burst[0], request_position[0]} = {gmsk_burst, gmsk_position};
      SOURCE_HEADER: {request_burst[0], request_position[0]} = {header_burst[0], header_position[0]};
      SOURCE_MCS5:   {request_burst[0], request_position[0]} = {mcs5_burst, mcs5_position};
      SOURCE_MCS7:   {request_burst[0], request_position[0]} = {mcs7_burst, mcs7_position};
      default: begin
        request_burst[0]    = walk_index[1][2:1];
        request_position[0] = (psk8 ? 9'd174 : 9'd57) + 9'(walk_index[1][0]);
      end
    endcase
  end

  for (genvar slot = 1; slot < 3; slot++) begin : gen_wide_slot
    assign request_burst[slot]    = header_burst[slot];
    assign request_position[slot] = header_position[slot];
  end

  // ==========================================================================
  // Reads and scheme class
  // ==========================================================================

  logic       stealing_valid;
  logic [3:0] stealing_value;

  block_decoder_read u_read (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .stage_clk        (stage_clk),
    .enable           (enable),
    .stage_busy       (stage_busy),
    .psk8             (psk8),
    .first_bank       (first_bank),
    .first_base       (first_base),
    .erased           (erased),
    .request_valid    (walk_valid[1]),
    .request_read     (walk_read[1]),
    .request_lane     (walk_lane[1]),
    .request_step_end (walk_step_end[1]),
    .request_stealing (walk_steal[1]),
    .request_burst    (request_burst),
    .request_position (request_position),
    .di_read_enable   (di_read_enable),
    .di_read_address  (di_read_address),
    .di_write_busy    (di_write_busy),
    .di_read_data     (di_read_data),
    .step_valid       (step_valid),
    .step_soft        (step_soft),
    .stealing_valid   (stealing_valid),
    .stealing_value   (stealing_value)
  );

  block_decoder_stealing u_stealing (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .start      (state == SETUP_BANK),
    .psk8       (psk8),
    .soft_valid (stealing_valid),
    .soft_value (stealing_value),
    .done       (stealing_done),
    .class_code (stealing_class)
  );

  // The Viterbi array takes every step of a forward pass without a pause.
  always @(posedge clk) begin
    assert (!step_valid || step_ready);
  end

endmodule
