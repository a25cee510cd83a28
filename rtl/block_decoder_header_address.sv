// ============================================================================
// block_decoder_header_address.sv: burst positions of 8PSK header bits
// ============================================================================

module block_decoder_header_address (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stage_clk,
  input  logic       start,
  input  logic       type1,
  input  logic [1:0] advance,
  output logic [1:0] burst    [3],
  output logic [8:0] position [3]
);

  // --------------------------------------------------------------------------
  // Interleaver index
  // --------------------------------------------------------------------------
  // Header bit k goes to burst k mod 4 at 2R + ((k mod 8) div 4) of the
  // header field of that burst. R is 11k mod 17 for header type 2 and
  // 13 (k div 8) mod 20 for header type 1. The positions of bits k, k + 1
  // and k + 2 are given together, and the index moves by the number of
  // bits taken.

  logic [7:0] index;
  logic [4:0] residue;
  logic       type1_mode;
  logic [4:0] slot_residue [3];
  logic [7:0] slot_index   [3];
  logic [4:0] residue_13;
  logic [4:0] residue_11;
  logic [4:0] residue_5;
  logic [4:0] residue_16;
  logic       crossing;

  always_comb begin
    residue_13 = (residue >= 5'd7)  ? residue - 5'd7  : residue + 5'd13;
    residue_11 = (residue >= 5'd6)  ? residue - 5'd6  : residue + 5'd11;
    residue_5  = (residue >= 5'd12) ? residue - 5'd12 : residue + 5'd5;
    residue_16 = (residue >= 5'd1)  ? residue - 5'd1  : residue + 5'd16;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
    assign slot_index[slot] = index + 8'(slot);
  end

  always_comb begin
    if (type1_mode) begin
      slot_residue[0] = residue;
      slot_residue[1] = (index[2:0] >= 3'd7) ? residue_13 : residue;
      slot_residue[2] = (index[2:0] >= 3'd6) ? residue_13 : residue;
    end else begin
      slot_residue[0] = residue;
      slot_residue[1] = residue_11;
      slot_residue[2] = residue_5;
    end
  end

  assign crossing = 4'(index[2:0]) + 4'(advance) >= 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index      <= '0;
      residue    <= '0;
      type1_mode <= 1'b0;
    end else if (start) begin
      index      <= '0;
      residue    <= '0;
      type1_mode <= type1;
    end else if (advance != 2'd0) begin
      index <= index + 8'(advance);
      if (type1_mode) begin
        if (crossing) begin
          residue <= residue_13;
        end
      end else begin
        case (advance)
          2'd1:    residue <= residue_11;
          2'd2:    residue <= residue_5;
          default: residue <= residue_16;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst positions
  // --------------------------------------------------------------------------
  // The header field runs from j = 153 (type 1) or 156 (type 2) and skips
  // the two stealing bits at 174 and 175.

  // Every header position lies between 153 and 221, so bits 8 and 7 are
  // the constants 0 and 1 and only the low seven bits are registered.

  logic [5:0] field       [3];
  logic [1:0] field_burst [3];
  logic       field_type1;
  logic [8:0] field_position [3];
  logic [6:0] position_low   [3];

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      if (field_type1) begin
        field_position[slot] = (field[slot] < 6'd21) ? 9'd153 + 9'(field[slot]) : 9'd155 + 9'(field[slot]);
      end else begin
        field_position[slot] = (field[slot] < 6'd18) ? 9'd156 + 9'(field[slot]) : 9'd158 + 9'(field[slot]);
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    field_type1 <= type1_mode;
    for (int slot = 0; slot < 3; slot++) begin
      field[slot]        <= {slot_residue[slot], slot_index[slot][2]};
      field_burst[slot]  <= slot_index[slot][1:0];
      burst[slot]        <= field_burst[slot];
      position_low[slot] <= field_position[slot][6:0];
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : gen_position
    assign position[slot] = {2'b01, position_low[slot]};
  end

endmodule
