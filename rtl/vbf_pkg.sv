// ============================================================================
// vbf_pkg.sv  Constants shared by the top-level modules
// ============================================================================

package vbf_pkg;

  // Output FIFO depth in subcarriers, and the credits the feeder starts with
  localparam int VBF_CREDITS = 4;

  // Words in a complete weight set
  localparam int VBF_SET_WORDS = 1024;

  // Tile timing in cycles after a slot is at the tile's inputs
  localparam int VBF_TILE_BEAM_DELAY = 4;
  localparam int VBF_TILE_HELD_DELAY = 6;

endpackage
