// ===========================================================================
// twc_top.sv    Hebei-TWC top level with four lanes
// ===========================================================================

module twc_top #(
  parameter int WINDOW = twc_pkg::WINDOW
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [63:0] cap_data,
  input  logic        cap_valid,
  input  logic        cap_sol,
  input  logic [63:0] ref_data,
  input  logic        ref_valid,
  input  logic        ref_sol,
  output logic [63:0] dm_data,
  output logic        dm_valid,
  output logic        dm_sol,
  output logic [31:0] sum_data,
  output logic        sum_valid,
  output logic        sum_sol
);

  logic             clk_rst_n;
  logic             clk_step_rst_n;
  logic             ring_in_clk_rst_n;
  logic             clk_link_rst_n;
  logic             ring_domain_rst_n;
  logic             ring_link_rst_n;
  logic             ring_send_rst_n;

  logic [63:0]      capture_data;
  logic             capture_valid;
  logic             capture_sol;
  logic [63:0]      reference_data;
  logic             reference_valid;
  logic             reference_sol;
  logic [3:0][7:0]  reference_prev;
  logic [3:0][7:0]  reference_next;

  logic             line_start;
  logic [7:0]       line_number;
  logic             line_apply;
  logic             line_compare;
  logic [15:0]      compare_line;
  logic             compare_line_valid;
  logic             commit;
  logic             running;
  logic             all_ready;
  logic             apply_pending;
  logic [15:0]      last_line;
  logic [7:0]       rejected;

  logic [3:0][71:0] forward_group;
  wire  [3:0][71:0] lane_input;
  wire  [3:0][35:0] lane_output;
  wire  [3:0][35:0] return_group;

  logic [63:0]      map_data;
  logic             map_valid;
  logic             map_sol;
  logic [3:0]       result_valid;
  logic [3:0]       result_line_valid;
  logic [3:0][3:0]  result_offset;
  logic [3:0][10:0] result_count;
  logic [3:0]       lanes_ready;
  logic [31:0]      summary_data;
  logic             summary_valid;
  logic             summary_sol;

  wire  [4:0][7:0]  ring_data;
  wire  [4:0]       ring_frame;
  wire  [2:0][3:0]  scan_chain;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  top_reset u_reset (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .clk_rst_n          (clk_rst_n),
    .clk_step_rst_n     (clk_step_rst_n),
    .ring_in_clk_rst_n  (ring_in_clk_rst_n),
    .clk_link_rst_n     (clk_link_rst_n),
    .ring_domain_rst_n  (ring_domain_rst_n),
    .ring_link_rst_n    (ring_link_rst_n),
    .ring_send_rst_n    (ring_send_rst_n)
  );

  // ---------------------------------------------------------------------------
  // South edge
  // ---------------------------------------------------------------------------

  top_edge u_edge (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .cap_data        (cap_data),
    .cap_valid       (cap_valid),
    .cap_sol         (cap_sol),
    .ref_data        (ref_data),
    .ref_valid       (ref_valid),
    .ref_sol         (ref_sol),
    .dm_data         (dm_data),
    .dm_valid        (dm_valid),
    .dm_sol          (dm_sol),
    .sum_data        (sum_data),
    .sum_valid       (sum_valid),
    .sum_sol         (sum_sol),
    .capture_data    (capture_data),
    .capture_valid   (capture_valid),
    .capture_sol     (capture_sol),
    .reference_data  (reference_data),
    .reference_valid (reference_valid),
    .reference_sol   (reference_sol),
    .reference_prev  (reference_prev),
    .reference_next  (reference_next),
    .map_data        (map_data),
    .map_valid       (map_valid),
    .map_sol         (map_sol),
    .summary_data    (summary_data),
    .summary_valid   (summary_valid),
    .summary_sol     (summary_sol)
  );

  // ---------------------------------------------------------------------------
  // Line timer
  // ---------------------------------------------------------------------------

  top_line_timer #(
    .WINDOW (WINDOW)
  ) u_line_timer (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .link_rst_n         (clk_link_rst_n),
    .scan_en            (scan_en),
    .capture_valid      (capture_valid),
    .capture_sol        (capture_sol),
    .lanes_ready        (lanes_ready),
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

  // ---------------------------------------------------------------------------
  // Lane input groups
  // ---------------------------------------------------------------------------

  // Packed in the order of the lanes' forward pass
  for (genvar tap = 0; tap < 4; tap++) begin : g_forward
    assign forward_group[tap] = {compare_line_valid, compare_line[7:0], line_compare, line_apply,
                                 line_number, line_start, reference_next[tap], reference_prev[tap],
                                 reference_sol, reference_valid, reference_data[16*tap +: 16],
                                 capture_sol, capture_valid, capture_data[16*tap +: 16]};
  end

  // ---------------------------------------------------------------------------
  // Near-lane stations
  // ---------------------------------------------------------------------------

  top_station u_station0 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .forward_in  (forward_group[0]),
    .forward_out (lane_input[0]),
    .return_in   (lane_output[0]),
    .return_out  (return_group[0])
  );

  top_station u_station1 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .forward_in  (forward_group[1]),
    .forward_out (lane_input[1]),
    .return_in   (lane_output[1]),
    .return_out  (return_group[1])
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Lanes 2 and 3 reach the band through the pass registers of lanes 0 and 1

  twc_lane u_lane0 (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_chain[0]),
    .ring_in_data           (ring_data[0]),
    .ring_in_frame          (ring_frame[0]),
    .ring_out_data          (ring_data[1]),
    .ring_out_frame         (ring_frame[1]),
    .in_cap_data            (lane_input[0][15:0]),
    .in_cap_valid           (lane_input[0][16]),
    .in_cap_sol             (lane_input[0][17]),
    .in_ref_data            (lane_input[0][33:18]),
    .in_ref_valid           (lane_input[0][34]),
    .in_ref_sol             (lane_input[0][35]),
    .in_ref_prev            (lane_input[0][43:36]),
    .in_ref_next            (lane_input[0][51:44]),
    .in_line_start          (lane_input[0][52]),
    .in_line_number         (lane_input[0][60:53]),
    .in_line_apply          (lane_input[0][61]),
    .in_line_compare        (lane_input[0][62]),
    .in_line_compare_number (lane_input[0][70:63]),
    .in_line_compare_valid  (lane_input[0][71]),
    .out_dm_data            (lane_output[0][15:0]),
    .out_dm_valid           (lane_output[0][16]),
    .out_dm_sol             (lane_output[0][17]),
    .out_res_valid          (lane_output[0][18]),
    .out_res_line_valid     (lane_output[0][19]),
    .out_res_offset         (lane_output[0][23:20]),
    .out_res_count          (lane_output[0][34:24]),
    .out_res_ready          (lane_output[0][35]),
    .thru_fwd_in            (forward_group[2]),
    .thru_fwd_out           (lane_input[2]),
    .thru_ret_in            (lane_output[2]),
    .thru_ret_out           (return_group[2])
  );

  twc_lane u_lane1 (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[0]),
    .scan_out               (scan_chain[1]),
    .ring_in_data           (ring_data[1]),
    .ring_in_frame          (ring_frame[1]),
    .ring_out_data          (ring_data[2]),
    .ring_out_frame         (ring_frame[2]),
    .in_cap_data            (lane_input[1][15:0]),
    .in_cap_valid           (lane_input[1][16]),
    .in_cap_sol             (lane_input[1][17]),
    .in_ref_data            (lane_input[1][33:18]),
    .in_ref_valid           (lane_input[1][34]),
    .in_ref_sol             (lane_input[1][35]),
    .in_ref_prev            (lane_input[1][43:36]),
    .in_ref_next            (lane_input[1][51:44]),
    .in_line_start          (lane_input[1][52]),
    .in_line_number         (lane_input[1][60:53]),
    .in_line_apply          (lane_input[1][61]),
    .in_line_compare        (lane_input[1][62]),
    .in_line_compare_number (lane_input[1][70:63]),
    .in_line_compare_valid  (lane_input[1][71]),
    .out_dm_data            (lane_output[1][15:0]),
    .out_dm_valid           (lane_output[1][16]),
    .out_dm_sol             (lane_output[1][17]),
    .out_res_valid          (lane_output[1][18]),
    .out_res_line_valid     (lane_output[1][19]),
    .out_res_offset         (lane_output[1][23:20]),
    .out_res_count          (lane_output[1][34:24]),
    .out_res_ready          (lane_output[1][35]),
    .thru_fwd_in            (forward_group[3]),
    .thru_fwd_out           (lane_input[3]),
    .thru_ret_in            (lane_output[3]),
    .thru_ret_out           (return_group[3])
  );

  twc_lane u_lane2 (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[1]),
    .scan_out               (scan_chain[2]),
    .ring_in_data           (ring_data[2]),
    .ring_in_frame          (ring_frame[2]),
    .ring_out_data          (ring_data[3]),
    .ring_out_frame         (ring_frame[3]),
    .in_cap_data            (lane_input[2][15:0]),
    .in_cap_valid           (lane_input[2][16]),
    .in_cap_sol             (lane_input[2][17]),
    .in_ref_data            (lane_input[2][33:18]),
    .in_ref_valid           (lane_input[2][34]),
    .in_ref_sol             (lane_input[2][35]),
    .in_ref_prev            (lane_input[2][43:36]),
    .in_ref_next            (lane_input[2][51:44]),
    .in_line_start          (lane_input[2][52]),
    .in_line_number         (lane_input[2][60:53]),
    .in_line_apply          (lane_input[2][61]),
    .in_line_compare        (lane_input[2][62]),
    .in_line_compare_number (lane_input[2][70:63]),
    .in_line_compare_valid  (lane_input[2][71]),
    .out_dm_data            (lane_output[2][15:0]),
    .out_dm_valid           (lane_output[2][16]),
    .out_dm_sol             (lane_output[2][17]),
    .out_res_valid          (lane_output[2][18]),
    .out_res_line_valid     (lane_output[2][19]),
    .out_res_offset         (lane_output[2][23:20]),
    .out_res_count          (lane_output[2][34:24]),
    .out_res_ready          (lane_output[2][35]),
    .thru_fwd_in            (72'd0),
    .thru_fwd_out           (),
    .thru_ret_in            (36'd0),
    .thru_ret_out           ()
  );

  twc_lane u_lane3 (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_chain[2]),
    .scan_out               (scan_out),
    .ring_in_data           (ring_data[3]),
    .ring_in_frame          (ring_frame[3]),
    .ring_out_data          (ring_data[4]),
    .ring_out_frame         (ring_frame[4]),
    .in_cap_data            (lane_input[3][15:0]),
    .in_cap_valid           (lane_input[3][16]),
    .in_cap_sol             (lane_input[3][17]),
    .in_ref_data            (lane_input[3][33:18]),
    .in_ref_valid           (lane_input[3][34]),
    .in_ref_sol             (lane_input[3][35]),
    .in_ref_prev            (lane_input[3][43:36]),
    .in_ref_next            (lane_input[3][51:44]),
    .in_line_start          (lane_input[3][52]),
    .in_line_number         (lane_input[3][60:53]),
    .in_line_apply          (lane_input[3][61]),
    .in_line_compare        (lane_input[3][62]),
    .in_line_compare_number (lane_input[3][70:63]),
    .in_line_compare_valid  (lane_input[3][71]),
    .out_dm_data            (lane_output[3][15:0]),
    .out_dm_valid           (lane_output[3][16]),
    .out_dm_sol             (lane_output[3][17]),
    .out_res_valid          (lane_output[3][18]),
    .out_res_line_valid     (lane_output[3][19]),
    .out_res_offset         (lane_output[3][23:20]),
    .out_res_count          (lane_output[3][34:24]),
    .out_res_ready          (lane_output[3][35]),
    .thru_fwd_in            (72'd0),
    .thru_fwd_out           (),
    .thru_ret_in            (36'd0),
    .thru_ret_out           ()
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  top_merge u_merge (
    .return_group      (return_group),
    .map_data          (map_data),
    .map_valid         (map_valid),
    .map_sol           (map_sol),
    .result_valid      (result_valid),
    .result_line_valid (result_line_valid),
    .result_offset     (result_offset),
    .result_count      (result_count),
    .lanes_ready       (lanes_ready)
  );

  top_summary u_summary (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .map_sol            (map_sol),
    .result_valid       (result_valid),
    .result_line_valid  (result_line_valid),
    .result_offset      (result_offset),
    .result_count       (result_count),
    .compare_line       (compare_line),
    .compare_line_valid (compare_line_valid),
    .summary_data       (summary_data),
    .summary_valid      (summary_valid),
    .summary_sol        (summary_sol)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  top_ring_stop u_ring_stop (
    .ring_clk        (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .ring_link_rst_n   (ring_link_rst_n),
    .ring_send_rst_n   (ring_send_rst_n),
    .clk               (clk),
    .clk_step_rst_n    (clk_step_rst_n),
    .ring_in_clk_rst_n (ring_in_clk_rst_n),
    .clk_link_rst_n    (clk_link_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .chain_out_data  (ring_data[0]),
    .chain_out_frame (ring_frame[0]),
    .chain_in_data   (ring_data[4]),
    .chain_in_frame  (ring_frame[4]),
    .commit          (commit),
    .running         (running),
    .all_ready       (all_ready),
    .apply_pending   (apply_pending),
    .last_line       (last_line),
    .rejected        (rejected)
  );

endmodule
