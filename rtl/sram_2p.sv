// ============================================================================
// sram_2p.sv: 1024x32 two-port macro, write port and read port
// ============================================================================

module sram_2p (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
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

  logic        write_q;
  logic [9:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_q;
  logic [9:0]  read_address_q;
  logic [31:0] macro_dout;
  logic        macro_write_men;
  logic        macro_read_men;
  logic        collar_read;
  logic        collar_write;
  logic [9:0]  collar_address;
  logic [31:0] collar_data;
  logic        macro_bist_write_men;
  logic        macro_bist_read_men;
  logic        read_late;
  logic        write_input_clk;
  logic        read_input_clk;
  logic        capture_clk;
  logic        macro_write_clk;
  logic        macro_read_clk;

  // Write port registers
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_enable;
    end
  end

  clock_gate u_write_clock_gate (
    .clk       (write_clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_input_clk)
  );

  always_ff @(posedge write_input_clk) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // Read port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_enable;
    end
  end

  clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_input_clk)
  );

  always_ff @(posedge read_input_clk) begin
    read_address_q <= read_address;
  end

  // Scan shift toggles every flop, so test mode blocks the enables at the pins.
  assign macro_write_men      = write_q && !test_mode;
  assign macro_read_men       = read_q && !test_mode;
  assign macro_bist_write_men = collar_write && !test_mode;
  assign macro_bist_read_men  = collar_read && !test_mode;

  // Each port clock of the macro runs only in a cycle in which its port
  // registers hold an access, so that its branch of the clock tree stops
  // between accesses. The macro does nothing at an edge with the port's
  // enable low, which is the only edge that the gate removes.
  clock_gate u_macro_write_clock_gate (
    .clk       (write_clk),
    .enable    (macro_write_men),
    .scan_en   (scan_en),
    .gated_clk (macro_write_clk)
  );

  clock_gate u_macro_read_clock_gate (
    .clk       (clk),
    .enable    (macro_read_men),
    .scan_en   (scan_en),
    .gated_clk (macro_read_clk)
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

  // BIST writes through port A and reads through port B, both on the core clock.
  mbist_collar #(
    .WIDTH (32)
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
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (macro_write_clk),
    .A_MEN       (macro_write_men),
    .A_WEN       (write_q),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_write_men),
    .A_BIST_WEN  (collar_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (collar_address),
    .A_BIST_DIN  (collar_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (macro_read_clk),
    .B_MEN       (macro_read_men),
    .B_WEN       (1'b0),
    .B_REN       (read_q),
    .B_ADDR      (read_address_q),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (macro_bist_read_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (collar_read),
    .B_BIST_ADDR (collar_address),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // ---------------------------------------------------------------------------
  // BIST_EN change rule
  // ---------------------------------------------------------------------------
  // The macro allows no access on either port in the cycle before and the
  // cycle after BIST_EN changes. These flops exist for the check alone.

  logic core_history_valid;
  logic core_bist_en_last;
  logic core_bist_en_changed_last;
  logic core_access_last;
  logic core_access;
  logic write_history_valid;
  logic write_bist_en_last;
  logic write_bist_en_changed_last;
  logic write_access_last;

  assign core_access = macro_read_men || macro_bist_read_men || macro_bist_write_men;

  always_ff @(posedge clk) begin
    core_history_valid        <= 1'b1;
    core_bist_en_last         <= bist_en;
    core_bist_en_changed_last <= bist_en != core_bist_en_last;
    core_access_last          <= core_access;
  end

  always @(posedge clk) begin
    if (core_history_valid) begin
      assert (bist_en == core_bist_en_last || (!core_access && !core_access_last));
      assert (!core_bist_en_changed_last || !core_access);
    end
  end

  always_ff @(posedge write_clk) begin
    write_history_valid        <= 1'b1;
    write_bist_en_last         <= bist_en;
    write_bist_en_changed_last <= bist_en != write_bist_en_last;
    write_access_last          <= macro_write_men;
  end

  always @(posedge write_clk) begin
    if (write_history_valid) begin
      assert (bist_en == write_bist_en_last || (!macro_write_men && !write_access_last));
      assert (!write_bist_en_changed_last || !macro_write_men);
    end
  end

endmodule
