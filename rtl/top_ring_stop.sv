// ===========================================================================
// top_ring_stop.sv    Ring input register and the top's ring stop
// ===========================================================================

module top_ring_stop (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_link_rst_n,
  input  logic        ring_send_rst_n,
  input  logic        clk,
  input  logic        clk_step_rst_n,
  input  logic        ring_in_clk_rst_n,
  input  logic        clk_link_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [7:0]  chain_out_data,
  output logic        chain_out_frame,
  input  logic [7:0]  chain_in_data,
  input  logic        chain_in_frame,

  output logic        commit,
  input  logic        running,
  input  logic        all_ready,
  input  logic        apply_pending,
  input  logic [15:0] last_line,
  input  logic [7:0]  rejected
);

  localparam logic [3:0] CONTROL   = 4'd0;
  localparam logic [3:0] LINE_LOW  = 4'd1;
  localparam logic [3:0] LINE_HIGH = 4'd2;
  localparam logic [3:0] REJECTED  = 4'd3;

  logic        data_phase;
  logic        status_phase;
  logic        addressed;
  logic        write_frame;
  logic [3:0]  address;
  logic [7:0]  read_value;
  logic        commit_write;

  logic        commit_request;
  logic        commit_toggle;
  logic        commit_done;
  logic        commit_busy;
  logic        commit_seen;
  logic        commit_ack;

  logic        status_toggle;
  logic        status_done;
  logic        status_seen;
  logic        status_ack;
  logic        status_sample;
  logic [26:0] status_delay [3];
  logic [26:0] status_hold;
  logic        ring_running;
  logic        ring_all_ready;
  logic        ring_apply_pending;
  logic [7:0]  ring_line_low;
  logic [7:0]  ring_line_high;
  logic [7:0]  ring_rejected;

  // ---------------------------------------------------------------------------
  // Ring input register
  // ---------------------------------------------------------------------------

  // The frame bit is held low while either reset is active, so a frame that
  // enters then is dropped before it reaches a lane. The main reset clears
  // it in step with ring_clk, because lane 0's stop is outside that reset.
  always_ff @(posedge ring_clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      chain_out_frame <= 1'b0;
    end else begin
      chain_out_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    chain_out_data <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Node 4 stop
  // ---------------------------------------------------------------------------

  // Frame position
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data_phase   <= 1'b0;
      status_phase <= 1'b0;
      addressed    <= 1'b0;
    end else begin
      data_phase   <= chain_in_frame;
      status_phase <= data_phase & ~chain_in_frame;
      if (chain_in_frame) begin
        addressed <= (chain_in_data[6:4] == 3'd0);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (chain_in_frame) begin
      write_frame <= chain_in_data[7];
      address     <= chain_in_data[3:0];
    end
  end

  // Register read
  always_comb begin
    case (address)
      CONTROL:   read_value = {5'd0, ring_running, ring_all_ready,
                               commit_request | commit_busy | ring_apply_pending};
      LINE_LOW:  read_value = ring_line_low;
      LINE_HIGH: read_value = ring_line_high;
      REJECTED:  read_value = ring_rejected;
      default:   read_value = 8'd0;
    endcase
  end

  // Output byte
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_frame <= chain_in_frame;
      if (chain_in_frame) begin
        ring_out_data <= {chain_in_data[7], chain_in_data[6:4] - 3'd1, chain_in_data[3:0]};
      end else if (data_phase && addressed && !write_frame) begin
        ring_out_data <= read_value;
      end else if (status_phase && addressed) begin
        ring_out_data <= chain_in_data | 8'h01;
      end else begin
        ring_out_data <= chain_in_data;
      end
    end
  end

  assign commit_write = data_phase & ~chain_in_frame & addressed & write_frame
                      & (address == CONTROL) & chain_in_data[0];

  // ---------------------------------------------------------------------------
  // Commit handshake, ring side
  // ---------------------------------------------------------------------------

  // A commit written while the previous one is still in transfer waits in
  // commit_request and follows it. The ring reset clears this side in step
  // with ring_clk, after the clk side is held, so it raises no commit.
  assign commit_busy = commit_toggle ^ commit_done;

  always_ff @(posedge ring_clk or negedge ring_send_rst_n) begin
    if (!ring_send_rst_n) begin
      commit_request <= 1'b0;
      commit_toggle  <= 1'b0;
    end else if (commit_request && !commit_busy) begin
      commit_request <= commit_write;
      commit_toggle  <= ~commit_toggle;
    end else begin
      commit_request <= commit_request | commit_write;
    end
  end

  twc_sync u_commit_done (
    .clk   (ring_clk),
    .rst_n (ring_send_rst_n),
    .d     (commit_ack),
    .q     (commit_done)
  );

  // ---------------------------------------------------------------------------
  // Commit handshake, clk side
  // ---------------------------------------------------------------------------

  twc_sync u_commit_seen (
    .clk   (clk),
    .rst_n (clk_link_rst_n),
    .d     (commit_toggle),
    .q     (commit_seen)
  );

  always_ff @(posedge clk or negedge clk_link_rst_n) begin
    if (!clk_link_rst_n) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_seen;
    end
  end

  assign commit = commit_seen ^ commit_ack;

  // ---------------------------------------------------------------------------
  // Status handshake, clk side
  // ---------------------------------------------------------------------------

  // A new sample is taken as soon as the ring side has acknowledged the
  // previous one, so the status is refreshed continuously. The main reset
  // only stops new samples, in step with clk, and the three delay stages keep
  // a sample taken while that reset clears the sources out of the word.
  always_ff @(posedge clk) begin
    status_delay[0] <= {running, all_ready, apply_pending, last_line, rejected};
    status_delay[1] <= status_delay[0];
    status_delay[2] <= status_delay[1];
  end

  twc_sync u_status_done (
    .clk   (clk),
    .rst_n (ring_in_clk_rst_n),
    .d     (status_ack),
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

  always_ff @(posedge clk) begin
    if (status_sample) begin
      status_hold <= status_delay[2];
    end
  end

  // ---------------------------------------------------------------------------
  // Status handshake, ring side
  // ---------------------------------------------------------------------------

  twc_sync u_status_seen (
    .clk   (ring_clk),
    .rst_n (ring_link_rst_n),
    .d     (status_toggle),
    .q     (status_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      status_ack         <= 1'b0;
      ring_running       <= 1'b0;
      ring_all_ready     <= 1'b0;
      ring_apply_pending <= 1'b0;
    end else begin
      status_ack <= status_seen;
      if (status_seen != status_ack) begin
        ring_running       <= status_hold[26];
        ring_all_ready     <= status_hold[25];
        ring_apply_pending <= status_hold[24];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_seen != status_ack) begin
      ring_line_high <= status_hold[23:16];
      ring_line_low  <= status_hold[15:8];
      ring_rejected  <= status_hold[7:0];
    end
  end

endmodule
