// ===========================================================================
// lane_ring_stop.sv    Lane ring node, settings and status crossings
// ===========================================================================

module lane_ring_stop (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_step_rst_n,
  input  logic        ring_link_rst_n,
  input  logic        ring_send_rst_n,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        clk_step_rst_n,
  input  logic        ring_in_clk_rst_n,
  input  logic        clk_link_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        line_apply,
  input  logic        result_line_valid,
  input  logic [3:0]  result_offset,
  input  logic [10:0] result_count,
  output logic [7:0]  threshold,
  output logic [7:0]  penalty,
  output logic        settings_loaded
);

  localparam logic [3:0] THRESHOLD  = 4'd0;
  localparam logic [3:0] PENALTY    = 4'd1;
  localparam logic [3:0] RESULT     = 4'd2;
  localparam logic [3:0] COUNT_LOW  = 4'd3;
  localparam logic [3:0] COUNT_HIGH = 4'd4;

  localparam logic [7:0] THRESHOLD_DEFAULT = 8'h20;
  localparam logic [7:0] PENALTY_DEFAULT   = 8'h04;

  logic        data_phase;
  logic        status_phase;
  logic        addressed;
  logic        write_frame;
  logic [3:0]  address;
  logic        data_byte;
  logic [7:0]  read_value;
  logic        threshold_write;
  logic        penalty_write;
  logic [7:0]  ring_threshold;
  logic [7:0]  ring_penalty;

  logic        send_pending;
  logic        send;
  logic        request_toggle;
  logic        acknowledge_seen;
  logic [15:0] transfer;
  logic        transfer_clock;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic        receive;
  logic        load_applied;
  logic [7:0]  staged_threshold;
  logic [7:0]  staged_penalty;
  logic        staged_clock;
  logic        applied_clock;

  logic        status_toggle;
  logic        status_done;
  logic        status_sample;
  logic [16:0] status_delay [3];
  logic [16:0] status_hold;
  logic        status_clock;
  logic        status_seen;
  logic        status_acknowledge;
  logic        status_update;
  logic        ring_line_valid;
  logic [3:0]  ring_offset;
  logic [10:0] ring_count;
  logic        ring_loaded;

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data_phase   <= 1'b0;
      status_phase <= 1'b0;
      addressed    <= 1'b0;
    end else begin
      data_phase   <= ring_in_frame;
      status_phase <= data_phase & ~ring_in_frame;
      if (ring_in_frame) begin
        addressed <= (ring_in_data[6:4] == 3'd0);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      write_frame <= ring_in_data[7];
      address     <= ring_in_data[3:0];
    end
  end

  assign data_byte = data_phase & ~ring_in_frame & addressed;

  always_comb begin
    case (address)
      THRESHOLD:  read_value = ring_threshold;
      PENALTY:    read_value = ring_penalty;
      RESULT:     read_value = {ring_line_valid, 3'd0, ring_offset};
      COUNT_LOW:  read_value = ring_count[7:0];
      COUNT_HIGH: read_value = {ring_loaded, 4'd0, ring_count[10:8]};
      default:    read_value = 8'd0;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      ring_out_data <= {ring_in_data[7], ring_in_data[6:4] - 3'd1, ring_in_data[3:0]};
    end else if (data_byte && !write_frame) begin
      ring_out_data <= read_value;
    end else if (status_phase && addressed) begin
      ring_out_data <= ring_in_data | 8'h01;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Settings registers
  // ---------------------------------------------------------------------------

  assign threshold_write = data_byte & write_frame & (address == THRESHOLD);
  assign penalty_write   = data_byte & write_frame & (address == PENALTY);

  // Registers with a reset value are never behind a clock gate, so that a
  // reset with the gate closed still clears them. They and the sending side
  // of the handshake take the ring reset in step with ring_clk, two edges
  // late, by which time the clk side is already held.
  always_ff @(posedge ring_clk or negedge ring_step_rst_n) begin
    if (!ring_step_rst_n) begin
      ring_threshold <= THRESHOLD_DEFAULT;
      ring_penalty   <= PENALTY_DEFAULT;
    end else begin
      if (threshold_write) begin
        ring_threshold <= ring_in_data;
      end
      if (penalty_write) begin
        ring_penalty <= ring_in_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Settings handshake, ring side
  // ---------------------------------------------------------------------------

  // Either reset leaves a send pending, so the clk side is reloaded. A write
  // during a transfer is sent in the next one.
  assign send = send_pending & (request_toggle == acknowledge_seen);

  always_ff @(posedge ring_clk or negedge ring_send_rst_n) begin
    if (!ring_send_rst_n) begin
      send_pending   <= 1'b1;
      request_toggle <= 1'b0;
    end else begin
      send_pending <= threshold_write | penalty_write | (send_pending & ~send);
      if (send) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  twc_clock_gate u_transfer_gate (
    .clk     (ring_clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    transfer <= {ring_threshold, ring_penalty};
  end

  twc_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_send_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  // ---------------------------------------------------------------------------
  // Settings handshake, clk side
  // ---------------------------------------------------------------------------

  twc_sync u_request_sync (
    .clk   (clk),
    .rst_n (clk_link_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign receive = request_seen ^ acknowledge_toggle;

  always_ff @(posedge clk or negedge clk_link_rst_n) begin
    if (!clk_link_rst_n) begin
      acknowledge_toggle <= 1'b0;
      settings_loaded    <= 1'b0;
    end else begin
      acknowledge_toggle <= request_seen;
      if (receive) begin
        settings_loaded <= 1'b1;
      end
    end
  end

  // The first transfer after a main reset also loads the applied values
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      load_applied <= 1'b1;
    end else if (receive) begin
      load_applied <= 1'b0;
    end
  end

  twc_clock_gate u_staged_gate (
    .clk     (clk),
    .enable  (receive),
    .scan_en (scan_en),
    .gclk    (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_threshold <= transfer[15:8];
    staged_penalty   <= transfer[7:0];
  end

  twc_clock_gate u_applied_gate (
    .clk     (clk),
    .enable  (line_apply | (receive & load_applied)),
    .scan_en (scan_en),
    .gclk    (applied_clock)
  );

  always_ff @(posedge applied_clock) begin
    if (receive && load_applied) begin
      threshold <= transfer[15:8];
      penalty   <= transfer[7:0];
    end else begin
      threshold <= staged_threshold;
      penalty   <= staged_penalty;
    end
  end

  // ---------------------------------------------------------------------------
  // Status handshake, clk side
  // ---------------------------------------------------------------------------

  // A new sample is taken as soon as the previous one is acknowledged. The
  // main reset leaves the handshake running and only stops new samples,
  // through a reset in step with clk, so the ring side never loads a word
  // that changes under it. The three delay stages keep a sample taken while
  // the main reset clears its sources from reaching the word before the
  // stop, which follows the reset by up to three edges.
  always_ff @(posedge clk) begin
    status_delay[0] <= {settings_loaded, result_line_valid, result_offset, result_count};
    status_delay[1] <= status_delay[0];
    status_delay[2] <= status_delay[1];
  end

  twc_sync u_status_done_sync (
    .clk   (clk),
    .rst_n (ring_in_clk_rst_n),
    .d     (status_acknowledge),
    .q     (status_done)
  );

  assign status_sample = (status_done == status_toggle) & clk_step_rst_n;

  always_ff @(posedge clk or negedge ring_in_clk_rst_n) begin
    if (!ring_in_clk_rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_sample) begin
      status_toggle <= ~status_toggle;
    end
  end

  twc_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_sample),
    .scan_en (scan_en),
    .gclk    (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_hold <= status_delay[2];
  end

  // ---------------------------------------------------------------------------
  // Status handshake, ring side
  // ---------------------------------------------------------------------------

  twc_sync u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_link_rst_n),
    .d     (status_toggle),
    .q     (status_seen)
  );

  assign status_update = status_seen ^ status_acknowledge;

  always_ff @(posedge ring_clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_seen;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_loaded     <= 1'b0;
      ring_line_valid <= 1'b0;
      ring_offset     <= '0;
      ring_count      <= '0;
    end else if (status_update) begin
      {ring_loaded, ring_line_valid, ring_offset, ring_count} <= status_hold;
    end
  end

endmodule
