// ============================================================================
// twc_lane_tb.sv    Port timing bench of one twc_lane
// ============================================================================

`timescale 1ns/1ps

module twc_lane_tb;

  // --------------------------------------------------------------------------
  // Timing of the run
  // --------------------------------------------------------------------------

  localparam int RESET_CYCLES   = 20;
  localparam int READY_LIMIT    = 200;
  localparam int LINE_FIRST     = 300;
  localparam int BEATS          = 512;
  localparam int COMPARE_DELAY  = 4968;
  localparam int COMPARE_LEAD   = 32;
  localparam int MAP_DELAY      = 7;
  localparam int TAIL           = 40;

  // Cycles in which a value is in the lane's input or output registers
  localparam int LINE_CYCLE     = LINE_FIRST + 1;
  localparam int COMPARE_CYCLE  = LINE_CYCLE + COMPARE_DELAY;
  localparam int MAP_FIRST      = COMPARE_CYCLE + COMPARE_LEAD + MAP_DELAY;
  localparam int MAP_LAST       = MAP_FIRST + BEATS - 1;
  localparam int RESULT_CYCLE   = MAP_LAST + 1;
  localparam int END_CYCLE      = RESULT_CYCLE + TAIL;

  int unsigned cycle = 0;

  task automatic fail(string reason);
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  real         period_ns = 10.0;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] in_cap_data = 16'd0;
  logic        in_cap_valid = 1'b0;
  logic        in_cap_sol = 1'b0;
  logic        in_line_start = 1'b0;
  logic        in_line_compare = 1'b0;
  wire  [3:0]  scan_out;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [15:0] out_dm_data;
  wire         out_dm_valid;
  wire         out_dm_sol;
  wire         out_res_valid;
  wire         out_res_line_valid;
  wire  [3:0]  out_res_offset;
  wire  [10:0] out_res_count;
  wire         out_res_ready;
  wire  [71:0] thru_fwd_out;
  wire  [35:0] thru_ret_out;

  twc_lane dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .scan_in                (4'd0),
    .scan_out               (scan_out),
    .ring_in_data           (8'd0),
    .ring_in_frame          (1'b0),
    .ring_out_data          (ring_out_data),
    .ring_out_frame         (ring_out_frame),
    .in_cap_data            (in_cap_data),
    .in_cap_valid           (in_cap_valid),
    .in_cap_sol             (in_cap_sol),
    .in_ref_data            (16'd0),
    .in_ref_valid           (1'b0),
    .in_ref_sol             (1'b0),
    .in_ref_prev            (8'd0),
    .in_ref_next            (8'd0),
    .in_line_start          (in_line_start),
    .in_line_number         (8'd0),
    .in_line_apply          (1'b0),
    .in_line_compare        (in_line_compare),
    .in_line_compare_number (8'd0),
    .in_line_compare_valid  (1'b0),
    .out_dm_data            (out_dm_data),
    .out_dm_valid           (out_dm_valid),
    .out_dm_sol             (out_dm_sol),
    .out_res_valid          (out_res_valid),
    .out_res_line_valid     (out_res_line_valid),
    .out_res_offset         (out_res_offset),
    .out_res_count          (out_res_count),
    .out_res_ready          (out_res_ready),
    .thru_fwd_in            (72'd0),
    .thru_fwd_out           (thru_fwd_out),
    .thru_ret_in            (36'd0),
    .thru_ret_out           (thru_ret_out)
  );

  // ring_clk as in the top-level bench: four clk periods, first edge at 1.75
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.75 * period_ns);
        forever begin
          ring_clk = ~ring_clk;
          #(2.0 * period_ns);
        end
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // One line start, line 0, then its compare announcement 4,968 cycles
  // later. The line is among the first eight, so the lane must send a
  // defect-map line of zero bytes and an invalid result.
  int capture_beat = -1;

  always @(negedge clk) begin
    if (int'(cycle) == RESET_CYCLES) begin
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
    end

    if (int'(cycle) == LINE_FIRST) capture_beat = 0;
    if (capture_beat >= 0 && capture_beat < BEATS) begin
      in_cap_valid  = 1'b1;
      in_cap_sol    = capture_beat == 0;
      in_line_start = capture_beat == 0;
      in_cap_data   = $urandom;
      capture_beat++;
    end else begin
      in_cap_valid  = 1'b0;
      in_cap_sol    = 1'b0;
      in_line_start = 1'b0;
      in_cap_data   = $urandom;
    end

    in_line_compare = int'(cycle) + 1 == COMPARE_CYCLE;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  int ready_cycle = -1;

  task automatic check_outputs();
    logic map_beat;
    map_beat = int'(cycle) >= MAP_FIRST && int'(cycle) <= MAP_LAST;

    if (out_dm_valid !== map_beat || out_dm_sol !== (int'(cycle) == MAP_FIRST))
      fail($sformatf("out_dm_valid %0b out_dm_sol %0b, expected %0b %0b (map beats %0d to %0d)",
                     out_dm_valid, out_dm_sol, map_beat, int'(cycle) == MAP_FIRST, MAP_FIRST, MAP_LAST));
    if (map_beat && out_dm_data !== 16'd0)
      fail($sformatf("out_dm_data %04h in a line that is not valid", out_dm_data));

    if (out_res_valid !== (int'(cycle) == RESULT_CYCLE))
      fail($sformatf("out_res_valid %0b, expected one pulse at cycle %0d", out_res_valid, RESULT_CYCLE));
    if (out_res_line_valid !== 1'b0 || out_res_offset !== 4'd0 || out_res_count !== 11'd0)
      fail($sformatf("line result %0b/%0d/%0d, expected not valid, offset 0, count 0",
                     out_res_line_valid, out_res_offset, out_res_count));

    if (ready_cycle < 0 && out_res_ready === 1'b1) ready_cycle = int'(cycle);
    if (ready_cycle >= 0 && out_res_ready !== 1'b1) fail("out_res_ready fell without a reset");
    if (ready_cycle < 0 && int'(cycle) > RESET_CYCLES + READY_LIMIT)
      fail($sformatf("out_res_ready not high %0d cycles after the resets", READY_LIMIT));
    if (ready_cycle < 0 && int'(cycle) >= LINE_FIRST)
      fail("settings not loaded at the first line start");
  endtask

  // Outputs are judged from shortly after the release of both resets
  always @(negedge clk) begin
    if (int'(cycle) >= RESET_CYCLES + 2) check_outputs();
    if (int'(cycle) == END_CYCLE) begin
      $display("lane ports: settings loaded at cycle %0d, map %0d to %0d, result at %0d",
               ready_cycle, MAP_FIRST, MAP_LAST, RESULT_CYCLE);
      $display("BENCH PASS");
      $finish;
    end
  end

  initial begin
    #(1ns);
    #((END_CYCLE + 1000) * period_ns);
    $display("BENCH FAIL cycle %0d: watchdog expired", cycle);
    $finish;
  end

endmodule
