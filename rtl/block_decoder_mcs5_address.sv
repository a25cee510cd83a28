// ============================================================================
// block_decoder_mcs5_address.sv: burst positions of MCS-5 and MCS-6 data
// ============================================================================

module block_decoder_mcs5_address (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stage_clk,
  input  logic       start,
  input  logic       advance,
  output logic [1:0] burst,
  output logic [8:0] position
);

  // --------------------------------------------------------------------------
  // Interleaver groups
  // --------------------------------------------------------------------------
  // Coded bit k = q + 104p lies in group q. Group q starts at symbol SYMBOL[q]
  // of the data field, and bit p of the group moves p symbols within its block
  // of four, upwards from an even start symbol and downwards from an odd one,
  // so only p modulo 4 is kept. The burst and the bit within the symbol are
  // k + n modulo 4 and 3, where n counts the group starts up to q.

  localparam logic [6:0] SYMBOL [104] = '{
      7'd0,  7'd50,  7'd88,  7'd34,  7'd73,  7'd19,  7'd57,   7'd3,  7'd90,  7'd36,  7'd74,  7'd21,  7'd59,
      7'd5,  7'd92,  7'd38,  7'd76,  7'd22,  7'd61,   7'd7,  7'd95,  7'd40,  7'd78,  7'd24,  7'd62,   7'd9,
     7'd97,  7'd43,  7'd80,  7'd26,  7'd64,  7'd10,  7'd99,  7'd45,  7'd83,  7'd28,  7'd66,  7'd12, 7'd101,
     7'd47,  7'd85,  7'd31,  7'd68,  7'd14,  7'd52, 7'd102,  7'd49,  7'd87,  7'd33,  7'd71,  7'd16,  7'd54,
      7'd0,  7'd50,  7'd89,  7'd35,  7'd73,  7'd19,  7'd56,   7'd2,  7'd90,  7'd37,  7'd75,  7'd21,  7'd59,
      7'd4,  7'd92,  7'd38,  7'd77,  7'd23,  7'd61,   7'd7,  7'd94,  7'd40,  7'd78,  7'd25,  7'd63,   7'd9,
     7'd96,  7'd42,  7'd80,  7'd26,  7'd65,  7'd11,  7'd99,  7'd44,  7'd82,  7'd28,  7'd66,  7'd13, 7'd101,
     7'd47,  7'd84,  7'd30,  7'd68,  7'd14,  7'd53, 7'd103,  7'd49,  7'd87,  7'd32,  7'd70,  7'd16,  7'd54
  };

  logic [6:0] group;
  logic [1:0] pass;
  logic [1:0] burst_count;
  logic [1:0] bit_count;
  logic [6:0] next_group;
  logic       rotation_step;

  assign next_group = group + 7'd1;

  // The count n steps at groups 8, 14, 20, 26, 32, 38, 60, 66, 72, 78, 84
  // and 90. It returns from 12 to 0 at group 0, which changes neither sum.
  always_comb begin
    case (next_group)
      7'd8, 7'd14, 7'd20, 7'd26, 7'd32, 7'd38,
      7'd60, 7'd66, 7'd72, 7'd78, 7'd84, 7'd90: rotation_step = 1'b1;
      default:                                  rotation_step = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group       <= '0;
      pass        <= '0;
      burst_count <= '0;
      bit_count   <= '0;
    end else if (start) begin
      group       <= '0;
      pass        <= '0;
      burst_count <= '0;
      bit_count   <= '0;
    end else if (advance) begin
      if (next_group == 7'd104) begin
        group <= '0;
        pass  <= pass + 2'd1;
      end else begin
        group <= next_group;
      end
      burst_count <= burst_count + 2'd1 + 2'(rotation_step);
      case ({bit_count, rotation_step})
        3'b00_0: bit_count <= 2'd1;
        3'b00_1: bit_count <= 2'd2;
        3'b01_0: bit_count <= 2'd2;
        3'b01_1: bit_count <= 2'd0;
        3'b10_0: bit_count <= 2'd0;
        default: bit_count <= 2'd1;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Burst position
  // --------------------------------------------------------------------------
  // The data field holds symbols 0 to 51 before the training sequence and
  // 52 to 115 after it, so positions from 156 on move by 36.

  logic [6:0] start_symbol;
  logic [1:0] group_pass;
  logic [1:0] symbol_burst;
  logic [1:0] symbol_bit;
  logic [1:0] symbol_low;
  logic [8:0] offset;

  assign symbol_low = start_symbol[0] ? start_symbol[1:0] - group_pass : start_symbol[1:0] + group_pass;
  assign offset     = 9'(3 * {start_symbol[6:2], symbol_low}) + 9'(symbol_bit);

  always_ff @(posedge stage_clk) begin
    start_symbol <= SYMBOL[group];
    group_pass   <= pass;
    symbol_burst <= burst_count;
    symbol_bit   <= bit_count;
    burst        <= symbol_burst;
    position     <= (offset < 9'd156) ? offset : offset + 9'd36;
  end

  // ---------------------------------------------------------------------------
  // Index range checks
  // ---------------------------------------------------------------------------
  // Simulation only: synthesis removes assertions.

  always @(posedge clk) begin
    if (rst_n) begin
      mcs5_group_symbol: assert (group < 104);
    end
  end

endmodule
