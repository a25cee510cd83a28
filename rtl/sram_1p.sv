// ============================================================================
// sram_1p.sv: 1024x64 single-port macro with registered pins
// ============================================================================

module sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [9:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        read_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_dout;
  logic        macro_men;
  logic        collar_read;
  logic        collar_write;
  logic [9:0]  collar_address;
  logic [63:0] collar_data;
  logic        macro_bist_men;
  logic        read_late;
  logic        input_clk;
  logic        capture_clk;
  logic        macro_clk;

  // Functional port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q  <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q  <= read_enable;
      write_q <= write_enable;
    end
  end

  clock_gate u_input_clock_gate (
    .clk       (clk),
    .enable    (read_enable || write_enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  // Scan shift toggles every flop, so test mode blocks both enables at the pins.
  assign macro_men      = (read_q || write_q) && !test_mode;
  assign macro_bist_men = (collar_read || collar_write) && !test_mode;

  // The macro's port clock runs only in a cycle in which the port registers
  // hold an access, so that its branch of the clock tree stops between
  // accesses. The macro samples its pins at that edge and does nothing at an
  // edge with the enable low, which is the only edge that the gate removes.
  clock_gate u_macro_clock_gate (
    .clk       (clk),
    .enable    (macro_men),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // Read data register at the pins, clocked only when a read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_late <= 1'b0;
    end else begin
      read_late <= read_q || collar_read;
    end
  end

  clock_gate u_capture_clock_gate (
    .clk       (clk),
    .enable    (read_late),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

  // BIST port
  mbist_collar #(
    .WIDTH (64)
  ) u_collar (
    .clk           (bist_clk),
    .rst_n         (rst_n),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .read_data     (read_data),
    .macro_read    (collar_read),
    .macro_write   (collar_write),
    .macro_address (collar_address),
    .macro_data    (collar_data),
    .fail          (bist_fail)
  );

  // The BIST clock pins take the gated BIST clock, which stops outside memory
  // BIST, so that their branches of the clock tree stop in functional use.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_men),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (collar_write),
    .A_BIST_REN  (collar_read),
    .A_BIST_ADDR (collar_address),
    .A_BIST_DIN  (collar_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // BIST_EN change rule
  // ---------------------------------------------------------------------------
  // The macro allows no access in the cycle before and the cycle after
  // BIST_EN changes. These flops exist for the check alone.

  logic history_valid;
  logic bist_en_last;
  logic bist_en_changed_last;
  logic access_last;
  logic access;

  assign access = macro_men || macro_bist_men;

  always_ff @(posedge clk) begin
    history_valid        <= 1'b1;
    bist_en_last         <= bist_en;
    bist_en_changed_last <= bist_en != bist_en_last;
    access_last          <= access;
  end

  always @(posedge clk) begin
    if (history_valid) begin
      assert (bist_en == bist_en_last || (!access && !access_last));
      assert (!bist_en_changed_last || !access);
    end
  end

endmodule
