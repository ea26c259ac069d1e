// ===========================================================================
// twc_pkg.sv    Parameters shared by the lane and the top
// ===========================================================================

package twc_pkg;

  // Five candidates: nearest to the planned 13,000 logic cells per lane
  localparam int WINDOW = 5;

endpackage
