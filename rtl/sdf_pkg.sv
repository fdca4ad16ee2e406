// ======================================================================
// sdf_pkg.sv  Shared sizes and field positions
// ======================================================================

package sdf_pkg;

  // ----------------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------------
  // Seed comparators per partition; memory is always sized for 16 clusters
  localparam int SEED_SLOTS     = 12;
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
  localparam int HITS_BITS      = 7;
  localparam int CAND_BITS      = 64;

  // ----------------------------------------------------------------------
  // Profile scan
  // ----------------------------------------------------------------------
  // Record fields that travel with a time division: hits, qualifying,
  // truncated, start layer and energy
  localparam int CARRY_BITS        = 32;
  // Records of scan round r leave on four consecutive cycles from
  // RECORD_DELAY + r * SCAN_ROUND_CYCLES cycles after the hand-off pulse
  localparam int RECORD_DELAY      = 66;
  localparam int SCAN_ROUND_CYCLES = 32;

  // ----------------------------------------------------------------------
  // Record and candidate list entry
  // ----------------------------------------------------------------------
  // Result record, 16 per window in slot order
  typedef struct packed {
    logic [HITS_BITS-1:0]        hits;
    logic                        truncated;
    logic [DEPTH_BITS-1:0]       depth;
    logic [TIME_Q_BITS-1:0]      time_q;
    logic                        qualifying;
    logic [CAND_ENERGY_BITS-1:0] energy;
  } result_record_t;

  typedef struct packed {
    logic                        valid;
    logic [3:0]                  slot;
    logic [DEPTH_BITS-1:0]       depth;
    logic [TIME_Q_BITS-1:0]      time_q;
    logic [CAND_ENERGY_BITS-1:0] energy;
    logic [HITS_BITS-1:0]        hits;
  } cand_entry_t;

  localparam int CAND_KEEP         = 4;
  localparam int ORDER_QUEUE_DEPTH = 32;

  // ----------------------------------------------------------------------
  // Bank slice update
  // ----------------------------------------------------------------------
  // One cell, or the two merged cells of one address
  localparam int UPDATE_COUNT_BITS = 2;
  localparam int UPDATE_ESUM_BITS  = ENERGY_MSB - ENERGY_LSB + 2;
  localparam int UPDATE_ET_BITS    = TERM_BITS + 1;
  localparam int UPDATE_BITS       = UPDATE_COUNT_BITS + UPDATE_ESUM_BITS + UPDATE_ET_BITS;

  // A queue entry leaves within QUEUE_DEPTH cycles and gathers at most one
  // update per cycle, so it holds at most 16 cells: count 16, energy sum
  // 262,128 and energy-time sum 2,088,832. QUEUE_DEPTH 8 only.
  localparam int ENTRY_COUNT_BITS  = 5;
  localparam int ENTRY_ESUM_BITS   = 18;
  localparam int ENTRY_ET_BITS     = 21;
  localparam int ENTRY_BITS        = ENTRY_COUNT_BITS + ENTRY_ESUM_BITS + ENTRY_ET_BITS;

endpackage
