// ===========================================================================
// hxm_pkg.sv  Shared constants of the merge unit
// ===========================================================================

package hxm_pkg;

  // ---- Slice sizes ----------------------------------------------------------
  localparam int ENTRY_BITS      = 9;
  localparam int SEGMENTS        = 16;
  localparam int SEG_BITS        = 4;
  localparam int SOURCES         = 6;
  localparam int POSITIONS       = 5;

  // ---- Requantization credit --------------------------------------------------
  localparam int REQUANT_CREDITS = 4;

endpackage
