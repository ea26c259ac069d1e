// ===========================================================================
// lane_memory.sv    Lane SRAMs, access frames and written flags
// ===========================================================================

module lane_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        line_start,
  input  logic [7:0]  line_number,
  input  logic [7:0]  period_line,

  input  logic        capture_word_valid,
  input  logic [63:0] capture_word,
  input  logic [9:0]  capture_word_address,

  input  logic        reference_word_valid,
  input  logic [63:0] reference_word,
  input  logic [6:0]  reference_word_index,
  input  logic [7:0]  reference_line,
  input  logic        reference_complete,

  input  logic        signature_word_valid,
  input  logic [47:0] signature_word,
  input  logic [3:0]  signature_word_index,

  input  logic        frame_restart,
  input  logic        capture_read,
  input  logic [9:0]  capture_read_address,
  output logic [63:0] capture_read_data,
  input  logic [1:0]  bank_read,
  input  logic [9:0]  bank_read_address [2],
  output logic [63:0] bank_read_data [2],

  input  logic        signature_read,
  input  logic [7:0]  signature_read_address,
  output logic [47:0] signature_read_data,
  output logic [4:0]  line_phase,
  output logic [4:0]  line_frame,

  output logic [7:0]  capture_written,
  output logic [7:0]  capture_tag [8],
  output logic [15:0] ring_written,
  output logic [7:0]  ring_tag [16]
);

  localparam int QUEUES = 3;

  logic [1:0]  frame_phase;
  logic [1:0]  frame_phase_now;
  logic        write_slot;

  logic        push [QUEUES];
  logic [63:0] push_data [QUEUES];
  logic [9:0]  push_address [QUEUES];
  logic        pop [QUEUES];
  logic [1:0]  queue_count [QUEUES];
  logic [63:0] head_data [QUEUES];
  logic [9:0]  head_address [QUEUES];

  logic [4:0]  line_phase_now;
  logic        signature_held;
  logic [47:0] signature_data;
  logic [7:0]  signature_address;
  logic        signature_write;
  logic        signature_clock;

  logic        capture_set;
  logic [2:0]  capture_set_slot;
  logic [7:0]  capture_clock;

  logic [5:0]  window_count;
  logic [3:0]  window_slot;
  logic [7:0]  window_line;
  logic        ring_set;
  logic [15:0] ring_clock;

  // ---------------------------------------------------------------------------
  // Four-cycle access frame
  // ---------------------------------------------------------------------------

  // Phases 0 and 1 carry the comparator reads, phase 2 the queued write.
  // The frame restarts at the prefetch point, which is a multiple of four
  // cycles before the compare start, so the compare start is always phase 0.
  assign frame_phase_now = frame_restart ? 2'd0 : frame_phase;
  assign write_slot      = (frame_phase_now == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_phase_now + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Write queues
  // ---------------------------------------------------------------------------

  // A restart can hold a write back for up to seven cycles, in which two
  // packed words can arrive, so every macro has a two-word queue.
  assign push[0]         = capture_word_valid;
  assign push_data[0]    = capture_word;
  assign push_address[0] = capture_word_address;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_push
    assign push[bank + 1]         = reference_word_valid & (reference_line[0] == 1'(bank));
    assign push_data[bank + 1]    = reference_word;
    assign push_address[bank + 1] = {reference_line[3:1], reference_word_index};
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic        head_load;
    logic        tail_load;
    logic        head_clock;
    logic        tail_clock;
    logic [73:0] head;
    logic [73:0] tail;

    assign pop[queue] = write_slot & (queue_count[queue] != 2'd0);

    assign head_load = (queue_count[queue] == 2'd0 & push[queue])
                     | (queue_count[queue] == 2'd1 & push[queue] & pop[queue])
                     | (queue_count[queue] == 2'd2 & pop[queue]);
    assign tail_load = (queue_count[queue] == 2'd1 & push[queue] & ~pop[queue])
                     | (queue_count[queue] == 2'd2 & push[queue] & pop[queue]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[queue] <= '0;
      end else begin
        queue_count[queue] <= queue_count[queue] + 2'(push[queue]) - 2'(pop[queue]);
      end
    end

    twc_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (head_load),
      .scan_en (scan_en),
      .gclk    (head_clock)
    );

    twc_clock_gate u_tail_gate (
      .clk     (clk),
      .enable  (tail_load),
      .scan_en (scan_en),
      .gclk    (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      if (queue_count[queue] == 2'd2) begin
        head <= tail;
      end else begin
        head <= {push_address[queue], push_data[queue]};
      end
    end

    always_ff @(posedge tail_clock) begin
      tail <= {push_address[queue], push_data[queue]};
    end

    assign head_data[queue]    = head[63:0];
    assign head_address[queue] = head[73:64];

    overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(queue_count[queue] == 2'd2 && push[queue] && !pop[queue]));
  end

  // ---------------------------------------------------------------------------
  // Capture buffer and reference ring
  // ---------------------------------------------------------------------------

  twc_sram_1024x64 u_capture (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (capture_read),
    .write      (pop[0]),
    .address    (pop[0] ? head_address[0] : capture_read_address),
    .write_data (head_data[0]),
    .read_data  (capture_read_data)
  );

  twc_sram_1024x64 u_ring_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (bank_read[0]),
    .write      (pop[1]),
    .address    (pop[1] ? head_address[1] : bank_read_address[0]),
    .write_data (head_data[1]),
    .read_data  (bank_read_data[0])
  );

  twc_sram_1024x64 u_ring_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (bank_read[1]),
    .write      (pop[2]),
    .address    (pop[2] ? head_address[2] : bank_read_address[1]),
    .write_data (head_data[2]),
    .read_data  (bank_read_data[1])
  );

  read_on_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_slot && (capture_read || bank_read != 2'b00)));

  // ---------------------------------------------------------------------------
  // Signature store frame
  // ---------------------------------------------------------------------------

  // A 32-cycle frame from the line start. The scorer reads in phases 2 to 9
  // of frames 1 to 16, and the held signature word is written in phase 16.
  assign line_phase_now = line_start ? 5'd0 : line_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_phase <= '0;
      line_frame <= '1;
    end else begin
      line_phase <= line_phase_now + 5'd1;
      if (line_start) begin
        line_frame <= '0;
      end else if (line_phase == 5'd31 && line_frame != 5'd31) begin
        line_frame <= line_frame + 5'd1;
      end
    end
  end

  assign signature_write = signature_held & (line_phase_now == 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature_held <= 1'b0;
    end else if (signature_word_valid) begin
      signature_held <= 1'b1;
    end else if (signature_write) begin
      signature_held <= 1'b0;
    end
  end

  twc_clock_gate u_signature_gate (
    .clk     (clk),
    .enable  (signature_word_valid),
    .scan_en (scan_en),
    .gclk    (signature_clock)
  );

  always_ff @(posedge signature_clock) begin
    signature_data    <= signature_word;
    signature_address <= {reference_line[3:0], signature_word_index};
  end

  twc_sram_256x48 u_signature (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (signature_read),
    .write      (signature_write),
    .address    (signature_write ? signature_address : signature_read_address),
    .write_data (signature_data),
    .read_data  (signature_read_data)
  );

  signature_collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(signature_write && signature_read));

  // ---------------------------------------------------------------------------
  // Capture written flags
  // ---------------------------------------------------------------------------

  // Set once the queue has written word 127 of the line
  assign capture_set      = pop[0] & (head_address[0][6:0] == 7'd127);
  assign capture_set_slot = head_address[0][9:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_written <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (capture_set && capture_set_slot == 3'(slot)) begin
          capture_written[slot] <= 1'b1;
        end else if (line_start && line_number[2:0] == 3'(slot)) begin
          capture_written[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_capture_tag
    logic [7:0] tag;

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture_set & (capture_set_slot == 3'(slot))),
      .scan_en (scan_en),
      .gclk    (capture_clock[slot])
    );

    always_ff @(posedge capture_clock[slot]) begin
      tag <= period_line;
    end

    assign capture_tag[slot] = tag;
  end

  // ---------------------------------------------------------------------------
  // Ring and signature written flags
  // ---------------------------------------------------------------------------

  // Both memories hold the same reference line in the same slot, so one flag
  // covers both. It is set 64 cycles after the 512th beat unless a line
  // start comes first, by which time the last signature word is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (reference_complete) begin
      window_count <= 6'd1;
    end else if (line_start) begin
      window_count <= '0;
    end else if (window_count != 6'd0) begin
      window_count <= window_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reference_complete) begin
      window_slot <= reference_line[3:0];
      window_line <= reference_line;
    end
  end

  assign ring_set = (window_count == 6'd63) & ~line_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_written <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (ring_set && window_slot == 4'(slot)) begin
          ring_written[slot] <= 1'b1;
        end else if (line_start && 4'(line_number + 8'd3) == 4'(slot)) begin
          ring_written[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_ring_tag
    logic [7:0] tag;

    twc_clock_gate u_gate (
      .clk     (clk),
      .enable  (ring_set & (window_slot == 4'(slot))),
      .scan_en (scan_en),
      .gclk    (ring_clock[slot])
    );

    always_ff @(posedge ring_clock[slot]) begin
      tag <= window_line;
    end

    assign ring_tag[slot] = tag;
  end

endmodule
