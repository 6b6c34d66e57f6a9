// ===========================================================================
// hxm_pkg.sv  Common constants of the merge unit
// ===========================================================================

package hxm_pkg;

  // Requantization credits, in entries
  // Six cover the 11-cycle loop from drain grant to entry_done at one entry every two cycles.
  localparam int REQUANT_CREDITS = 6;

endpackage
