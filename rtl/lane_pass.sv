// ===========================================================================
// lane_pass.sv    Forward and return pass registers
// ===========================================================================

module lane_pass (
  input  logic        clk,
  input  logic [71:0] thru_fwd_in,
  output logic [71:0] thru_fwd_out,
  input  logic [35:0] thru_ret_in,
  output logic [35:0] thru_ret_out
);

  // No reset: the registers are flushed by the clock while the lanes on
  // either side are held in reset.
  always_ff @(posedge clk) begin
    thru_fwd_out <= thru_fwd_in;
    thru_ret_out <= thru_ret_in;
  end

endmodule
