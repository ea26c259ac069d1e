// ===========================================================================
// twc_reset_sync.sv    Reset synchronizer with scan bypass
// ===========================================================================

module twc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  // A reset that asserts in step with clk clears its registers just after
  // an edge, so every register that samples them sees the same value.
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stages <= {stages[0], rst_n};
    end
  end

  // Scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n : stages[1];

endmodule
