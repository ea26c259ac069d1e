// ===========================================================================
// top_reset.sv    Reset synchronizers for both clock domains
// ===========================================================================

module top_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic clk_rst_n,
  output logic clk_link_rst_n,
  output logic ring_domain_rst_n,
  output logic ring_link_rst_n
);

  logic ring_rst_in_clk_n;
  logic main_rst_in_ring_n;

  // ---------------------------------------------------------------------------
  // Main clock domain
  // ---------------------------------------------------------------------------

  twc_reset_sync u_clk_main (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  twc_reset_sync u_clk_ring (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_in_clk_n)
  );

  // ---------------------------------------------------------------------------
  // Ring clock domain
  // ---------------------------------------------------------------------------

  twc_reset_sync u_ring_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  twc_reset_sync u_ring_main (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_rst_in_ring_n)
  );

  // Handshake flops are cleared by either reset
  assign clk_link_rst_n  = clk_rst_n & ring_rst_in_clk_n;
  assign ring_link_rst_n = ring_domain_rst_n & main_rst_in_ring_n;

endmodule
