// ===========================================================================
// top_station.sv    Pipeline station below a near lane
// ===========================================================================

module top_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] forward_in,
  output logic [71:0] forward_out,
  input  logic [35:0] return_in,
  output logic [35:0] return_out
);

  logic [15:0] cap_data;
  logic        cap_valid;
  logic        cap_sol;
  logic [15:0] ref_data;
  logic        ref_valid;
  logic        ref_sol;
  logic [7:0]  ref_prev;
  logic [7:0]  ref_next;
  logic        line_start;
  logic [7:0]  line_number;
  logic        line_apply;
  logic        line_compare;
  logic [7:0]  line_compare_number;
  logic        line_compare_valid;

  logic [15:0] dm_data;
  logic        dm_valid;
  logic        dm_sol;
  logic        res_valid;
  logic        res_line_valid;
  logic [3:0]  res_offset;
  logic [10:0] res_count;
  logic        res_ready;

  // ---------------------------------------------------------------------------
  // Forward group
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid    <= 1'b0;
      cap_sol      <= 1'b0;
      ref_valid    <= 1'b0;
      ref_sol      <= 1'b0;
      line_start   <= 1'b0;
      line_apply   <= 1'b0;
      line_compare <= 1'b0;
    end else begin
      cap_valid    <= forward_in[16];
      cap_sol      <= forward_in[17];
      ref_valid    <= forward_in[34];
      ref_sol      <= forward_in[35];
      line_start   <= forward_in[52];
      line_apply   <= forward_in[61];
      line_compare <= forward_in[62];
    end
  end

  always_ff @(posedge clk) begin
    cap_data            <= forward_in[15:0];
    ref_data            <= forward_in[33:18];
    ref_prev            <= forward_in[43:36];
    ref_next            <= forward_in[51:44];
    line_number         <= forward_in[60:53];
    line_compare_number <= forward_in[70:63];
    line_compare_valid  <= forward_in[71];
  end

  assign forward_out = {line_compare_valid, line_compare_number, line_compare, line_apply,
                        line_number, line_start, ref_next, ref_prev, ref_sol, ref_valid,
                        ref_data, cap_sol, cap_valid, cap_data};

  // ---------------------------------------------------------------------------
  // Return group
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid  <= 1'b0;
      dm_sol    <= 1'b0;
      res_valid <= 1'b0;
      res_ready <= 1'b0;
    end else begin
      dm_valid  <= return_in[16];
      dm_sol    <= return_in[17];
      res_valid <= return_in[18];
      res_ready <= return_in[35];
    end
  end

  always_ff @(posedge clk) begin
    dm_data        <= return_in[15:0];
    res_line_valid <= return_in[19];
    res_offset     <= return_in[23:20];
    res_count      <= return_in[34:24];
  end

  assign return_out = {res_ready, res_count, res_offset, res_line_valid, res_valid,
                       dm_sol, dm_valid, dm_data};

endmodule
