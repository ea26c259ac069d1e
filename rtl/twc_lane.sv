// ===========================================================================
// twc_lane.sv    Lane of one camera tap with its memories
// ===========================================================================

module twc_lane #(
  parameter int WINDOW = twc_pkg::WINDOW
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic [15:0] in_cap_data,
  input  logic        in_cap_valid,
  input  logic        in_cap_sol,
  input  logic [15:0] in_ref_data,
  input  logic        in_ref_valid,
  input  logic        in_ref_sol,
  input  logic [7:0]  in_ref_prev,
  input  logic [7:0]  in_ref_next,
  input  logic        in_line_start,
  input  logic [7:0]  in_line_number,
  input  logic        in_line_apply,
  input  logic        in_line_compare,
  input  logic [7:0]  in_line_compare_number,
  input  logic        in_line_compare_valid,

  output logic [15:0] out_dm_data,
  output logic        out_dm_valid,
  output logic        out_dm_sol,
  output logic        out_res_valid,
  output logic        out_res_line_valid,
  output logic [3:0]  out_res_offset,
  output logic [10:0] out_res_count,
  output logic        out_res_ready,

  input  logic [71:0] thru_fwd_in,
  output logic [71:0] thru_fwd_out,
  input  logic [35:0] thru_ret_in,
  output logic [35:0] thru_ret_out
);

  localparam int H     = (WINDOW - 1) / 2;
  localparam int LAG   = (WINDOW == 9) ? 1 : 0;
  localparam int DEPTH = (WINDOW == 9) ? 6 : 8;

  logic        clk_rst_n;
  logic        clk_step_rst_n;
  logic        ring_in_clk_rst_n;
  logic        clk_link_rst_n;
  logic        ring_domain_rst_n;
  logic        ring_step_rst_n;
  logic        main_in_ring_rst_n;
  logic        ring_link_rst_n;
  logic        ring_send_rst_n;

  logic        line_start;
  logic [7:0]  line_number;
  logic        line_apply;
  logic        line_compare;
  logic [7:0]  compare_number;
  logic        compare_valid;
  logic [7:0]  period_line;
  logic        period_open;

  logic        capture_take;
  logic [8:0]  capture_index;
  logic [15:0] capture_pixels;
  logic        capture_last;
  logic        capture_done;
  logic        capture_word_valid;
  logic [63:0] capture_word;
  logic [9:0]  capture_word_address;

  logic        reference_take;
  logic [8:0]  reference_index;
  logic [15:0] reference_pixels;
  logic        reference_complete;
  logic [7:0]  reference_line;
  logic [7:0]  edge_prev;
  logic [7:0]  edge_next;
  logic        reference_word_valid;
  logic [63:0] reference_word;
  logic [6:0]  reference_word_index;

  logic [11:0] capture_bins [64];
  logic        reference_bin_valid;
  logic [5:0]  reference_bin_index;
  logic [11:0] reference_bin;
  logic        signature_word_valid;
  logic [47:0] signature_word;
  logic [3:0]  signature_word_index;

  logic        frame_restart;
  logic        capture_read;
  logic [9:0]  capture_read_address;
  logic [63:0] capture_read_data;
  logic [1:0]  bank_read;
  logic [9:0]  bank_read_address [2];
  logic [63:0] bank_read_data [2];
  logic        signature_read;
  logic [7:0]  signature_read_address;
  logic [47:0] signature_read_data;
  logic [4:0]  line_phase;
  logic [4:0]  line_frame;
  logic [7:0]  capture_written;
  logic [7:0]  capture_tag [8];
  logic [15:0] ring_written;
  logic [7:0]  ring_tag [16];

  logic        score_event;
  logic [7:0]  scored_line;
  logic        fully_scored;
  logic [17:0] cost [WINDOW];

  logic [7:0]  published_line;
  logic [3:0]  published_count;
  logic [3:0]  published_offset [DEPTH];
  logic [DEPTH-1:0] published_full;

  logic        defect_valid;
  logic        defect_sol;
  logic [15:0] defect_data;
  logic        result_valid;
  logic        result_line_valid;
  logic [3:0]  result_offset;
  logic [10:0] result_count;

  logic [7:0]  threshold;
  logic [7:0]  penalty;
  logic        settings_loaded;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  twc_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  twc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_clk_step_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_step_rst_n)
  );

  twc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_clk_ring_reset (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_in_clk_rst_n)
  );

  twc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  twc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_ring_step_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_step_rst_n)
  );

  twc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_ring_main_reset (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_in_ring_rst_n)
  );

  // Handshake flops are cleared by either reset, and the other domain's
  // reset always arrives in step with their own clock. The sending side of
  // the settings handshake also takes the ring reset in step, so that the
  // clk side has stopped before the sender changes its toggle or data.
  assign clk_link_rst_n  = clk_rst_n & ring_in_clk_rst_n;
  assign ring_link_rst_n = ring_domain_rst_n & main_in_ring_rst_n;
  assign ring_send_rst_n = ring_step_rst_n & main_in_ring_rst_n;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  lane_ingress u_ingress (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .scan_en                (scan_en),
    .in_cap_data            (in_cap_data),
    .in_cap_valid           (in_cap_valid),
    .in_ref_data            (in_ref_data),
    .in_ref_valid           (in_ref_valid),
    .in_ref_sol             (in_ref_sol),
    .in_ref_prev            (in_ref_prev),
    .in_ref_next            (in_ref_next),
    .in_line_start          (in_line_start),
    .in_line_number         (in_line_number),
    .in_line_apply          (in_line_apply),
    .in_line_compare        (in_line_compare),
    .in_line_compare_number (in_line_compare_number),
    .in_line_compare_valid  (in_line_compare_valid),
    .line_start             (line_start),
    .line_number            (line_number),
    .line_apply             (line_apply),
    .line_compare           (line_compare),
    .compare_number         (compare_number),
    .compare_valid          (compare_valid),
    .period_line            (period_line),
    .period_open            (period_open),
    .capture_take           (capture_take),
    .capture_index          (capture_index),
    .capture_pixels         (capture_pixels),
    .capture_last           (capture_last),
    .capture_done           (capture_done),
    .capture_word_valid     (capture_word_valid),
    .capture_word           (capture_word),
    .capture_word_address   (capture_word_address),
    .reference_take         (reference_take),
    .reference_index        (reference_index),
    .reference_pixels       (reference_pixels),
    .reference_complete     (reference_complete),
    .reference_line         (reference_line),
    .edge_prev              (edge_prev),
    .edge_next              (edge_next),
    .reference_word_valid   (reference_word_valid),
    .reference_word         (reference_word),
    .reference_word_index   (reference_word_index)
  );

  lane_binner #(
    .LAG (LAG)
  ) u_binner (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .line_start           (line_start),
    .capture_take         (capture_take),
    .capture_index        (capture_index),
    .capture_pixels       (capture_pixels),
    .reference_take       (reference_take),
    .reference_index      (reference_index),
    .reference_pixels     (reference_pixels),
    .capture_bins         (capture_bins),
    .reference_bin_valid  (reference_bin_valid),
    .reference_bin_index  (reference_bin_index),
    .reference_bin        (reference_bin),
    .signature_word_valid (signature_word_valid),
    .signature_word       (signature_word),
    .signature_word_index (signature_word_index)
  );

  lane_scorer #(
    .WINDOW (WINDOW),
    .H      (H),
    .LAG    (LAG)
  ) u_scorer (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .scan_en                (scan_en),
    .line_start             (line_start),
    .period_line            (period_line),
    .period_open            (period_open),
    .capture_last           (capture_last),
    .capture_done           (capture_done),
    .reference_complete     (reference_complete),
    .capture_bins           (capture_bins),
    .reference_bin_valid    (reference_bin_valid),
    .reference_bin_index    (reference_bin_index),
    .reference_bin          (reference_bin),
    .line_phase             (line_phase),
    .line_frame             (line_frame),
    .ring_written           (ring_written),
    .ring_tag               (ring_tag),
    .signature_read         (signature_read),
    .signature_read_address (signature_read_address),
    .signature_read_data    (signature_read_data),
    .score_event            (score_event),
    .scored_line            (scored_line),
    .fully_scored           (fully_scored),
    .cost                   (cost)
  );

  lane_lattice #(
    .WINDOW (WINDOW),
    .H      (H),
    .DEPTH  (DEPTH)
  ) u_lattice (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .score_event      (score_event),
    .scored_line      (scored_line),
    .fully_scored     (fully_scored),
    .cost             (cost),
    .penalty          (penalty),
    .published_line   (published_line),
    .published_count  (published_count),
    .published_offset (published_offset),
    .published_full   (published_full)
  );

  lane_comparator #(
    .DEPTH (DEPTH)
  ) u_comparator (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .line_compare         (line_compare),
    .compare_number       (compare_number),
    .compare_valid        (compare_valid),
    .threshold            (threshold),
    .published_line       (published_line),
    .published_count      (published_count),
    .published_offset     (published_offset),
    .published_full       (published_full),
    .capture_written      (capture_written),
    .capture_tag          (capture_tag),
    .ring_written         (ring_written),
    .ring_tag             (ring_tag),
    .reference_complete   (reference_complete),
    .reference_slot       (reference_line[3:0]),
    .edge_prev            (edge_prev),
    .edge_next            (edge_next),
    .frame_restart        (frame_restart),
    .capture_read         (capture_read),
    .capture_read_address (capture_read_address),
    .capture_read_data    (capture_read_data),
    .bank_read            (bank_read),
    .bank_read_address    (bank_read_address),
    .bank_read_data       (bank_read_data),
    .defect_valid         (defect_valid),
    .defect_sol           (defect_sol),
    .defect_data          (defect_data),
    .result_valid         (result_valid),
    .result_line_valid    (result_line_valid),
    .result_offset        (result_offset),
    .result_count         (result_count)
  );

  lane_egress u_egress (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .defect_valid       (defect_valid),
    .defect_sol         (defect_sol),
    .defect_data        (defect_data),
    .result_valid       (result_valid),
    .result_line_valid  (result_line_valid),
    .result_offset      (result_offset),
    .result_count       (result_count),
    .settings_loaded    (settings_loaded),
    .out_dm_data        (out_dm_data),
    .out_dm_valid       (out_dm_valid),
    .out_dm_sol         (out_dm_sol),
    .out_res_valid      (out_res_valid),
    .out_res_line_valid (out_res_line_valid),
    .out_res_offset     (out_res_offset),
    .out_res_count      (out_res_count),
    .out_res_ready      (out_res_ready)
  );

  lane_memory u_memory (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .scan_en                (scan_en),
    .line_start             (line_start),
    .line_number            (line_number),
    .period_line            (period_line),
    .capture_word_valid     (capture_word_valid),
    .capture_word           (capture_word),
    .capture_word_address   (capture_word_address),
    .reference_word_valid   (reference_word_valid),
    .reference_word         (reference_word),
    .reference_word_index   (reference_word_index),
    .reference_line         (reference_line),
    .reference_complete     (reference_complete),
    .signature_word_valid   (signature_word_valid),
    .signature_word         (signature_word),
    .signature_word_index   (signature_word_index),
    .frame_restart          (frame_restart),
    .capture_read           (capture_read),
    .capture_read_address   (capture_read_address),
    .capture_read_data      (capture_read_data),
    .bank_read              (bank_read),
    .bank_read_address      (bank_read_address),
    .bank_read_data         (bank_read_data),
    .signature_read         (signature_read),
    .signature_read_address (signature_read_address),
    .signature_read_data    (signature_read_data),
    .line_phase             (line_phase),
    .line_frame             (line_frame),
    .capture_written        (capture_written),
    .capture_tag            (capture_tag),
    .ring_written           (ring_written),
    .ring_tag               (ring_tag)
  );

  lane_pass u_pass (
    .clk          (clk),
    .thru_fwd_in  (thru_fwd_in),
    .thru_fwd_out (thru_fwd_out),
    .thru_ret_in  (thru_ret_in),
    .thru_ret_out (thru_ret_out)
  );

  lane_ring_stop u_ring_stop (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .ring_step_rst_n   (ring_step_rst_n),
    .ring_link_rst_n   (ring_link_rst_n),
    .ring_send_rst_n   (ring_send_rst_n),
    .clk               (clk),
    .clk_rst_n         (clk_rst_n),
    .clk_step_rst_n    (clk_step_rst_n),
    .ring_in_clk_rst_n (ring_in_clk_rst_n),
    .clk_link_rst_n    (clk_link_rst_n),
    .scan_en           (scan_en),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .line_apply        (line_apply),
    .result_line_valid (out_res_line_valid),
    .result_offset     (out_res_offset),
    .result_count      (out_res_count),
    .threshold         (threshold),
    .penalty           (penalty),
    .settings_loaded   (settings_loaded)
  );

endmodule
