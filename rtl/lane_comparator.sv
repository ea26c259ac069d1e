// ===========================================================================
// lane_comparator.sv    Prefetch, 3x3 window, threshold and defect count
// ===========================================================================

module lane_comparator #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        line_compare,
  input  logic [7:0]  compare_number,
  input  logic        compare_valid,
  input  logic [7:0]  threshold,

  input  logic [7:0]  published_line,
  input  logic [3:0]  published_count,
  input  logic [3:0]  published_offset [DEPTH],
  input  logic [DEPTH-1:0] published_full,

  input  logic [7:0]  capture_written,
  input  logic [7:0]  capture_tag [8],
  input  logic [15:0] ring_written,
  input  logic [7:0]  ring_tag [16],

  input  logic        reference_complete,
  input  logic [3:0]  reference_slot,
  input  logic [7:0]  edge_prev,
  input  logic [7:0]  edge_next,

  output logic        frame_restart,
  output logic        capture_read,
  output logic [9:0]  capture_read_address,
  input  logic [63:0] capture_read_data,
  output logic [1:0]  bank_read,
  output logic [9:0]  bank_read_address [2],
  input  logic [63:0] bank_read_data [2],

  output logic        defect_valid,
  output logic        defect_sol,
  output logic [15:0] defect_data,
  output logic        result_valid,
  output logic        result_line_valid,
  output logic [3:0]  result_offset,
  output logic [10:0] result_count
);

  // Steps from the compare announcement (step 0). The prefetch point is step
  // 8 and the compare start S is step 32.
  localparam int PREFETCH_STEP = 8;
  localparam int START_STEP    = 32;
  localparam int SELECT_FIRST  = START_STEP + 1;
  localparam int SELECT_LAST   = START_STEP + 512;
  localparam int EDGE_STEP     = START_STEP + 4 * 127 + 2;
  localparam int RESULT_STEP   = START_STEP + 518;

  localparam int LOWER  = 0;
  localparam int CENTER = 1;
  localparam int UPPER  = 2;

  logic [9:0]  step;
  logic [9:0]  step_ahead;
  logic        frame_active;
  logic        read_even_slot;
  logic        read_odd_slot;
  logic        select_first;
  logic [7:0]  line;
  logic        line_counted;

  logic [7:0]  age;
  logic [2:0]  age_index;
  logic [3:0]  offset;
  logic        has_offset;
  logic [15:0] ring_snapshot;
  logic [7:0]  capture_snapshot;
  logic [7:0]  row [3];
  logic [2:0]  row_written;
  logic        capture_ready;
  logic        line_valid;

  logic [7:0]  edge_store_prev [16];
  logic [7:0]  edge_store_next [16];
  logic [15:0] edge_clock;
  logic [3:0]  edge_slot;
  logic [7:0]  row_next_edge [3];

  logic        bank_lower;
  logic        read_even;
  logic        read_odd;
  logic [6:0]  fetch_word;
  logic        load_current_even;
  logic        load_current_odd;
  logic        load_next_even;
  logic        load_next_odd;
  logic        load_edge;
  logic        shift;

  logic [63:0] capture_current;
  logic [63:0] capture_next;
  logic [63:0] row_current [3];
  logic [63:0] row_next [3];
  logic [7:0]  row_last [3];
  logic [63:0] row_read [3];
  logic        current_clock_even;
  logic        current_clock_odd;
  logic        next_clock_even;
  logic        next_clock_odd;
  logic [2:0]  last_clock;

  logic        select_active;
  logic [1:0]  beat;
  logic [7:0]  extended [3][10];

  logic        window_valid;
  logic        window_sol;
  logic [7:0]  window [3][4];
  logic [7:0]  window_capture [2];

  logic        column_valid;
  logic        column_sol;
  logic [7:0]  column_low [4];
  logic [7:0]  column_high [4];
  logic [7:0]  column_capture [2];

  logic        bound_valid;
  logic        bound_sol;
  logic [7:0]  bound_low [2];
  logic [7:0]  bound_high [2];
  logic [7:0]  bound_capture [2];

  logic        distance_valid;
  logic        distance_sol;
  logic [7:0]  distance [2];

  logic [7:0]  compare_threshold;
  logic [10:0] count;

  function automatic logic [7:0] minimum(input logic [7:0] first, input logic [7:0] second);
    return (second < first) ? second : first;
  endfunction

  function automatic logic [7:0] maximum(input logic [7:0] first, input logic [7:0] second);
    return (second > first) ? second : first;
  endfunction

  // ---------------------------------------------------------------------------
  // Compare steps
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (line_compare) begin
      step <= 10'd1;
    end else if (step == 10'(RESULT_STEP)) begin
      step <= '0;
    end else if (step != 10'd0) begin
      step <= step + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_compare) begin
      line         <= compare_number;
      line_counted <= compare_valid;
    end
  end

  // Strobes are decoded one step ahead and registered, so that the wide
  // selects of the window words start from flops.
  assign step_ahead   = step + 10'd1;
  assign frame_active = (step_ahead >= 10'(START_STEP + 4)) & (step_ahead < 10'(START_STEP + 4 * 127));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_restart     <= 1'b0;
      read_even_slot    <= 1'b0;
      read_odd_slot     <= 1'b0;
      shift             <= 1'b0;
      load_current_even <= 1'b0;
      load_current_odd  <= 1'b0;
      load_next_even    <= 1'b0;
      load_next_odd     <= 1'b0;
      load_edge         <= 1'b0;
      select_active     <= 1'b0;
      select_first      <= 1'b0;
      result_valid      <= 1'b0;
    end else begin
      frame_restart     <= (step_ahead == 10'(PREFETCH_STEP));
      read_even_slot    <= (step_ahead == 10'(PREFETCH_STEP + 4)) | (step_ahead == 10'(PREFETCH_STEP + 8))
                         | (frame_active & (step_ahead[1:0] == 2'd0));
      read_odd_slot     <= (step_ahead == 10'(PREFETCH_STEP + 5)) | (step_ahead == 10'(PREFETCH_STEP + 9))
                         | (frame_active & (step_ahead[1:0] == 2'd1));
      shift             <= (step_ahead >= 10'(START_STEP + 4)) & (step_ahead <= 10'(START_STEP + 4 * 127))
                         & (step_ahead[1:0] == 2'd0);
      load_current_even <= (step_ahead == 10'(PREFETCH_STEP + 6));
      load_current_odd  <= (step_ahead == 10'(PREFETCH_STEP + 7));
      load_next_even    <= (step_ahead == 10'(PREFETCH_STEP + 10))
                         | (frame_active & (step_ahead >= 10'(START_STEP + 6)) & (step_ahead[1:0] == 2'd2));
      load_next_odd     <= (step_ahead == 10'(PREFETCH_STEP + 11))
                         | (frame_active & (step_ahead >= 10'(START_STEP + 7)) & (step_ahead[1:0] == 2'd3));
      load_edge         <= (step_ahead == 10'(EDGE_STEP));
      select_active     <= (step_ahead >= 10'(SELECT_FIRST)) & (step_ahead <= 10'(SELECT_LAST));
      select_first      <= (step_ahead == 10'(SELECT_FIRST));
      result_valid      <= (step_ahead == 10'(RESULT_STEP));
    end
  end

  always_ff @(posedge clk) begin
    beat <= step_ahead[1:0] - 2'd1;
  end

  // ---------------------------------------------------------------------------
  // Offset and rows at the prefetch point
  // ---------------------------------------------------------------------------

  assign age       = published_line - line;
  assign age_index = 3'(age);

  always_ff @(posedge clk) begin
    if (step == 10'(PREFETCH_STEP)) begin
      offset           <= published_offset[age_index];
      has_offset       <= (age < 8'(published_count)) & published_full[age_index];
      ring_snapshot    <= ring_written;
      capture_snapshot <= capture_written;
    end
    if (step == 10'(PREFETCH_STEP + 1)) begin
      row[CENTER] <= line + {{4{offset[3]}}, offset};
    end
    if (step == 10'(PREFETCH_STEP + 2)) begin
      row[LOWER] <= row[CENTER] - 8'd1;
      row[UPPER] <= row[CENTER] + 8'd1;
    end
  end

  // Flags are taken at the prefetch point. A tag can change only together
  // with a flag that was clear then, so the tags are compared later.
  for (genvar index = 0; index < 3; index++) begin : g_row_written
    assign row_written[index] = ring_snapshot[row[index][3:0]]
                              & (ring_tag[row[index][3:0]] == row[index]);
  end

  assign capture_ready = capture_snapshot[line[2:0]] & (capture_tag[line[2:0]] == line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (step == 10'(PREFETCH_STEP + 3)) begin
      line_valid <= line_counted & has_offset & capture_ready & (&row_written);
    end
  end

  // ---------------------------------------------------------------------------
  // Edge pixels of the ring slots
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < 16; slot++) begin : g_edge
    logic [7:0] prev;
    logic [7:0] next;

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (reference_complete & (reference_slot == 4'(slot))),
      .scan_en (scan_en),
      .gclk    (edge_clock[slot])
    );

    always_ff @(posedge edge_clock[slot]) begin
      prev <= edge_prev;
      next <= edge_next;
    end

    assign edge_store_prev[slot] = prev;
    assign edge_store_next[slot] = next;
  end

  // One row per cycle, read from step 12 to step 14
  always_ff @(posedge clk) begin
    edge_slot <= row[2'(step - 10'(PREFETCH_STEP + 3))][3:0];
    for (int index = 0; index < 3; index++) begin
      if (step == 10'(PREFETCH_STEP + 4 + index)) begin
        row_next_edge[index] <= edge_store_next[edge_slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  // Words 0 and 1 are prefetched at steps 12 and 16. From the compare start
  // frame f reads word f+1. Rows r-1 and r+1 share a bank and are read in
  // phases 0 and 1, the capture line and row r in phase 0.
  assign read_even = read_even_slot & line_valid;
  assign read_odd  = read_odd_slot & line_valid;

  always_ff @(posedge clk) begin
    if (step == 10'(PREFETCH_STEP)) begin
      fetch_word <= '0;
    end else if (read_odd) begin
      fetch_word <= fetch_word + 7'd1;
    end
  end

  assign bank_lower = row[LOWER][0];

  assign capture_read         = read_even;
  assign capture_read_address = {line[2:0], fetch_word};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_read
    assign bank_read[bank] = read_even | (read_odd & (bank_lower == 1'(bank)));
    assign bank_read_address[bank] = read_odd
                                   ? {row[UPPER][3:1], fetch_word}
                                   : (bank_lower == 1'(bank)) ? {row[LOWER][3:1], fetch_word}
                                                              : {row[CENTER][3:1], fetch_word};
  end

  assign row_read[LOWER]  = bank_read_data[bank_lower];
  assign row_read[CENTER] = bank_read_data[~bank_lower];
  assign row_read[UPPER]  = bank_read_data[bank_lower];

  // ---------------------------------------------------------------------------
  // Window words
  // ---------------------------------------------------------------------------

  // Data of a phase 0 read is in the read register in phase 2, of a phase 1
  // read in phase 3.
  twc_clock_gate u_current_even_gate (
    .clk     (clk),
    .enable  (load_current_even | shift),
    .scan_en (scan_en),
    .gclk    (current_clock_even)
  );

  twc_clock_gate u_current_odd_gate (
    .clk     (clk),
    .enable  (load_current_odd | shift),
    .scan_en (scan_en),
    .gclk    (current_clock_odd)
  );

  twc_clock_gate u_next_even_gate (
    .clk     (clk),
    .enable  (load_next_even | load_edge),
    .scan_en (scan_en),
    .gclk    (next_clock_even)
  );

  twc_clock_gate u_next_odd_gate (
    .clk     (clk),
    .enable  (load_next_odd | load_edge),
    .scan_en (scan_en),
    .gclk    (next_clock_odd)
  );

  always_ff @(posedge current_clock_even) begin
    if (shift) begin
      capture_current <= capture_next;
    end else begin
      capture_current <= capture_read_data;
    end
  end

  always_ff @(posedge next_clock_even) begin
    if (!load_edge) begin
      capture_next <= capture_read_data;
    end
  end

  // After word 127 the next word of each row holds only column 1024
  for (genvar index = 0; index < 3; index++) begin : g_row
    logic        current_clock;
    logic        next_clock;
    logic [63:0] current;
    logic [63:0] next;

    assign current_clock = (index == UPPER) ? current_clock_odd : current_clock_even;
    assign next_clock    = (index == UPPER) ? next_clock_odd : next_clock_even;

    always_ff @(posedge current_clock) begin
      if (shift) begin
        current <= next;
      end else begin
        current <= row_read[index];
      end
    end

    always_ff @(posedge next_clock) begin
      if (load_edge) begin
        next[7:0] <= row_next_edge[index];
      end else begin
        next <= row_read[index];
      end
    end

    assign row_current[index] = current;
    assign row_next[index]    = next;
  end

  // Column -1 comes from the edge store, later columns from the word before
  for (genvar index = 0; index < 3; index++) begin : g_last
    logic [7:0] last;

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  ((step == 10'(PREFETCH_STEP + 4 + index)) | shift),
      .scan_en (scan_en),
      .gclk    (last_clock[index])
    );

    always_ff @(posedge last_clock[index]) begin
      if (shift) begin
        last <= row_current[index][63:56];
      end else begin
        last <= edge_store_prev[edge_slot];
      end
    end

    assign row_last[index] = last;
  end

  // ---------------------------------------------------------------------------
  // Window selection
  // ---------------------------------------------------------------------------

  // Beat 4w+i is selected in phase i+1 of frame w, and its four columns are
  // bytes 2i to 2i+3 of {next byte 0, current word, last byte}.

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      extended[index][0] = row_last[index];
      for (int column = 0; column < 8; column++) begin
        extended[index][column + 1] = row_current[index][8*column +: 8];
      end
      extended[index][9] = row_next[index][7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid   <= 1'b0;
      column_valid   <= 1'b0;
      bound_valid    <= 1'b0;
      distance_valid <= 1'b0;
      defect_valid   <= 1'b0;
    end else begin
      window_valid   <= select_active;
      column_valid   <= window_valid;
      bound_valid    <= column_valid;
      distance_valid <= bound_valid;
      defect_valid   <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_sol   <= select_first;
    column_sol   <= window_sol;
    bound_sol    <= column_sol;
    distance_sol <= bound_sol;
    defect_sol   <= distance_sol;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      for (int column = 0; column < 4; column++) begin
        window[index][column] <= extended[index][4'({beat, 1'b0}) + 4'(column)];
      end
    end
    for (int pixel = 0; pixel < 2; pixel++) begin
      window_capture[pixel] <= capture_current[16*beat + 8*pixel +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Minimum and maximum
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      column_low[column]  <= minimum(minimum(window[LOWER][column], window[CENTER][column]),
                                     window[UPPER][column]);
      column_high[column] <= maximum(maximum(window[LOWER][column], window[CENTER][column]),
                                     window[UPPER][column]);
    end
    for (int pixel = 0; pixel < 2; pixel++) begin
      column_capture[pixel] <= window_capture[pixel];
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      bound_low[pixel]  <= minimum(minimum(column_low[pixel], column_low[pixel + 1]),
                                   column_low[pixel + 2]);
      bound_high[pixel] <= maximum(maximum(column_high[pixel], column_high[pixel + 1]),
                                   column_high[pixel + 2]);
    end
    for (int pixel = 0; pixel < 2; pixel++) begin
      bound_capture[pixel] <= column_capture[pixel];
    end
  end

  // ---------------------------------------------------------------------------
  // Distance, flag and magnitude
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (bound_capture[pixel] > bound_high[pixel]) begin
        distance[pixel] <= bound_capture[pixel] - bound_high[pixel];
      end else if (bound_capture[pixel] < bound_low[pixel]) begin
        distance[pixel] <= bound_low[pixel] - bound_capture[pixel];
      end else begin
        distance[pixel] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == 10'(START_STEP)) begin
      compare_threshold <= threshold;
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (!line_valid) begin
        defect_data[8*pixel +: 8] <= '0;
      end else begin
        defect_data[8*pixel + 7]  <= (distance[pixel] > compare_threshold);
        defect_data[8*pixel +: 7] <= distance[pixel][7] ? 7'd127 : distance[pixel][6:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Defect count and line result
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (step == 10'(START_STEP)) begin
      count <= '0;
    end else if (defect_valid) begin
      count <= count + 11'(defect_data[7]) + 11'(defect_data[15]);
    end
  end

  assign result_line_valid = line_valid;
  assign result_offset     = line_valid ? offset : 4'd0;
  assign result_count      = count;

endmodule
