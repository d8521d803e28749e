// ============================================================================
// weft_pkg.sv : shared sizes and field positions
// ============================================================================

package weft_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SEGMENTS             = 4;
  localparam int SEGMENT_W            = 2;
  localparam int EPOCHS               = 128;
  localparam int EPOCH_W              = 7;
  localparam int TAG_W                = 12;
  localparam int HDR_W                = 128;
  localparam int BEAT_W               = 256;
  localparam int HANDLE_W             = 8;
  localparam int VECTOR_W             = 28;
  localparam int RELEASE_WINDOW_DEPTH = 8;
  localparam int HOLD_ENTRIES         = 64;
  localparam int COUNTER_W            = 16;
  localparam int MESSAGE_W            = 64;
  localparam int MESSAGE_SLOTS        = 4;

  // --------------------------------------------------------------------------
  // Tag fields
  // --------------------------------------------------------------------------
  localparam int TAG_SOURCE_LSB       = 10;
  localparam int TAG_DEST_LSB         = 8;
  localparam int TAG_EPOCH_LSB        = 1;
  localparam int TAG_GENERATION_BIT   = 0;

  // --------------------------------------------------------------------------
  // Header kinds
  // --------------------------------------------------------------------------
  localparam logic [2:0] KIND_MWR     = 3'd0;
  localparam logic [2:0] KIND_MRD     = 3'd1;
  localparam logic [2:0] KIND_CPL     = 3'd2;
  localparam logic [2:0] KIND_CPLD    = 3'd3;
  localparam logic [2:0] KIND_CFG     = 3'd4;

  // --------------------------------------------------------------------------
  // Die-to-die message kinds
  // --------------------------------------------------------------------------
  localparam logic [1:0] MESSAGE_ACKS       = 2'd0;
  localparam logic [1:0] MESSAGE_LINK_RESET = 2'd1;
  localparam logic [1:0] MESSAGE_LINK_DONE  = 2'd3;

  // --------------------------------------------------------------------------
  // Shared types
  // --------------------------------------------------------------------------
  typedef logic [EPOCH_W-1:0]   epoch_t;
  typedef logic [TAG_W-1:0]     tag_t;
  typedef logic [VECTOR_W-1:0]  vector_t;
  typedef logic [COUNTER_W-1:0] counter_t;

endpackage
