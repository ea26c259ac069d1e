// ===========================================================================
// split_frame_tb.sv    Ring input frame bit under a main reset
// ===========================================================================

module split_frame_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD  = 10.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime FALL_STEP   = 0.25;
  localparam realtime LEAD_STEP   = 0.25;
  localparam int      FALLS       = 640;
  localparam int      RECEIVERS   = 5;

  // Write to THRESHOLD, hop count 1
  localparam logic [7:0] HEADER = 8'h90;
  localparam logic [7:0] DATA   = 8'h5a;

  // Lane 0 registers that decode ring_in_frame
  localparam int DATA_PHASE     = 0;
  localparam int ADDRESSED      = 1;
  localparam int WRITE_FRAME    = 2;
  localparam int RING_OUT_FRAME = 3;
  localparam int RING_OUT_DATA  = 4;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        test_mode;
  logic        clk_rst_n;
  logic        clk_step_rst_n;
  logic        ring_in_clk_rst_n;
  logic        clk_link_rst_n;
  logic        ring_domain_rst_n;
  logic        ring_link_rst_n;
  logic        ring_send_rst_n;

  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  chain_out_data;
  logic        chain_out_frame;
  logic [7:0]  chain_in_data;
  logic        chain_in_frame;
  logic        commit;
  logic        running;
  logic        all_ready;
  logic        apply_pending;
  logic [15:0] last_line;
  logic [7:0]  rejected;

  logic        frame_taken [2][RECEIVERS];
  logic [7:0]  data_taken  [2][RECEIVERS];

  int          fall_index;
  realtime     fall_before_take;
  bit          split_seen  [2];
  bit          header_seen [2];
  int          split_count [2];
  int          handled     [2];
  int          dropped     [2];

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Ports are joined by name so that the bench follows whichever reset
  // outputs and inputs the two modules have.
  top_reset u_reset (.*);

  top_ring_stop u_ring_stop (
    .ring_rst_n (ring_domain_rst_n),
    .*
  );

  assign test_mode      = 1'b0;
  assign chain_in_data  = 8'h00;
  assign chain_in_frame = 1'b0;
  assign running        = 1'b0;
  assign all_ready      = 1'b0;
  assign apply_pending  = 1'b0;
  assign last_line      = '0;
  assign rejected       = '0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    #3.3;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Receivers of lane 0
  // ---------------------------------------------------------------------------

  // Each receiver clock leads ring_clk by up to 1 ns and never lags it.
  // Without delays a register clocked after ring_clk would take the bit
  // that ring_clk launched on the same edge, which a real register with its
  // hold time met never does. Order 0 gives data_phase the edge of ring_clk
  // and ring_out_data the earliest edge, and order 1 the reverse.
  for (genvar order = 0; order < 2; order++) begin : g_order
    for (genvar index = 0; index < RECEIVERS; index++) begin : g_receiver
      localparam int      RANK = (order == 0) ? index : RECEIVERS - 1 - index;
      localparam realtime LEAD = LEAD_STEP * RANK;

      logic       clock;
      logic       frame;
      logic [7:0] data;

      if (RANK == 0) begin : g_on_edge
        assign clock = ring_clk;
      end else begin : g_early
        initial begin
          clock = 1'b0;
          #(RING_PERIOD / 2 - LEAD);
          forever begin
            clock = 1'b1;
            #(RING_PERIOD / 2);
            clock = 1'b0;
            #(RING_PERIOD / 2);
          end
        end
      end

      always @(posedge clock) begin
        frame <= chain_out_frame;
        data  <= chain_out_data;
      end

      assign frame_taken[order][index] = frame;
      assign data_taken[order][index]  = data;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle check
  // ---------------------------------------------------------------------------

  function automatic string receiver_name(int index);
    case (index)
      DATA_PHASE:     return "data_phase";
      ADDRESSED:      return "addressed";
      WRITE_FRAME:    return "write_frame";
      RING_OUT_FRAME: return "ring_out_frame";
      default:        return "ring_out_data";
    endcase
  endfunction

  function automatic string taken_bits(int order);
    string text;
    text = "";
    for (int index = 0; index < RECEIVERS; index++) begin
      text = {text, $sformatf(" %s %0d", receiver_name(index), frame_taken[order][index])};
    end
    return text;
  endfunction

  // The byte that lane 0 passes on when its stop was idle before the header
  function automatic string forwarded(int order);
    logic [7:0] data;
    data = frame_taken[order][RING_OUT_DATA] ? {HEADER[7], HEADER[6:4] - 3'd1, HEADER[3:0]} : HEADER;
    return $sformatf("lane 0 forwards frame %0d byte 0x%02h",
                     frame_taken[order][RING_OUT_FRAME], data);
  endfunction

  // Every receiver has taken this cycle's bit a quarter period after the
  // edge, and the next early edge is more than half a period away.
  always @(posedge ring_clk) begin
    #(RING_PERIOD / 4);
    for (int order = 0; order < 2; order++) begin
      bit same;
      same = 1'b1;
      for (int index = 1; index < RECEIVERS; index++) begin
        if (frame_taken[order][index] !== frame_taken[order][0]
            || data_taken[order][index] !== data_taken[order][0]) begin
          same = 1'b0;
        end
      end
      if (!same && !split_seen[order]) begin
        split_seen[order] = 1'b1;
        $display("SPLIT frame order %0d: rst_n fell %.3f ns before the edge that takes the header,%s, %s",
                 order, fall_before_take, taken_bits(order), forwarded(order));
      end
      if (same && frame_taken[order][0] === 1'b1 && data_taken[order][0] === HEADER) begin
        header_seen[order] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  // One fall: both resets from a clean start, then a write to THRESHOLD of
  // lane 1 with rst_n falling FALL_STEP * (index + 0.5) after the edge one
  // cycle before the header is driven. The falls cover the two ring cycles
  // before the header enters the ring input register, the cycle in which it
  // stands there and the cycle after it.
  task automatic run_fall(int index);
    realtime fall;

    @(posedge ring_clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    fall             = FALL_STEP * (index + 0.5);
    fall_before_take = 3 * RING_PERIOD - fall;
    for (int order = 0; order < 2; order++) begin
      split_seen[order]  = 1'b0;
      header_seen[order] = 1'b0;
    end
    fork
      begin
        #(fall);
        rst_n = 1'b0;
      end
    join_none

    // Host bytes change 1 ns after the edge
    @(posedge ring_clk);
    #1;
    ring_in_frame = 1'b1;
    ring_in_data  = HEADER;
    @(posedge ring_clk);
    #1;
    ring_in_frame = 1'b0;
    ring_in_data  = DATA;
    @(posedge ring_clk);
    #1;
    ring_in_data  = 8'h00;
    repeat (12) @(posedge ring_clk);

    for (int order = 0; order < 2; order++) begin
      if (split_seen[order]) begin
        split_count[order]++;
      end else if (header_seen[order]) begin
        handled[order]++;
      end else begin
        dropped[order]++;
      end
    end
  endtask

  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
    for (int order = 0; order < 2; order++) begin
      split_count[order] = 0;
      handled[order]     = 0;
      dropped[order]     = 0;
    end

    for (fall_index = 0; fall_index < FALLS; fall_index++) begin
      run_fall(fall_index);
    end

    // Verdict
    if (split_count[0] + split_count[1] > 0) begin
      $display("RESET-SPLIT FAIL frame: split at %0d of %0d falls (order 0 %0d, order 1 %0d), handled whole %0d, dropped whole %0d",
               split_count[0] + split_count[1], 2 * FALLS, split_count[0], split_count[1],
               handled[0] + handled[1], dropped[0] + dropped[1]);
      $fatal(1, "frame bit split");
    end
    for (int order = 0; order < 2; order++) begin
      if (handled[order] == 0 || dropped[order] == 0) begin
        $display("RESET-SPLIT FAIL frame: order %0d handled the header whole at %0d falls and dropped it at %0d, expected both",
                 order, handled[order], dropped[order]);
        $fatal(1, "sweep missed an outcome");
      end
    end
    $display("RESET-SPLIT PASS frame: %0d falls in each of 2 orders, none split, handled whole at %0d and %0d, dropped whole at %0d and %0d",
             FALLS, handled[0], handled[1], dropped[0], dropped[1]);
    $finish;
  end

endmodule
