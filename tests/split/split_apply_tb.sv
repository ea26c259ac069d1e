// ===========================================================================
// split_apply_tb.sv    Line apply bit under a ring reset
// ===========================================================================

module split_apply_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD  = 10.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime FALL_STEP   = 0.25;
  localparam realtime LEAD_STEP   = 0.3;
  localparam int      FALLS       = 160;
  localparam int      RECEIVERS   = 4;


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

  logic        capture_valid;
  logic        capture_sol;
  logic        commit;
  logic        line_start;
  logic [7:0]  line_number;
  logic        line_apply;
  logic        line_compare;
  logic [15:0] compare_line;
  logic        compare_line_valid;
  logic        running;
  logic        all_ready;
  logic        apply_pending;
  logic [15:0] last_line;
  logic [7:0]  rejected;

  logic        start_taken [2][RECEIVERS];
  logic        apply_taken [2][RECEIVERS];

  int          fall_index;
  realtime     fall_before_take;
  bit          split_seen  [2];
  bit          apply_seen  [2];
  int          split_count [2];
  int          applied     [2];
  int          cancelled   [2];

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Ports are joined by name so that the bench follows whichever reset
  // outputs top_reset has.
  top_reset u_reset (.*);

  top_line_timer u_line_timer (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .link_rst_n         (clk_link_rst_n),
    .scan_en            (1'b0),
    .capture_valid      (capture_valid),
    .capture_sol        (capture_sol),
    .lanes_ready        (4'hf),
    .commit             (commit),
    .line_start         (line_start),
    .line_number        (line_number),
    .line_apply         (line_apply),
    .line_compare       (line_compare),
    .compare_line       (compare_line),
    .compare_line_valid (compare_line_valid),
    .running            (running),
    .all_ready          (all_ready),
    .apply_pending      (apply_pending),
    .last_line          (last_line),
    .rejected           (rejected)
  );

  assign test_mode = 1'b0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Stations and pass registers
  // ---------------------------------------------------------------------------

  // Each receiver clock leads clk by up to 0.9 ns and never lags it. Without
  // delays a register clocked after clk would take the bit that clk launched
  // on the same edge, which a real register with its hold time met never
  // does. Order 0 gives station0 the edge of clk and lane1_pass the earliest
  // edge, and order 1 the reverse.
  for (genvar order = 0; order < 2; order++) begin : g_order
    for (genvar index = 0; index < RECEIVERS; index++) begin : g_receiver
      localparam int      RANK = (order == 0) ? index : RECEIVERS - 1 - index;
      localparam realtime LEAD = LEAD_STEP * RANK;

      logic clock;
      logic start;
      logic apply;

      if (RANK == 0) begin : g_on_edge
        assign clock = clk;
      end else begin : g_early
        initial begin
          clock = 1'b0;
          #(CLK_PERIOD / 2 - LEAD);
          forever begin
            clock = 1'b1;
            #(CLK_PERIOD / 2);
            clock = 1'b0;
            #(CLK_PERIOD / 2);
          end
        end
      end

      always @(posedge clock) begin
        start <= line_start;
        apply <= line_apply;
      end

      assign start_taken[order][index] = start;
      assign apply_taken[order][index] = apply;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle check
  // ---------------------------------------------------------------------------

  // Receiver n feeds lane n
  function automatic string receiver_name(int index);
    case (index)
      0:       return "station0";
      1:       return "station1";
      2:       return "lane0_pass";
      default: return "lane1_pass";
    endcase
  endfunction

  function automatic string taken_bits(int order);
    string text;
    text = "";
    for (int index = 0; index < RECEIVERS; index++) begin
      text = {text, $sformatf(" %s %0d", receiver_name(index), apply_taken[order][index])};
    end
    return text;
  endfunction

  function automatic string applying_lanes(int order);
    string text;
    text = "lanes applying:";
    for (int index = 0; index < RECEIVERS; index++) begin
      if (apply_taken[order][index]) begin
        text = {text, $sformatf(" %0d", index)};
      end
    end
    return text;
  endfunction

  // Every receiver has taken this cycle's bits a quarter period after the
  // edge, and the next early edge is more than half a period away.
  always @(posedge clk) begin
    #(CLK_PERIOD / 4);
    for (int order = 0; order < 2; order++) begin
      bit same;
      same = 1'b1;
      for (int index = 1; index < RECEIVERS; index++) begin
        if (apply_taken[order][index] !== apply_taken[order][0]
            || start_taken[order][index] !== start_taken[order][0]) begin
          same = 1'b0;
        end
      end
      if (!same && !split_seen[order]) begin
        split_seen[order] = 1'b1;
        $display("SPLIT apply order %0d: ring_rst_n fell %.3f ns before the edge that takes the line start,%s, %s",
                 order, fall_before_take, taken_bits(order), applying_lanes(order));
      end
      if (same && apply_taken[order][0] === 1'b1) begin
        apply_seen[order] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  // One fall: both resets from a clean start, a commit that reaches the line
  // timer with every lane ready, then a line start with ring_rst_n falling
  // FALL_STEP * (index + 0.5) after the edge two cycles before the start is
  // driven. The falls cover the two clk cycles before the line start, the
  // cycle in which it is high and the cycle after it.
  task automatic run_fall(int index);
    realtime fall;

    @(posedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Inputs change 1 ns after the edge
    #1;
    commit = 1'b1;
    @(posedge clk);
    #1;
    commit = 1'b0;
    repeat (4) @(posedge clk);
    if (!(running && all_ready && apply_pending)) begin
      $display("RESET-SPLIT FAIL apply: no commit pending before fall %0d (running %0d, all_ready %0d, apply_pending %0d)",
               index, running, all_ready, apply_pending);
      $fatal(1, "no commit pending");
    end

    fall             = FALL_STEP * (index + 0.5);
    fall_before_take = 3 * CLK_PERIOD - fall;
    for (int order = 0; order < 2; order++) begin
      split_seen[order] = 1'b0;
      apply_seen[order] = 1'b0;
    end
    fork
      begin
        #(fall);
        ring_rst_n = 1'b0;
      end
    join_none

    @(posedge clk);
    @(posedge clk);
    #1;
    capture_valid = 1'b1;
    capture_sol   = 1'b1;
    @(posedge clk);
    #1;
    capture_valid = 1'b0;
    capture_sol   = 1'b0;
    repeat (20) @(posedge clk);

    for (int order = 0; order < 2; order++) begin
      if (split_seen[order]) begin
        split_count[order]++;
      end else if (apply_seen[order]) begin
        applied[order]++;
      end else begin
        cancelled[order]++;
      end
    end
  endtask

  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    capture_valid = 1'b0;
    capture_sol   = 1'b0;
    commit        = 1'b0;
    for (int order = 0; order < 2; order++) begin
      split_count[order] = 0;
      applied[order]     = 0;
      cancelled[order]   = 0;
    end

    for (fall_index = 0; fall_index < FALLS; fall_index++) begin
      run_fall(fall_index);
    end

    // Verdict
    if (split_count[0] + split_count[1] > 0) begin
      $display("RESET-SPLIT FAIL apply: split at %0d of %0d falls (order 0 %0d, order 1 %0d), applied by every lane %0d, by none %0d",
               split_count[0] + split_count[1], 2 * FALLS, split_count[0], split_count[1],
               applied[0] + applied[1], cancelled[0] + cancelled[1]);
      $fatal(1, "apply bit split");
    end
    for (int order = 0; order < 2; order++) begin
      if (applied[order] == 0 || cancelled[order] == 0) begin
        $display("RESET-SPLIT FAIL apply: order %0d applied the commit in every lane at %0d falls and in none at %0d, expected both",
                 order, applied[order], cancelled[order]);
        $fatal(1, "sweep missed an outcome");
      end
    end
    $display("RESET-SPLIT PASS apply: %0d falls in each of 2 orders, none split, applied by every lane at %0d and %0d, by none at %0d and %0d",
             FALLS, applied[0], applied[1], cancelled[0], cancelled[1]);
    $finish;
  end

endmodule
