// ===========================================================================
// top_line_timer.sv    Line starts, numbering and compare announcements
// ===========================================================================

module top_line_timer #(
  parameter int WINDOW = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  input  logic        capture_valid,
  input  logic        capture_sol,
  input  logic [3:0]  lanes_ready,
  input  logic        commit,

  output logic        line_start,
  output logic [7:0]  line_number,
  output logic        line_apply,
  output logic        line_compare,
  output logic [15:0] compare_line,
  output logic        compare_line_valid,

  output logic        running,
  output logic        all_ready,
  output logic        apply_pending,
  output logic [15:0] last_line,
  output logic [7:0]  rejected
);

  localparam int LINE_CYCLES    = 625;
  localparam int ANNOUNCE_DELAY = (WINDOW == 9) ? 4343 : 4968;

  logic        start_request;
  logic        spacing_met;
  logic [9:0]  since_start;
  logic [15:0] next_line;
  logic        apply_ready;
  logic        apply_next;

  logic [12:0] timestamp;
  logic [12:0] due_time [8];
  logic [12:0] due_next;
  logic [7:0]  slot_clk;
  logic [7:0]  due_valid;
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic        due_match;
  logic        announce;
  logic        eight_announced;

  // ---------------------------------------------------------------------------
  // Lane readiness
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_ready <= 1'b0;
      running   <= 1'b0;
    end else begin
      all_ready <= &lanes_ready;
      running   <= running | all_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Line acceptance
  // ---------------------------------------------------------------------------

  // Every term is a register, so the decision reaches the stations in the
  // same cycle as the capture beat from the edge register.
  assign start_request = capture_valid & capture_sol;
  assign line_start    = start_request & running & spacing_met;

  // Spacing since the last accepted start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '0;
      spacing_met <= 1'b1;
    end else if (line_start) begin
      since_start <= 10'd1;
      spacing_met <= 1'b0;
    end else if (!spacing_met) begin
      since_start <= since_start + 10'd1;
      spacing_met <= (since_start == 10'(LINE_CYCLES - 1));
    end
  end

  // Line numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_line <= '0;
      last_line <= '0;
    end else if (line_start) begin
      next_line <= next_line + 16'd1;
      last_line <= next_line;
    end
  end

  assign line_number = next_line[7:0];

  // Rejected starts, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejected <= '0;
    end else if (start_request && !line_start && rejected != 8'hff) begin
      rejected <= rejected + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Apply bit
  // ---------------------------------------------------------------------------

  assign apply_next = commit | (apply_pending & ~line_apply);
  assign line_apply = line_start & apply_ready;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      apply_pending <= 1'b0;
      apply_ready   <= 1'b0;
    end else begin
      apply_pending <= apply_next;
      apply_ready   <= apply_next & all_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Start times of the last eight lines
  // ---------------------------------------------------------------------------

  // Accepted starts are at least 625 cycles apart, so no more than eight
  // announcements are outstanding and the slots fire in order. A slot holds
  // its due time less two, because the match and the announcement are each
  // registered once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 13'd1;
    end
  end

  assign due_next = timestamp + 13'(ANNOUNCE_DELAY - 2);

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (line_start && write_slot == 3'(slot)),
      .scan_en (scan_en),
      .gclk    (slot_clk[slot])
    );

    logic [12:0] due;

    always_ff @(posedge slot_clk[slot]) begin
      due <= due_next;
    end

    assign due_time[slot] = due;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_valid  <= '0;
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      if (line_start) begin
        write_slot <= write_slot + 3'd1;
      end
      if (announce) begin
        read_slot <= read_slot + 3'd1;
      end
      for (int slot = 0; slot < 8; slot++) begin
        if (line_start && write_slot == 3'(slot)) begin
          due_valid[slot] <= 1'b1;
        end else if (announce && read_slot == 3'(slot)) begin
          due_valid[slot] <= 1'b0;
        end
      end
    end
  end

  assign due_match = due_valid[read_slot] & (due_time[read_slot] == timestamp);

  // ---------------------------------------------------------------------------
  // Compare announcement
  // ---------------------------------------------------------------------------

  // The line count starts at all ones so that the first announcement
  // carries line 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce           <= 1'b0;
      line_compare       <= 1'b0;
      compare_line       <= '1;
      compare_line_valid <= 1'b0;
      eight_announced    <= 1'b0;
    end else begin
      announce     <= due_match;
      line_compare <= announce;
      if (announce) begin
        compare_line       <= compare_line + 16'd1;
        compare_line_valid <= eight_announced;
        if (compare_line[2:0] == 3'd6) begin
          eight_announced <= 1'b1;
        end
      end
    end
  end

endmodule
