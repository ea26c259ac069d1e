// ===========================================================================
// top_edge.sv    South-edge port registers
// ===========================================================================

module top_edge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [63:0]     cap_data,
  input  logic            cap_valid,
  input  logic            cap_sol,
  input  logic [63:0]     ref_data,
  input  logic            ref_valid,
  input  logic            ref_sol,
  output logic [63:0]     dm_data,
  output logic            dm_valid,
  output logic            dm_sol,
  output logic [31:0]     sum_data,
  output logic            sum_valid,
  output logic            sum_sol,

  output logic [63:0]     capture_data,
  output logic            capture_valid,
  output logic            capture_sol,
  output logic [63:0]     reference_data,
  output logic            reference_valid,
  output logic            reference_sol,
  output logic [3:0][7:0] reference_prev,
  output logic [3:0][7:0] reference_next,

  input  logic [63:0]     map_data,
  input  logic            map_valid,
  input  logic            map_sol,
  input  logic [31:0]     summary_data,
  input  logic            summary_valid,
  input  logic            summary_sol
);

  logic [3:0][7:0] first_pixel;
  logic            first_pixel_clk;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid   <= 1'b0;
      capture_sol     <= 1'b0;
      reference_valid <= 1'b0;
      reference_sol   <= 1'b0;
      dm_valid        <= 1'b0;
      dm_sol          <= 1'b0;
      sum_valid       <= 1'b0;
      sum_sol         <= 1'b0;
    end else begin
      capture_valid   <= cap_valid;
      capture_sol     <= cap_sol;
      reference_valid <= ref_valid;
      reference_sol   <= ref_sol;
      dm_valid        <= map_valid;
      dm_sol          <= map_sol;
      sum_valid       <= summary_valid;
      sum_sol         <= summary_sol;
    end
  end

  always_ff @(posedge clk) begin
    capture_data   <= cap_data;
    reference_data <= ref_data;
    dm_data        <= map_data;
    sum_data       <= summary_data;
  end

  // ---------------------------------------------------------------------------
  // Edge reference pixels
  // ---------------------------------------------------------------------------

  // Pixel 0 of every tap, held from the ref_sol beat
  twc_clock_gate u_first_pixel_gate (
    .clk     (clk),
    .enable  (reference_valid & reference_sol),
    .scan_en (scan_en),
    .gclk    (first_pixel_clk)
  );

  always_ff @(posedge first_pixel_clk) begin
    first_pixel <= {reference_data[55:48], reference_data[39:32], reference_data[23:16],
                    reference_data[7:0]};
  end

  // Pixel 1023 of a tap is the high byte of its 512th beat, so the west
  // neighbour's byte is passed straight through and sampled by the lane with
  // that beat. The camera's two ends repeat the lane's own edge pixel.
  assign reference_prev[0] = first_pixel[0];
  assign reference_prev[1] = reference_data[15:8];
  assign reference_prev[2] = reference_data[31:24];
  assign reference_prev[3] = reference_data[47:40];

  assign reference_next[0] = first_pixel[1];
  assign reference_next[1] = first_pixel[2];
  assign reference_next[2] = first_pixel[3];
  assign reference_next[3] = reference_data[63:56];

endmodule
