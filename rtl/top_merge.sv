// ===========================================================================
// top_merge.sv    Defect-map and result collection from four lanes
// ===========================================================================

module top_merge (
  input  logic [3:0][35:0] return_group,

  output logic [63:0]      map_data,
  output logic             map_valid,
  output logic             map_sol,

  output logic [3:0]       result_valid,
  output logic [3:0]       result_line_valid,
  output logic [3:0][3:0]  result_offset,
  output logic [3:0][10:0] result_count,
  output logic [3:0]       lanes_ready
);

  // ---------------------------------------------------------------------------
  // Defect map
  // ---------------------------------------------------------------------------

  // All lanes act on the same line timing and frame their lines in the
  // same cycle, so lane 0 alone frames the merged stream.
  assign map_valid = return_group[0][16];
  assign map_sol   = return_group[0][17];

  for (genvar lane = 0; lane < 4; lane++) begin : g_map
    assign map_data[16*lane +: 16] = return_group[lane][15:0];
  end

  // ---------------------------------------------------------------------------
  // Line results
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_result
    assign result_valid[lane]      = return_group[lane][18];
    assign result_line_valid[lane] = return_group[lane][19];
    assign result_offset[lane]     = return_group[lane][23:20];
    assign result_count[lane]      = return_group[lane][34:24];
    assign lanes_ready[lane]       = return_group[lane][35];
  end

endmodule
