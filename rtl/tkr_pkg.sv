// ============================================================================
// tkr_pkg.sv
// Shared sizes of the partition and the top
// ============================================================================

package tkr_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  // Survivors per beat, 2 to 4
  localparam int SURVIVORS          = 4;

  localparam int LANES              = 8;
  localparam int LIST_DEPTH         = 16;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int VALUE_WIDTH        = 16;
  localparam int LANE_WIDTH         = 3;
  localparam int BEAT_WIDTH         = 6;
  localparam int LOCAL_INDEX_WIDTH  = BEAT_WIDTH + LANE_WIDTH;
  localparam int COUNT_WIDTH        = 5;
  localparam int BEATS_WIDTH        = 7;
  localparam int SLICE_WIDTH        = LANES * VALUE_WIDTH;
  localparam int FP4_WIDTH          = LANES * 4;
  localparam int SCALE_WIDTH        = 8;
  localparam int ROW_WIDTH          = 128;
  localparam int ROW_ADDRESS_WIDTH  = 8;
  localparam int RING_ADDRESS_WIDTH = 7;

endpackage
