// ===========================================================================
// top_summary.sv    Four-word summary record of each line
// ===========================================================================

module top_summary (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             map_sol,
  input  logic [3:0]       result_valid,
  input  logic [3:0]       result_line_valid,
  input  logic [3:0][3:0]  result_offset,
  input  logic [3:0][10:0] result_count,
  input  logic [15:0]      compare_line,
  input  logic             compare_line_valid,

  output logic [31:0]      summary_data,
  output logic             summary_valid,
  output logic             summary_sol
);

  localparam int RECORD_DELAY = 516;

  logic [3:0][3:0]  offset;
  logic [3:0][10:0] count;
  logic [3:0]       lane_valid;
  logic [3:0]       result_clk;
  logic [11:0]      count_low;
  logic [11:0]      count_high;
  logic [12:0]      count_total;

  logic             waiting;
  logic [9:0]       wait_count;
  logic             record_due;
  logic [1:0]       word;
  logic [3:0][31:0] record_word;

  // ---------------------------------------------------------------------------
  // Lane results
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (result_valid[lane]),
      .scan_en (scan_en),
      .gclk    (result_clk[lane])
    );

    logic [3:0]  lane_offset;
    logic [10:0] lane_count;
    logic        lane_line_valid;

    always_ff @(posedge result_clk[lane]) begin
      lane_offset     <= result_offset[lane];
      lane_count      <= result_count[lane];
      lane_line_valid <= result_line_valid[lane];
    end

    assign offset[lane]     = lane_offset;
    assign count[lane]      = lane_count;
    assign lane_valid[lane] = lane_line_valid;
  end

  // Total over two stages, ready four cycles before word 3 is sent
  always_ff @(posedge clk) begin
    count_low   <= {1'b0, count[0]} + {1'b0, count[1]};
    count_high  <= {1'b0, count[2]} + {1'b0, count[3]};
    count_total <= {1'b0, count_low} + {1'b0, count_high};
  end

  // ---------------------------------------------------------------------------
  // Record timing
  // ---------------------------------------------------------------------------

  // The count is loaded two short of 516, because loading it and acting on
  // its end take a cycle each. Both streams then cross one edge register.
  assign record_due = waiting & (wait_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
    end else if (map_sol) begin
      waiting    <= 1'b1;
      wait_count <= 10'(RECORD_DELAY - 2);
    end else if (record_due) begin
      waiting    <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_count - 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
      word          <= '0;
    end else if (record_due) begin
      summary_valid <= 1'b1;
      word          <= '0;
    end else if (summary_valid) begin
      summary_valid <= (word != 2'd3);
      word          <= word + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Record words
  // ---------------------------------------------------------------------------

  assign summary_sol = summary_valid & (word == 2'd0);

  // The timer holds compare_line until its next announcement, at least 625
  // cycles after this line's, so it still names this line here.

  assign record_word[0] = {compare_line, offset[3], offset[2], offset[1], offset[0]};
  assign record_word[1] = {5'd0, count[1], 5'd0, count[0]};
  assign record_word[2] = {5'd0, count[3], 5'd0, count[2]};
  assign record_word[3] = {3'd0, count_total, 11'd0, compare_line_valid, lane_valid};

  assign summary_data = record_word[word];

endmodule
