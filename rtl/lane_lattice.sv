// ===========================================================================
// lane_lattice.sv    Cumulative costs, pointers and traceback
// ===========================================================================

module lane_lattice #(
  parameter int WINDOW = 7,
  parameter int H      = 3,
  parameter int DEPTH  = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        score_event,
  input  logic [7:0]  scored_line,
  input  logic        fully_scored,
  input  logic [17:0] cost [WINDOW],
  input  logic [7:0]  penalty,

  output logic [7:0]  published_line,
  output logic [3:0]  published_count,
  output logic [3:0]  published_offset [DEPTH],
  output logic [DEPTH-1:0] published_full
);

  // Steps after the scoring event. The pass starts late enough for the last
  // signature reads to be accumulated. The result is loaded at a fixed step
  // and holds from 40 cycles after the event, whatever the lattice takes.
  localparam int PASS_STEP      = 16;
  localparam int STORE_STEP     = PASS_STEP + 4;
  localparam int TRACE_STEP     = STORE_STEP + WINDOW;
  localparam int NORMALIZE_STEP = TRACE_STEP;
  localparam int PUBLISH_STEP   = 39;
  localparam int LAST_STEP      = 40;

  localparam int INDEX_BITS = (WINDOW > 8) ? 4 : 3;

  localparam logic [20:0] COST_LIMIT = 21'h1fffff;

  localparam logic [1:0] FROM_SAME  = 2'd0;
  localparam logic [1:0] FROM_LOWER = 2'd1;
  localparam logic [1:0] FROM_UPPER = 2'd2;

  // Offsets in the order 0, -1, +1, -2, +2 and so on, so that a strict
  // comparison keeps the tie rule of the traceback start.
  function automatic int order(input int position);
    if (position == 0) begin
      return H;
    end else if (position % 2 == 1) begin
      return H - (position + 1) / 2;
    end else begin
      return H + position / 2;
    end
  endfunction

  logic [5:0]  step;
  logic [13:0] penalty_cost;

  logic [20:0] cumulative [WINDOW];
  logic [21:0] total [WINDOW];
  logic [WINDOW-1:0][1:0] pointer;

  logic [5:0]  step_ahead;
  logic        issue_valid;
  logic        issue_first;
  logic [INDEX_BITS-1:0] issue_index;
  logic [INDEX_BITS-1:0] issue_lower;
  logic [INDEX_BITS-1:0] issue_upper;

  logic        select_valid;
  logic        select_first;
  logic [INDEX_BITS-1:0] select_index;
  logic [20:0] select_center;
  logic [20:0] select_lower;
  logic [20:0] select_upper;
  logic        select_lower_ok;
  logic        select_upper_ok;
  logic [17:0] select_cost;

  logic        add_valid;
  logic        add_first;
  logic [INDEX_BITS-1:0] add_index;
  logic [20:0] add_center;
  logic [21:0] add_lower;
  logic [21:0] add_upper;
  logic        add_lower_ok;
  logic        add_upper_ok;
  logic [17:0] add_cost;

  logic        lower_wins;
  logic        upper_wins;
  logic        upper_below_lower;

  logic        best_valid;
  logic        best_first;
  logic [INDEX_BITS-1:0] best_index;
  logic [20:0] best;
  logic [1:0]  best_pointer;
  logic [17:0] best_cost;

  logic        sum_valid;
  logic        sum_first;
  logic [INDEX_BITS-1:0] sum_index;
  logic [21:0] sum;
  logic [1:0]  sum_pointer;

  logic [21:0] minimum;
  logic [INDEX_BITS-1:0] minimum_index;

  logic [WINDOW-1:0][1:0] pointer_row [DEPTH];
  logic [DEPTH-1:0] full_row;
  logic [3:0]  scored_count;
  logic        row_clock;
  logic [WINDOW-1:0] cursor;
  logic [WINDOW-1:0] cursor_next;
  logic [3:0]  cursor_offset;
  logic [2:0]  trace_row;
  logic        trace_active;
  logic [3:0]  result [DEPTH];
  logic        result_clock;
  logic        publish_clock;

  logic [21:0] normalize_total;
  logic [21:0] normalize_difference;

  // ---------------------------------------------------------------------------
  // Step counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (score_event) begin
      step <= 6'd1;
    end else if (step == 6'(LAST_STEP)) begin
      step <= '0;
    end else if (step != 6'd0) begin
      step <= step + 6'd1;
    end
  end

  // PENALTY is taken one cycle after the event, so that an apply that comes
  // with a line-start event counts for it.
  always_ff @(posedge clk) begin
    if (step == 6'd1) begin
      penalty_cost <= {penalty, 6'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // Update pass, one offset per cycle
  // ---------------------------------------------------------------------------

  // The offset of each step is decoded a step ahead into registers
  assign step_ahead = step + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (step_ahead >= 6'(PASS_STEP)) & (step_ahead < 6'(PASS_STEP + WINDOW));
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= (step_ahead == 6'(PASS_STEP));
    for (int position = 0; position < WINDOW; position++) begin
      if (step_ahead == 6'(PASS_STEP + position)) begin
        issue_index <= INDEX_BITS'(order(position));
        issue_lower <= INDEX_BITS'((order(position) == 0) ? 0 : order(position) - 1);
        issue_upper <= INDEX_BITS'((order(position) == WINDOW - 1) ? WINDOW - 1 : order(position) + 1);
      end
    end
  end

  // Neighbour selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_first    <= issue_first;
    select_index    <= issue_index;
    select_center   <= cumulative[issue_index];
    select_lower    <= cumulative[issue_lower];
    select_upper    <= cumulative[issue_upper];
    select_lower_ok <= (issue_index != '0);
    select_upper_ok <= (issue_index != INDEX_BITS'(WINDOW - 1));
    select_cost     <= cost[issue_index];
  end

  // Penalty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_first    <= select_first;
    add_index    <= select_index;
    add_center   <= select_center;
    add_lower    <= 22'(select_lower) + 22'(penalty_cost);
    add_upper    <= 22'(select_upper) + 22'(penalty_cost);
    add_lower_ok <= select_lower_ok;
    add_upper_ok <= select_upper_ok;
    add_cost     <= select_cost;
  end

  // Best predecessor. Ties go to the same offset, then to the lower one.
  assign upper_below_lower = add_upper < add_lower;
  assign lower_wins        = add_lower_ok & (add_lower < 22'(add_center))
                           & ~(add_upper_ok & upper_below_lower);
  assign upper_wins        = add_upper_ok
                           & ((add_lower_ok & (add_lower < 22'(add_center)))
                              ? upper_below_lower
                              : (add_upper < 22'(add_center)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_first <= add_first;
    best_index <= add_index;
    best_cost  <= add_cost;
    if (upper_wins) begin
      best         <= add_upper[20:0];
      best_pointer <= FROM_UPPER;
    end else if (lower_wins) begin
      best         <= add_lower[20:0];
      best_pointer <= FROM_LOWER;
    end else begin
      best         <= add_center;
      best_pointer <= FROM_SAME;
    end
  end

  // Sum with the cost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first   <= best_first;
    sum_index   <= best_index;
    sum         <= 22'(best) + 22'(best_cost);
    sum_pointer <= best_pointer;
  end

  // Store and running minimum
  for (genvar offset = 0; offset < WINDOW; offset++) begin : g_total
    logic        total_clock;
    logic [21:0] value;
    logic [1:0]  from;

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (sum_valid & (sum_index == INDEX_BITS'(offset))),
      .scan_en (scan_en),
      .gclk    (total_clock)
    );

    always_ff @(posedge total_clock) begin
      value <= sum;
      from  <= sum_pointer;
    end

    assign total[offset]   = value;
    assign pointer[offset] = from;
  end

  always_ff @(posedge clk) begin
    if (sum_valid && (sum_first || sum < minimum)) begin
      minimum       <= sum;
      minimum_index <= sum_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    normalize_total      <= total[INDEX_BITS'(step - 6'(NORMALIZE_STEP))];
    normalize_difference <= normalize_total - minimum;
  end

  // Not gated, because a reset must clear the costs with the gate closed
  for (genvar offset = 0; offset < WINDOW; offset++) begin : g_cumulative
    logic [20:0] value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (step == 6'(NORMALIZE_STEP + 2 + offset)) begin
        value <= normalize_difference[21] ? COST_LIMIT : normalize_difference[20:0];
      end
    end

    assign cumulative[offset] = value;
  end

  // ---------------------------------------------------------------------------
  // Pointer rows
  // ---------------------------------------------------------------------------

  twc_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (step == 6'(TRACE_STEP)),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    pointer_row[0] <= pointer;
    full_row[0]    <= fully_scored;
    for (int row = 1; row < DEPTH; row++) begin
      pointer_row[row] <= pointer_row[row - 1];
      full_row[row]    <= full_row[row - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scored_count <= '0;
    end else if (step == 6'(TRACE_STEP) && scored_count != 4'(DEPTH)) begin
      scored_count <= scored_count + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Traceback
  // ---------------------------------------------------------------------------

  // One line per cycle, newest first, on a one-hot cursor
  assign trace_row    = 3'(step - 6'(TRACE_STEP + 1));
  assign trace_active = (step > 6'(TRACE_STEP)) & (step <= 6'(TRACE_STEP + DEPTH));

  always_comb begin
    cursor_next   = '0;
    cursor_offset = '0;
    for (int offset = 0; offset < WINDOW; offset++) begin
      if (cursor[offset]) begin
        cursor_offset = 4'(offset - H);
      end
      if (cursor[offset] && pointer_row[trace_row][offset] == FROM_SAME) begin
        cursor_next[offset] = 1'b1;
      end
      if (offset > 0 && cursor[offset] && pointer_row[trace_row][offset] == FROM_LOWER) begin
        cursor_next[offset - 1] = 1'b1;
      end
      if (offset < WINDOW - 1 && cursor[offset] && pointer_row[trace_row][offset] == FROM_UPPER) begin
        cursor_next[offset + 1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == 6'(TRACE_STEP)) begin
      cursor <= WINDOW'(1) << minimum_index;
    end else if (trace_active) begin
      cursor <= cursor_next;
    end
  end

  twc_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (trace_active),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result[DEPTH-1] <= cursor_offset;
    for (int line = 0; line < DEPTH - 1; line++) begin
      result[line] <= result[line + 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Published result
  // ---------------------------------------------------------------------------

  twc_clock_gate u_publish_gate (
    .clk     (clk),
    .enable  (step == 6'(PUBLISH_STEP)),
    .scan_en (scan_en),
    .gclk    (publish_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      published_line  <= '0;
      published_count <= '0;
    end else if (step == 6'(PUBLISH_STEP)) begin
      published_line  <= scored_line;
      published_count <= scored_count;
    end
  end

  always_ff @(posedge publish_clock) begin
    for (int line = 0; line < DEPTH; line++) begin
      published_offset[line] <= result[line];
    end
    published_full <= full_row;
  end

endmodule
