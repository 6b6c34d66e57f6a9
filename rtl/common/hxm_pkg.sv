// ===========================================================================
// hxm_pkg.sv  Common constants of the merge unit
// ===========================================================================

package hxm_pkg;

  // Requantization credits, in entries
  localparam int REQUANT_CREDITS = 4;

endpackage
