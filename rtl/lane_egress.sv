// ===========================================================================
// lane_egress.sv    Lane output registers and line result
// ===========================================================================

module lane_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        defect_valid,
  input  logic        defect_sol,
  input  logic [15:0] defect_data,
  input  logic        result_valid,
  input  logic        result_line_valid,
  input  logic [3:0]  result_offset,
  input  logic [10:0] result_count,
  input  logic        settings_loaded,

  output logic [15:0] out_dm_data,
  output logic        out_dm_valid,
  output logic        out_dm_sol,
  output logic        out_res_valid,
  output logic        out_res_line_valid,
  output logic [3:0]  out_res_offset,
  output logic [10:0] out_res_count,
  output logic        out_res_ready
);

  // ---------------------------------------------------------------------------
  // Defect map
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_dm_valid <= 1'b0;
      out_dm_sol   <= 1'b0;
    end else begin
      out_dm_valid <= defect_valid;
      out_dm_sol   <= defect_valid & defect_sol;
    end
  end

  always_ff @(posedge clk) begin
    out_dm_data <= defect_data;
  end

  // ---------------------------------------------------------------------------
  // Line result
  // ---------------------------------------------------------------------------

  // The result fields hold until the next line, so the status registers of
  // the ring read the last compared line from here. Registers with a reset
  // value are never behind a clock gate, so that a reset with the gate
  // closed still clears them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_res_line_valid <= 1'b0;
      out_res_offset     <= '0;
      out_res_count      <= '0;
    end else if (result_valid) begin
      out_res_line_valid <= result_line_valid;
      out_res_offset     <= result_offset;
      out_res_count      <= result_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_res_valid <= 1'b0;
      out_res_ready <= 1'b0;
    end else begin
      out_res_valid <= result_valid;
      out_res_ready <= settings_loaded;
    end
  end

endmodule
