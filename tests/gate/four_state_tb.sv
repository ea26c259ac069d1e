// ===========================================================================
// four_state_tb.sv    Unknown control outputs of twc_top after reset
// ===========================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF    = 5.0;
  localparam real RING_HALF   = 20.0;
  localparam real RING_PHASE  = 3.0;
  localparam real RESET_START = 37.0;
  localparam real RESET_NS    = 160.0;
  localparam int  RUN_CYCLES  = 5000;
  localparam int  CONTROLS    = 10;

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;

  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [3:0]  scan_out;
  wire  [63:0] dm_data;
  wire         dm_valid;
  wire         dm_sol;
  wire  [31:0] sum_data;
  wire         sum_valid;
  wire         sum_sol;

  // Functional mode with every stream idle
  twc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .cap_data       (64'd0),
    .cap_valid      (1'b0),
    .cap_sol        (1'b0),
    .ref_data       (64'd0),
    .ref_valid      (1'b0),
    .ref_sol        (1'b0),
    .dm_data        (dm_data),
    .dm_valid       (dm_valid),
    .dm_sol         (dm_sol),
    .sum_data       (sum_data),
    .sum_valid      (sum_valid),
    .sum_sol        (sum_sol)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  // ring_clk is offset from clk, so no ring edge meets a sample point.

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // -------------------------------------------------------------------------
  // Control outputs
  // -------------------------------------------------------------------------

  wire [CONTROLS-1:0] controls = {scan_out, ring_out_frame, sum_sol, sum_valid, dm_sol,
                                  dm_valid};

  function automatic string control_name(int index);
    case (index)
      0:       return "dm_valid";
      1:       return "dm_sol";
      2:       return "sum_valid";
      3:       return "sum_sol";
      4:       return "ring_out_frame";
      default: return $sformatf("scan_out[%0d]", index - 5);
    endcase
  endfunction

  int  samples = 0;
  int  unknown = 0;
  bit  checking = 1'b0;
  bit  reported [CONTROLS];

  // Sampled mid-cycle, once the resets have been released
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("UNKNOWN %s is %b at %0.1f ns", control_name(index), controls[index],
                     $realtime);
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Reset and run
  // -------------------------------------------------------------------------
  // Both resets are asserted and released off the clock edges, and held
  // for the specification's minimum length.

  initial begin
    #(RESET_START);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    $display("FOUR-STATE DONE samples %0d unknown %0d released %0.1f ns end %0.1f ns",
             samples, unknown, RESET_START + RESET_NS, $realtime);
    $finish;
  end

endmodule
