// ===========================================================================
// scan_shift_tb.sv    Shift-mode testbench for a stitched netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 4;
  localparam int  RING_CHAIN  = 3;
  localparam int  MAX_SHIFTS  = 32768;
  localparam int  MARGIN      = 16;
  localparam real HALF_PERIOD = 20.0;

  logic              clk        = 1'b0;
  logic              ring_clk   = 1'b0;
  logic              rst_n      = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              test_mode  = 1'b1;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  int                    length [CHAINS];
  int                    shifts [CHAINS];
  logic [30:0]           lfsr   [CHAINS];
  logic [MAX_SHIFTS-1:0] driven   [CHAINS];
  logic [MAX_SHIFTS-1:0] observed [CHAINS];

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  // Functional inputs are held at 0, and outputs other than scan_out are
  // left open.

`ifdef GATE_TOP
  twc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cap_data       (64'd0),
    .cap_valid      (1'b0),
    .cap_sol        (1'b0),
    .ref_data       (64'd0),
    .ref_valid      (1'b0),
    .ref_sol        (1'b0),
    .dm_data        (),
    .dm_valid       (),
    .dm_sol         (),
    .sum_data       (),
    .sum_valid      (),
    .sum_sol        ()
  );
`else
  twc_lane dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .ring_in_data           (8'd0),
    .ring_in_frame          (1'b0),
    .ring_out_data          (),
    .ring_out_frame         (),
    .in_cap_data            (16'd0),
    .in_cap_valid           (1'b0),
    .in_cap_sol             (1'b0),
    .in_ref_data            (16'd0),
    .in_ref_valid           (1'b0),
    .in_ref_sol             (1'b0),
    .in_ref_prev            (8'd0),
    .in_ref_next            (8'd0),
    .in_line_start          (1'b0),
    .in_line_number         (8'd0),
    .in_line_apply          (1'b0),
    .in_line_compare        (1'b0),
    .in_line_compare_number (8'd0),
    .in_line_compare_valid  (1'b0),
    .out_dm_data            (),
    .out_dm_valid           (),
    .out_dm_sol             (),
    .out_res_valid          (),
    .out_res_line_valid     (),
    .out_res_offset         (),
    .out_res_count          (),
    .out_res_ready          (),
    .thru_fwd_in            (72'd0),
    .thru_fwd_out           (),
    .thru_ret_in            (36'd0),
    .thru_ret_out           ()
  );
`endif

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------
  // scan_out is sampled before each rising edge, so observed[k] is the bit
  // that left the chain after k shifts. Only the named clock pulses, so a
  // chain that strays into the other domain loses its pattern.

  function automatic bit on_ring_clock(int chain);
    return chain == RING_CHAIN;
  endfunction

  task automatic shift_phase(bit ring, int count);
    for (int k = 0; k < count; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring_clock(chain) != ring || k >= shifts[chain]) continue;
        observed[chain][k] = scan_out[chain];
        driven[chain][k]   = lfsr[chain][30];
        scan_in[chain]     = lfsr[chain][30];
        lfsr[chain]        = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      #(HALF_PERIOD);
      if (ring) ring_clk = 1'b1;
      else      clk      = 1'b1;
      #(HALF_PERIOD);
      ring_clk = 1'b0;
      clk      = 1'b0;
    end
  endtask

  task automatic print_stream(string kind, int chain, logic [MAX_SHIFTS-1:0] bits);
    $write("%s %0d ", kind, chain);
    for (int k = 0; k < shifts[chain]; k++) begin
      $write("%b", bits[k]);
    end
    $write("\n");
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    int clk_shifts;
    int value;

    clk_shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SHIFT ERROR no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      // Each chain is filled and then emptied again, so length + MARGIN
      // pattern bits come back.
      shifts[chain] = 2 * length[chain] + MARGIN;
      if (shifts[chain] > MAX_SHIFTS) begin
        $display("SHIFT ERROR chain %0d needs %0d shifts, over %0d", chain, shifts[chain],
                 MAX_SHIFTS);
        $finish;
      end
      if (!on_ring_clock(chain) && shifts[chain] > clk_shifts) begin
        clk_shifts = shifts[chain];
      end
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h0ABCDEF;
    end

    // clk chains run to the longest of them
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!on_ring_clock(chain)) begin
        shifts[chain] = clk_shifts;
      end
    end

    #(HALF_PERIOD);
    shift_phase(1'b0, clk_shifts);
    shift_phase(1'b1, shifts[RING_CHAIN]);

    for (int chain = 0; chain < CHAINS; chain++) begin
      print_stream("IN", chain, driven[chain]);
      print_stream("OUT", chain, observed[chain]);
    end
    $display("SHIFT DONE at %0d ns", $time);
    $finish;
  end

endmodule
