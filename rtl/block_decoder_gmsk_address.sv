// ============================================================================
// block_decoder_gmsk_address.sv: burst positions of GMSK block interleaving
// ============================================================================

module block_decoder_gmsk_address (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stage_clk,
  input  logic       start,
  input  logic       shifted,
  input  logic       resume,
  input  logic       advance,
  output logic [1:0] burst,
  output logic [8:0] position
);

  // --------------------------------------------------------------------------
  // Interleaver index
  // --------------------------------------------------------------------------
  // Bit k goes to burst k mod 4 at 2 * (49k mod 57) + ((k mod 8) div 4). The
  // residue 49k mod 57 is kept in a register and stepped by 49 modulo 57.
  // MCS-1 to MCS-4 leave the interleaver positions 25, 82, 139 and 424 empty,
  // so their data block resumes at position 81 with residue 49 x 81 mod 57.

  localparam logic [8:0] RESUME_INDEX   = 9'd81;
  localparam logic [5:0] RESUME_RESIDUE = 6'd36;

  logic [8:0] index;
  logic [5:0] residue;
  logic       shifted_mode;

  logic [8:0] next_index;
  logic [5:0] next_residue;
  logic       skip;

  assign skip = shifted_mode && (next_index == 9'd25
                              || next_index == 9'd82
                              || next_index == 9'd139
                              || next_index == 9'd424);

  always_comb begin
    next_index   = index + 9'd1;
    next_residue = (residue >= 6'd8) ? residue - 6'd8 : residue + 6'd49;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index        <= '0;
      residue      <= '0;
      shifted_mode <= 1'b0;
    end else if (start) begin
      index        <= resume ? RESUME_INDEX : 9'd0;
      residue      <= resume ? RESUME_RESIDUE : 6'd0;
      shifted_mode <= shifted;
    end else if (advance) begin
      if (skip) begin
        index   <= index + 9'd2;
        residue <= (next_residue >= 6'd8) ? next_residue - 6'd8 : next_residue + 6'd49;
      end else begin
        index   <= next_index;
        residue <= next_residue;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst position
  // --------------------------------------------------------------------------
  // Positions 57 and 58 of a burst hold the stealing bits.

  // A position is at most 129, so bit 8 is the constant 0 and is not
  // registered.

  logic [6:0] slot;
  logic [1:0] slot_burst;
  logic [7:0] position_low;

  always_ff @(posedge stage_clk) begin
    slot         <= {residue, index[2]};
    slot_burst   <= index[1:0];
    position_low <= (slot < 7'd57) ? 8'(slot) : 8'(slot) + 8'd2;
    burst        <= slot_burst;
  end

  assign position = {1'b0, position_low};

endmodule
