// ===========================================================================
// lane_binner.sv    Capture and reference bin sums
// ===========================================================================

module lane_binner #(
  parameter int LAG = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        line_start,

  input  logic        capture_take,
  input  logic [8:0]  capture_index,
  input  logic [15:0] capture_pixels,
  input  logic        reference_take,
  input  logic [8:0]  reference_index,
  input  logic [15:0] reference_pixels,

  output logic [11:0] capture_bins [64],
  output logic        reference_bin_valid,
  output logic [5:0]  reference_bin_index,
  output logic [11:0] reference_bin,
  output logic        signature_word_valid,
  output logic [47:0] signature_word,
  output logic [3:0]  signature_word_index
);

  logic [11:0] capture_sum;
  logic [11:0] capture_accumulator;
  logic        capture_bin_valid;
  logic [5:0]  capture_bin_index;
  logic [11:0] capture_bin;
  logic [11:0] current_bins [64];
  logic [63:0] bin_clock;

  logic [11:0] reference_sum;
  logic [11:0] reference_accumulator;
  logic [11:0] signature_buffer [3];
  logic [2:0]  signature_clock;

  // ---------------------------------------------------------------------------
  // Capture bins
  // ---------------------------------------------------------------------------

  assign capture_sum = (capture_index[2:0] == 3'd0 ? 12'd0 : capture_accumulator)
                     + 12'(capture_pixels[7:0]) + 12'(capture_pixels[15:8]);

  always_ff @(posedge clk) begin
    if (capture_take) begin
      capture_accumulator <= capture_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_bin_valid <= 1'b0;
    end else begin
      capture_bin_valid <= capture_take & (capture_index[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    capture_bin_index <= capture_index[8:3];
    capture_bin       <= capture_sum;
  end

  for (genvar bin = 0; bin < 64; bin++) begin : g_bin
    logic [11:0] value;

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture_bin_valid & (capture_bin_index == 6'(bin))),
      .scan_en (scan_en),
      .gclk    (bin_clock[bin])
    );

    always_ff @(posedge bin_clock[bin]) begin
      value <= capture_bin;
    end

    assign current_bins[bin] = value;
  end

  // With a scoring lag the line is scored in the next period, so its bins
  // are copied to a second set after the line start.
  if (LAG != 0) begin : g_held
    logic copy;
    logic held_clock;

    // The copy waits one cycle. A reference line that completes in the
    // cycle before the line start still has its bin 63 compared with the
    // held set in the cycle after it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= line_start;
      end
    end

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (copy),
      .scan_en (scan_en),
      .gclk    (held_clock)
    );

    always_ff @(posedge held_clock) begin
      for (int bin = 0; bin < 64; bin++) begin
        capture_bins[bin] <= current_bins[bin];
      end
    end
  end else begin : g_direct
    assign capture_bins = current_bins;
  end

  // ---------------------------------------------------------------------------
  // Reference bins
  // ---------------------------------------------------------------------------

  assign reference_sum = (reference_index[2:0] == 3'd0 ? 12'd0 : reference_accumulator)
                       + 12'(reference_pixels[7:0]) + 12'(reference_pixels[15:8]);

  always_ff @(posedge clk) begin
    if (reference_take) begin
      reference_accumulator <= reference_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_bin_valid <= 1'b0;
    end else begin
      reference_bin_valid <= reference_take & (reference_index[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    reference_bin_index <= reference_index[8:3];
    reference_bin       <= reference_sum;
  end

  // ---------------------------------------------------------------------------
  // Signature words of four bins
  // ---------------------------------------------------------------------------

  for (genvar position = 0; position < 3; position++) begin : g_signature
    logic [11:0] value;

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (reference_bin_valid & (reference_bin_index[1:0] == 2'(position))),
      .scan_en (scan_en),
      .gclk    (signature_clock[position])
    );

    always_ff @(posedge signature_clock[position]) begin
      value <= reference_bin;
    end

    assign signature_buffer[position] = value;
  end

  assign signature_word_valid = reference_bin_valid & (reference_bin_index[1:0] == 2'd3);
  assign signature_word       = {reference_bin, signature_buffer[2], signature_buffer[1], signature_buffer[0]};
  assign signature_word_index = reference_bin_index[5:2];

endmodule
