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
  output logic clk_step_rst_n,
  output logic ring_in_clk_rst_n,
  output logic clk_link_rst_n,
  output logic ring_domain_rst_n,
  output logic ring_link_rst_n,
  output logic ring_send_rst_n
);

  logic ring_step_rst_n;
  logic main_in_ring_rst_n;

  // ---------------------------------------------------------------------------
  // Main clock domain
  // ---------------------------------------------------------------------------

  twc_reset_sync u_clk_main (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  twc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_clk_main_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_step_rst_n)
  );

  twc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_clk_ring (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_in_clk_rst_n)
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

  twc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_ring_ring_step (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_step_rst_n)
  );

  twc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_ring_main (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_in_ring_rst_n)
  );

  // Handshake flops are cleared by either reset, and the other domain's
  // reset always arrives in step with their own clock. The sending side of
  // a ring to clk handshake also takes its own reset in step, so that the
  // clk side has stopped before the sender changes its toggle or data.
  assign clk_link_rst_n  = clk_rst_n & ring_in_clk_rst_n;
  assign ring_link_rst_n = ring_domain_rst_n & main_in_ring_rst_n;
  assign ring_send_rst_n = ring_step_rst_n & main_in_ring_rst_n;

endmodule
