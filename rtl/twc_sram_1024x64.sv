// ===========================================================================
// twc_sram_1024x64.sv    Single-port 1024x64 SRAM with read register
// ===========================================================================

module twc_sram_1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable;
  logic        read_issued;
  logic        read_clock;
  logic [63:0] macro_data;

  // Scan shift keeps the macro idle
  assign enable = (read | write) & ~scan_en;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({10{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // ---------------------------------------------------------------------------
  // Read register at the macro pins
  // ---------------------------------------------------------------------------

  // The macro output is slow (about 7.3 ns at the slow corner), so nothing
  // but this register may load it. The register is clocked only in
  // the cycle after a read, and read_data holds until the next one.
  always_ff @(posedge clk) begin
    read_issued <= read & ~scan_en;
  end

  twc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
