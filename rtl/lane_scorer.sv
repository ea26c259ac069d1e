// ===========================================================================
// lane_scorer.sv    SAD of the captured line against its candidates
// ===========================================================================

module lane_scorer #(
  parameter int WINDOW = 7,
  parameter int H      = 3,
  parameter int LAG    = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        line_start,
  input  logic [7:0]  period_line,
  input  logic        period_open,
  input  logic        capture_last,
  input  logic        capture_done,
  input  logic        reference_complete,

  input  logic [11:0] capture_bins [64],
  input  logic        reference_bin_valid,
  input  logic [5:0]  reference_bin_index,
  input  logic [11:0] reference_bin,

  input  logic [4:0]  line_phase,
  input  logic [4:0]  line_frame,
  input  logic [15:0] ring_written,
  input  logic [7:0]  ring_tag [16],
  output logic        signature_read,
  output logic [7:0]  signature_read_address,
  input  logic [47:0] signature_read_data,

  output logic        score_event,
  output logic [7:0]  scored_line,
  output logic        fully_scored,
  output logic [17:0] cost [WINDOW]
);

  // The newest candidate comes straight from the binner when it is line
  // p+3 of period p, otherwise every candidate is read from the store.
  localparam bit NEWEST     = (H - LAG == 3);
  localparam int READS      = NEWEST ? WINDOW - 1 : WINDOW;
  localparam int INDEX_BITS = (WINDOW > 8) ? 4 : 3;

  logic [7:0]  line_now;
  logic [7:0]  candidate_line [WINDOW];
  logic [WINDOW-1:0] candidate_written;

  logic        pending;
  logic        reference_event;
  logic        held_complete;
  logic        short_line;
  logic [WINDOW-1:0] written;

  logic        pass_frame;
  logic [3:0]  pass_word;
  logic        word_clock;
  logic [11:0] capture_word [4];
  logic [INDEX_BITS-1:0] read_index;
  logic        read_slot;
  logic [3:0]  read_line_slot;

  logic [11:0] difference [4];
  logic [12:0] pair_sum [2];
  logic [13:0] word_sum;
  logic        accumulate_slot;
  logic        accumulate_first;
  logic [INDEX_BITS-1:0] accumulate_index;
  logic [17:0] store_total;
  logic [17:0] accumulator [WINDOW];

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  assign line_now = (LAG != 0) ? period_line - 8'd1 : period_line;

  for (genvar index = 0; index < WINDOW; index++) begin : g_candidate
    assign candidate_line[index]    = line_now + 8'(index - H);
    assign candidate_written[index] = ring_written[candidate_line[index][3:0]]
                                    & (ring_tag[candidate_line[index][3:0]] == candidate_line[index]);
  end

  // ---------------------------------------------------------------------------
  // Scoring event
  // ---------------------------------------------------------------------------

  // Period p scores line p - LAG, at its 512th reference beat or else at the
  // next line start. With a lag the first period after a reset has no line.
  assign reference_event = reference_complete & pending;
  assign score_event     = reference_event | (line_start & pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (line_start) begin
      pending <= (LAG != 0) ? period_open : 1'b1;
    end else if (reference_event) begin
      pending <= 1'b0;
    end
  end

  if (LAG != 0) begin : g_held
    always_ff @(posedge clk) begin
      if (line_start) begin
        held_complete <= capture_done;
      end
    end
  end else begin : g_current
    assign held_complete = capture_done | capture_last;
  end

  always_ff @(posedge clk) begin
    if (score_event) begin
      scored_line <= line_now;
      short_line  <= ~held_complete;
      written     <= {NEWEST ? reference_event : candidate_written[WINDOW-1],
                      candidate_written[WINDOW-2:0]};
    end
  end

  assign fully_scored = ~short_line & (&written);

  for (genvar index = 0; index < WINDOW; index++) begin : g_cost
    assign cost[index] = (written[index] & ~short_line) ? accumulator[index] : 18'h3ffff;
  end

  // ---------------------------------------------------------------------------
  // Signature store pass
  // ---------------------------------------------------------------------------

  // Frame f (1 to 16) scores capture word f-1, whose last bin is written by
  // phase 1. Reads go out in phases 2 to READS+1.
  assign pass_frame = (line_frame >= 5'd1) & (line_frame <= 5'd16);
  assign pass_word  = 4'(line_frame - 5'd1);

  twc_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (pass_frame & (line_phase == 5'd1)),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    for (int bin = 0; bin < 4; bin++) begin
      capture_word[bin] <= capture_bins[{pass_word, 2'(bin)}];
    end
  end

  assign read_index     = INDEX_BITS'(line_phase - 5'd2);
  assign read_slot      = pass_frame & (line_phase >= 5'd2) & (line_phase < 5'(READS + 2));
  assign read_line_slot = candidate_line[read_index][3:0];

  // An unwritten candidate is never read, so no word is read before it is
  // written.
  assign signature_read         = read_slot & candidate_written[read_index];
  assign signature_read_address = {read_line_slot, pass_word};

  // Read data is in the read register two cycles after the read
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 4; bin++) begin
      if (signature_read_data[12*bin +: 12] > capture_word[bin]) begin
        difference[bin] <= signature_read_data[12*bin +: 12] - capture_word[bin];
      end else begin
        difference[bin] <= capture_word[bin] - signature_read_data[12*bin +: 12];
      end
    end
    pair_sum[0] <= 13'(difference[0]) + 13'(difference[1]);
    pair_sum[1] <= 13'(difference[2]) + 13'(difference[3]);
    word_sum    <= 14'(pair_sum[0]) + 14'(pair_sum[1]);
  end

  // Decoded a cycle ahead, in phase 6, so that the accumulator select and
  // its clock gates start from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_slot <= 1'b0;
    end else begin
      accumulate_slot <= pass_frame & (line_phase >= 5'd6) & (line_phase < 5'(READS + 6));
    end
  end

  always_ff @(posedge clk) begin
    accumulate_index <= INDEX_BITS'(line_phase - 5'd6);
    accumulate_first <= (line_frame == 5'd1);
  end

  assign store_total = (accumulate_first ? 18'd0 : accumulator[accumulate_index]) + 18'(word_sum);

  for (genvar index = 0; index < READS; index++) begin : g_store
    logic        accumulator_clock;
    logic [17:0] total;

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (accumulate_slot & (accumulate_index == INDEX_BITS'(index))),
      .scan_en (scan_en),
      .gclk    (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
      total <= store_total;
    end

    assign accumulator[index] = total;
  end

  // ---------------------------------------------------------------------------
  // Newest candidate from the binner
  // ---------------------------------------------------------------------------

  if (NEWEST) begin : g_newest
    logic        delay_valid;
    logic [5:0]  delay_index;
    logic [11:0] delay_bin;
    logic        select_valid;
    logic        select_first;
    logic        select_last;
    logic [11:0] select_capture;
    logic [11:0] select_reference;
    logic        difference_valid;
    logic        difference_first;
    logic        difference_last;
    logic [11:0] newest_difference;
    logic [17:0] newest_sum;
    logic        newest_clock;
    logic [17:0] newest_total;
    logic        finished_clock;
    logic [17:0] finished_total;

    // One cycle of delay lets a capture bin that ends in the same cycle as
    // the reference bin reach its register first.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid      <= 1'b0;
        select_valid     <= 1'b0;
        difference_valid <= 1'b0;
      end else begin
        delay_valid      <= reference_bin_valid;
        select_valid     <= delay_valid;
        difference_valid <= select_valid;
      end
    end

    always_ff @(posedge clk) begin
      delay_index      <= reference_bin_index;
      delay_bin        <= reference_bin;
      select_first     <= (delay_index == 6'd0);
      select_last      <= (delay_index == 6'd63);
      select_capture   <= capture_bins[delay_index];
      select_reference <= delay_bin;
      difference_first <= select_first;
      difference_last  <= select_last;
      if (select_reference > select_capture) begin
        newest_difference <= select_reference - select_capture;
      end else begin
        newest_difference <= select_capture - select_reference;
      end
    end

    assign newest_sum = (difference_first ? 18'd0 : newest_total) + 18'(newest_difference);

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (difference_valid),
      .scan_en (scan_en),
      .gclk    (newest_clock)
    );

    always_ff @(posedge newest_clock) begin
      newest_total <= newest_sum;
    end

    // The cost is taken from a copy made at bin 63. The next reference line
    // restarts the running sum 12 cycles after its first beat, which can
    // come before the lattice has read the cost.
    twc_clock_gate u_finished_gate (
      .clk     (clk),
      .enable  (difference_valid & difference_last),
      .scan_en (scan_en),
      .gclk    (finished_clock)
    );

    always_ff @(posedge finished_clock) begin
      finished_total <= newest_sum;
    end

    assign accumulator[WINDOW-1] = finished_total;
  end

endmodule
