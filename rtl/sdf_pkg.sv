// ======================================================================
// sdf_pkg.sv  Shared sizes and field positions
// ======================================================================

package sdf_pkg;

  // ----------------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------------
  // Seed comparators per partition; memory is always sized for 16 clusters
  localparam int SEED_SLOTS     = 16;
  localparam int CLUSTERS       = 16;
  localparam int LAYERS         = 32;
  localparam int STREAMS        = 6;
  localparam int SLICES         = 4;
  localparam int QUEUE_DEPTH    = 8;
  localparam int WINDOW_CYCLES  = 150;
  localparam int TOWER_BITS     = 288;

  // ----------------------------------------------------------------------
  // Partition schedule
  // ----------------------------------------------------------------------
  // The scan of a buffer begins this many cycles after the window's
  // hand-off pulse; every update of the window must be written by then.
  localparam int SCAN_START_DELAY = 16;
  // Profile read port latency, from rd_valid to rd_data
  localparam int SCAN_READ_LATENCY = 2;

  // ----------------------------------------------------------------------
  // Stream word
  // ----------------------------------------------------------------------
  localparam int WORD_BITS      = 48;
  localparam int LAYER_MSB      = 47;
  localparam int LAYER_LSB      = 42;
  localparam int U_MSB          = 41;
  localparam int U_LSB          = 32;
  localparam int V_MSB          = 31;
  localparam int V_LSB          = 22;
  localparam int ENERGY_MSB     = 21;
  localparam int ENERGY_LSB     = 8;
  localparam int TIME_MSB       = 7;
  localparam int TIME_LSB       = 0;
  localparam logic [5:0] SEED_LAYER = 6'd63;

  // ----------------------------------------------------------------------
  // Profile word
  // ----------------------------------------------------------------------
  localparam int COUNT_BITS     = 9;
  localparam int ESUM_BITS      = 23;
  localparam int ET_BITS        = 26;
  localparam int PROFILE_BITS   = COUNT_BITS + ESUM_BITS + ET_BITS;
  localparam int TERM_BITS      = 17;

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------
  localparam int THRESHOLD_BITS = 18;
  localparam int COORD_BITS     = 10;
  localparam logic [2:0] CFG_T_START = 3'd0;
  localparam logic [2:0] CFG_T_CAND  = 3'd1;
  localparam logic [2:0] CFG_WINDOW0 = 3'd2;
  localparam logic [2:0] CFG_COMMIT  = 3'd6;
  localparam logic [2:0] CFG_CLEAR   = 3'd7;

  // ----------------------------------------------------------------------
  // Result record and candidate word
  // ----------------------------------------------------------------------
  localparam int RECORD_BITS    = 48;
  localparam int DEPTH_BITS     = 9;
  localparam int TIME_Q_BITS    = 12;
  localparam int CAND_ENERGY_BITS = 18;
  localparam int CAND_BITS      = 64;

endpackage
