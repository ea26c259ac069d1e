// ===========================================================================
// lane_ingress.sv    Lane input registers, line tracking and packers
// ===========================================================================

module lane_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] in_cap_data,
  input  logic        in_cap_valid,
  input  logic [15:0] in_ref_data,
  input  logic        in_ref_valid,
  input  logic        in_ref_sol,
  input  logic [7:0]  in_ref_prev,
  input  logic [7:0]  in_ref_next,
  input  logic        in_line_start,
  input  logic [7:0]  in_line_number,
  input  logic        in_line_apply,
  input  logic        in_line_compare,
  input  logic [7:0]  in_line_compare_number,
  input  logic        in_line_compare_valid,

  output logic        line_start,
  output logic [7:0]  line_number,
  output logic        line_apply,
  output logic        line_compare,
  output logic [7:0]  compare_number,
  output logic        compare_valid,
  output logic [7:0]  period_line,
  output logic        period_open,

  output logic        capture_take,
  output logic [8:0]  capture_index,
  output logic [15:0] capture_pixels,
  output logic        capture_last,
  output logic        capture_done,
  output logic        capture_word_valid,
  output logic [63:0] capture_word,
  output logic [9:0]  capture_word_address,

  output logic        reference_take,
  output logic [8:0]  reference_index,
  output logic [15:0] reference_pixels,
  output logic        reference_complete,
  output logic [7:0]  reference_line,
  output logic [7:0]  edge_prev,
  output logic [7:0]  edge_next,
  output logic        reference_word_valid,
  output logic [63:0] reference_word,
  output logic [6:0]  reference_word_index
);

  logic        capture_valid;
  logic        capture_open;
  logic [8:0]  capture_beat;

  logic        reference_valid;
  logic        reference_sol;
  logic        reference_begin;
  logic        reference_continue;
  logic        reference_open;
  logic [8:0]  reference_beat;

  logic [15:0] capture_buffer [3];
  logic [15:0] reference_buffer [3];
  logic [2:0]  capture_buffer_clock;
  logic [2:0]  reference_buffer_clock;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid   <= 1'b0;
      reference_valid <= 1'b0;
      reference_sol   <= 1'b0;
      line_start      <= 1'b0;
      line_apply      <= 1'b0;
      line_compare    <= 1'b0;
    end else begin
      capture_valid   <= in_cap_valid;
      reference_valid <= in_ref_valid;
      reference_sol   <= in_ref_sol;
      line_start      <= in_line_start;
      line_apply      <= in_line_apply;
      line_compare    <= in_line_compare;
    end
  end

  always_ff @(posedge clk) begin
    capture_pixels   <= in_cap_data;
    reference_pixels <= in_ref_data;
    edge_prev        <= in_ref_prev;
    edge_next        <= in_ref_next;
    line_number      <= in_line_number;
    compare_number   <= in_line_compare_number;
    compare_valid    <= in_line_compare_valid;
  end

  // ---------------------------------------------------------------------------
  // Line period
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_open <= 1'b0;
    end else if (line_start) begin
      period_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      period_line    <= line_number;
      reference_line <= line_number + 8'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture line
  // ---------------------------------------------------------------------------

  // The line timer has already accepted the start, so a rejected sol inside
  // the line is an ordinary beat here.
  assign capture_take  = capture_valid & (line_start | capture_open);
  assign capture_index = line_start ? 9'd0 : capture_beat;
  assign capture_last  = capture_take & (capture_index == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_open <= 1'b0;
      capture_beat <= '0;
      capture_done <= 1'b0;
    end else begin
      if (line_start || capture_take) begin
        capture_open <= ~capture_last;
        capture_beat <= capture_index + 9'(capture_take);
      end
      if (line_start) begin
        capture_done <= 1'b0;
      end else if (capture_last) begin
        capture_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference line
  // ---------------------------------------------------------------------------

  // An accepted line start ends the reference line in flight, including a
  // beat in the same cycle unless that beat starts the next line.
  assign reference_begin    = reference_valid & reference_sol & (period_open | line_start);
  assign reference_continue = reference_valid & ~reference_sol & reference_open & ~line_start;
  assign reference_take     = reference_begin | reference_continue;
  assign reference_index    = reference_begin ? 9'd0 : reference_beat;
  assign reference_complete = reference_take & (reference_index == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_open <= 1'b0;
      reference_beat <= '0;
    end else if (reference_take) begin
      reference_open <= ~reference_complete;
      reference_beat <= reference_index + 9'd1;
    end else if (line_start) begin
      reference_open <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packers
  // ---------------------------------------------------------------------------

  for (genvar beat = 0; beat < 3; beat++) begin : g_buffer
    logic [15:0] capture_beat_pixels;
    logic [15:0] reference_beat_pixels;

    twc_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (capture_take & (capture_index[1:0] == 2'(beat))),
      .scan_en (scan_en),
      .gclk    (capture_buffer_clock[beat])
    );

    twc_clock_gate u_reference_gate (
      .clk     (clk),
      .enable  (reference_take & (reference_index[1:0] == 2'(beat))),
      .scan_en (scan_en),
      .gclk    (reference_buffer_clock[beat])
    );

    always_ff @(posedge capture_buffer_clock[beat]) begin
      capture_beat_pixels <= capture_pixels;
    end

    always_ff @(posedge reference_buffer_clock[beat]) begin
      reference_beat_pixels <= reference_pixels;
    end

    assign capture_buffer[beat]   = capture_beat_pixels;
    assign reference_buffer[beat] = reference_beat_pixels;
  end

  assign capture_word_valid   = capture_take & (capture_index[1:0] == 2'd3);
  assign capture_word         = {capture_pixels, capture_buffer[2], capture_buffer[1], capture_buffer[0]};
  assign capture_word_address = {period_line[2:0], capture_index[8:2]};

  assign reference_word_valid = reference_take & (reference_index[1:0] == 2'd3);
  assign reference_word       = {reference_pixels, reference_buffer[2], reference_buffer[1], reference_buffer[0]};
  assign reference_word_index = reference_index[8:2];

endmodule
