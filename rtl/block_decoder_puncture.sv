// ============================================================================
// block_decoder_puncture.sv: punctured bits of each trellis step
// ============================================================================

module block_decoder_puncture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic       start,
  input  logic [3:0] scheme,
  input  logic [1:0] header_type,
  input  logic [1:0] puncturing,
  input  logic [9:0] step,
  input  logic       advance,
  output logic [2:0] punctured
);

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // A pattern is a period of punctured offsets of the mother code and a list
  // of steps where one bit differs from the period. The period is held as
  // groups of three bits, one group per trellis step, bit l = coded bit l of
  // the step. Rate 1/2 codes leave bit 2 clear.

  typedef enum logic [4:0] {
    PATTERN_NONE,
    PATTERN_CS2,
    PATTERN_CS3,
    PATTERN_HEADER3,
    PATTERN_HEADER1,
    PATTERN_MCS1_P1,
    PATTERN_MCS1_P2,
    PATTERN_MCS2_P1,
    PATTERN_MCS2_P2,
    PATTERN_MCS3_P1,
    PATTERN_MCS3_P2,
    PATTERN_MCS3_P3,
    PATTERN_KEEP_0,
    PATTERN_KEEP_1,
    PATTERN_KEEP_2,
    PATTERN_MCS5_P1,
    PATTERN_MCS5_P2,
    PATTERN_MCS6_P1,
    PATTERN_MCS6_P2,
    PATTERN_MCS7_P1,
    PATTERN_MCS7_P2,
    PATTERN_MCS7_P3,
    PATTERN_MCS8_P1,
    PATTERN_MCS8_P2,
    PATTERN_MCS8_P3
  } pattern_t;

  function automatic pattern_t pattern_of(input logic [3:0] code, input logic [1:0] header, input logic [1:0] index);
    pattern_t found;
    found = PATTERN_NONE;
    if (header == 2'd3) begin
      found = PATTERN_HEADER3;
    end else if (header == 2'd1) begin
      found = PATTERN_HEADER1;
    end else if (header == 2'd0) begin
      case (code)
        4'd1:         found = PATTERN_CS2;
        4'd2:         found = PATTERN_CS3;
        4'd4:         found = index[0] ? PATTERN_MCS1_P2 : PATTERN_MCS1_P1;
        4'd5:         found = index[0] ? PATTERN_MCS2_P2 : PATTERN_MCS2_P1;
        4'd6:         found = pattern_t'(PATTERN_MCS3_P1 + 5'(index));
        4'd7, 4'd12:  found = pattern_t'(PATTERN_KEEP_0 + 5'(index));
        4'd8:         found = index[0] ? PATTERN_MCS5_P2 : PATTERN_MCS5_P1;
        4'd9:         found = index[0] ? PATTERN_MCS6_P2 : PATTERN_MCS6_P1;
        4'd10:        found = pattern_t'(PATTERN_MCS7_P1 + 5'(index));
        4'd11:        found = pattern_t'(PATTERN_MCS8_P1 + 5'(index));
        default:      found = PATTERN_NONE;
      endcase
    end
    return found;
  endfunction

  // Period: last group index and the punctured offsets
  function automatic logic [39:0] period_of(input pattern_t pattern);
    logic [3:0]  last;
    logic [35:0] mask;
    case (pattern)
      PATTERN_CS2:     begin last = 4'd1;  mask = 36'(6'b010_000);                                    end
      PATTERN_CS3:     begin last = 4'd2;  mask = 36'(9'b010_010_000);                                end
      PATTERN_HEADER3: begin last = 4'd0;  mask = 36'(3'b100);                                        end
      PATTERN_MCS1_P1: begin last = 4'd6;  mask = 36'(21'b100_100_100_110_100_100_100);              end
      PATTERN_MCS1_P2: begin last = 4'd6;  mask = 36'(21'b010_011_010_001_010_010_010);              end
      PATTERN_MCS2_P1: begin last = 4'd1;  mask = 36'(6'b011_100);                                    end
      PATTERN_MCS2_P2: begin last = 4'd1;  mask = 36'(6'b100_011);                                    end
      PATTERN_MCS3_P1: begin last = 4'd5;  mask = 36'(18'b011_011_101_110_110_100);                  end
      PATTERN_MCS3_P2: begin last = 4'd5;  mask = 36'(18'b101_110_110_100_011_011);                  end
      PATTERN_MCS3_P3: begin last = 4'd5;  mask = 36'(18'b110_100_011_011_101_110);                  end
      PATTERN_KEEP_0:  begin last = 4'd0;  mask = 36'(3'b110);                                        end
      PATTERN_KEEP_1:  begin last = 4'd0;  mask = 36'(3'b101);                                        end
      PATTERN_KEEP_2:  begin last = 4'd0;  mask = 36'(3'b011);                                        end
      PATTERN_MCS5_P1: begin last = 4'd2;  mask = 36'(9'b000_000_100);                                end
      PATTERN_MCS5_P2: begin last = 4'd2;  mask = 36'(9'b000_000_010);                                end
      PATTERN_MCS6_P1: begin last = 4'd0;  mask = 36'(3'b100);                                        end
      PATTERN_MCS6_P2: begin last = 4'd0;  mask = 36'(3'b010);                                        end
      PATTERN_MCS7_P1: begin last = 4'd5;  mask = 36'(18'b110_100_011_011_101_100);                  end
      PATTERN_MCS7_P2: begin last = 4'd5;  mask = 36'(18'b001_011_101_110_010_011);                  end
      PATTERN_MCS7_P3: begin last = 4'd5;  mask = 36'(18'b101_100_110_100_011_011);                  end
      PATTERN_MCS8_P1: begin last = 4'd11; mask = 36'b011_101_110_110_011_011_101_101_101_110_011_010; end
      PATTERN_MCS8_P2: begin last = 4'd11; mask = 36'b110_110_101_101_101_101_010_110_011_011_101_101; end
      PATTERN_MCS8_P3: begin last = 4'd11; mask = 36'b101_011_010_011_110_110_011_011_110_101_110_011; end
      default:         begin last = 4'd0;  mask = '0;                                                  end
    endcase
    return {last, mask};
  endfunction

  // Exception segments: first step, stride in steps, count and the bit that
  // differs. A count of zero ends the list.
  function automatic logic [23:0] segment_of(input pattern_t pattern, input logic [1:0] index);
    logic [9:0] first;
    logic [6:0] stride;
    logic [4:0] count;
    logic [1:0] lane;
    {first, stride, count, lane} = '0;
    case ({pattern, index})
      {PATTERN_CS2,     2'd0}: {first, stride, count, lane} = {10'd1,   7'd2,   5'd3,  2'd1};
      {PATTERN_CS2,     2'd1}: {first, stride, count, lane} = {10'd19,  7'd24,  5'd12, 2'd1};
      {PATTERN_CS3,     2'd0}: {first, stride, count, lane} = {10'd1,   7'd1,   5'd2,  2'd1};
      {PATTERN_CS3,     2'd1}: {first, stride, count, lane} = {10'd4,   7'd1,   5'd2,  2'd1};
      {PATTERN_CS3,     2'd2}: {first, stride, count, lane} = {10'd337, 7'd0,   5'd1,  2'd1};
      {PATTERN_HEADER3, 2'd0}: {first, stride, count, lane} = {10'd0,   7'd4,   5'd2,  2'd2};
      {PATTERN_HEADER1, 2'd0}: {first, stride, count, lane} = {10'd11,  7'd32,  5'd2,  2'd2};
      {PATTERN_MCS1_P1, 2'd0}: {first, stride, count, lane} = {10'd23,  7'd0,   5'd1,  2'd2};
      {PATTERN_MCS1_P1, 2'd1}: {first, stride, count, lane} = {10'd45,  7'd21,  5'd7,  2'd1};
      {PATTERN_MCS1_P2, 2'd0}: {first, stride, count, lane} = {10'd26,  7'd21,  5'd8,  2'd0};
      {PATTERN_MCS2_P1, 2'd0}: {first, stride, count, lane} = {10'd19,  7'd38,  5'd6,  2'd0};
      {PATTERN_MCS2_P2, 2'd0}: {first, stride, count, lane} = {10'd36,  7'd38,  5'd6,  2'd0};
      {PATTERN_MCS3_P1, 2'd0}: {first, stride, count, lane} = {10'd80,  7'd78,  5'd3,  2'd1};
      {PATTERN_MCS3_P2, 2'd0}: {first, stride, count, lane} = {10'd40,  7'd78,  5'd3,  2'd1};
      {PATTERN_MCS3_P3, 2'd0}: {first, stride, count, lane} = {10'd60,  7'd36,  5'd2,  2'd1};
      {PATTERN_MCS3_P3, 2'd1}: {first, stride, count, lane} = {10'd174, 7'd96,  5'd2,  2'd1};
      {PATTERN_MCS5_P1, 2'd0}: {first, stride, count, lane} = {10'd15,  7'd108, 5'd4,  2'd2};
      {PATTERN_MCS5_P1, 2'd1}: {first, stride, count, lane} = {10'd463, 7'd1,   5'd2,  2'd2};
      {PATTERN_MCS5_P1, 2'd2}: {first, stride, count, lane} = {10'd466, 7'd1,   5'd2,  2'd2};
      {PATTERN_MCS5_P2, 2'd0}: {first, stride, count, lane} = {10'd45,  7'd108, 5'd4,  2'd1};
      {PATTERN_MCS5_P2, 2'd1}: {first, stride, count, lane} = {10'd463, 7'd1,   5'd2,  2'd1};
      {PATTERN_MCS5_P2, 2'd2}: {first, stride, count, lane} = {10'd466, 7'd1,   5'd2,  2'd1};
      {PATTERN_MCS6_P1, 2'd0}: {first, stride, count, lane} = {10'd10,  7'd22,  5'd28, 2'd2};
      {PATTERN_MCS6_P2, 2'd0}: {first, stride, count, lane} = {10'd5,   7'd22,  5'd28, 2'd1};
      {PATTERN_MCS7_P1, 2'd0}: {first, stride, count, lane} = {10'd0,   7'd6,   5'd3,  2'd1};
      {PATTERN_MCS7_P1, 2'd1}: {first, stride, count, lane} = {10'd78,  7'd60,  5'd6,  2'd1};
      {PATTERN_MCS7_P1, 2'd2}: {first, stride, count, lane} = {10'd450, 7'd6,   5'd3,  2'd1};
      {PATTERN_MCS7_P2, 2'd0}: {first, stride, count, lane} = {10'd5,   7'd6,   5'd3,  2'd1};
      {PATTERN_MCS7_P2, 2'd1}: {first, stride, count, lane} = {10'd65,  7'd60,  5'd6,  2'd1};
      {PATTERN_MCS7_P2, 2'd2}: {first, stride, count, lane} = {10'd455, 7'd6,   5'd3,  2'd1};
      {PATTERN_MCS7_P3, 2'd0}: {first, stride, count, lane} = {10'd4,   7'd6,   5'd3,  2'd1};
      {PATTERN_MCS7_P3, 2'd1}: {first, stride, count, lane} = {10'd100, 7'd60,  5'd6,  2'd1};
      {PATTERN_MCS7_P3, 2'd2}: {first, stride, count, lane} = {10'd454, 7'd6,   5'd3,  2'd1};
      {PATTERN_MCS8_P1, 2'd0}: {first, stride, count, lane} = {10'd281, 7'd0,   5'd1,  2'd2};
      {PATTERN_MCS8_P2, 2'd0}: {first, stride, count, lane} = {10'd194, 7'd0,   5'd1,  2'd0};
      {PATTERN_MCS8_P3, 2'd0}: {first, stride, count, lane} = {10'd385, 7'd0,   5'd1,  2'd1};
      default:                 {first, stride, count, lane} = '0;
    endcase
    return {first, stride, count, lane};
  endfunction

  // ==========================================================================
  // Pattern decode
  // ==========================================================================
  // The period and the exception list are decoded once, when the block is
  // loaded, so that no trellis step waits on the pattern tables. The list's
  // fourth entry is always empty.

  pattern_t    loaded;
  logic [3:0]  last_group;
  logic [35:0] mask;
  logic        sixth_rule;
  logic [23:0] segments [4];

  assign loaded = pattern_of(scheme, header_type, puncturing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_group <= '0;
      mask       <= '0;
      sixth_rule <= 1'b0;
      segments   <= '{default: '0};
    end else if (load) begin
      {last_group, mask} <= period_of(loaded);
      sixth_rule         <= loaded == PATTERN_MCS6_P1 || loaded == PATTERN_MCS6_P2;
      for (int k = 0; k < 3; k++) begin
        segments[k] <= segment_of(loaded, 2'(k));
      end
    end
  end

  // ==========================================================================
  // Period position
  // ==========================================================================

  logic [3:0]  group;
  logic [2:0]  period_bits;

  assign period_bits = mask[3*group +: 3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else if (load) begin
      group <= group;
    end else if (start) begin
      group <= '0;
    end else if (advance) begin
      group <= (group == last_group) ? 4'd0 : group + 4'd1;
    end
  end

  // ==========================================================================
  // Exceptions
  // ==========================================================================
  // The MCS-6 list leaves out every sixth step of its progression.

  logic [9:0]  next_step;
  logic [6:0]  stride;
  logic [4:0]  left;
  logic [1:0]  lane;
  logic [1:0]  segment;
  logic [2:0]  sixth;
  logic        at_exception;
  logic        applies;
  logic [23:0] next_segment;

  assign at_exception = left != '0 && step == next_step;
  assign applies      = at_exception && !(sixth_rule && sixth == 3'd5);

  assign next_segment = segments[start ? 2'd0 : segment + 2'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_step <= '0;
      stride    <= '0;
      left      <= '0;
      lane      <= '0;
      segment   <= '0;
      sixth     <= '0;
    end else if (start) begin
      {next_step, stride, left, lane} <= next_segment;
      segment <= '0;
      sixth   <= '0;
    end else if (advance && at_exception) begin
      sixth <= (sixth == 3'd5) ? 3'd0 : sixth + 3'd1;
      if (left == 5'd1) begin
        {next_step, stride, left, lane} <= next_segment;
        segment <= segment + 2'd1;
      end else begin
        next_step <= next_step + 10'(stride);
        left      <= left - 5'd1;
      end
    end
  end

  assign punctured = period_bits ^ (applies ? 3'(1 << lane) : 3'd0);

  // ---------------------------------------------------------------------------
  // Index range checks
  // ---------------------------------------------------------------------------
  // Simulation only: synthesis removes assertions.

  always @(posedge clk) begin
    if (rst_n) begin
      puncture_period_group: assert (group < 12);
    end
  end

endmodule
