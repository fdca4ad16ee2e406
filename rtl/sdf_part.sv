// ======================================================================
// sdf_part.sv  Hardened partition for one cell stream
// ======================================================================

module sdf_part
  import sdf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [1:0]  cs_valid,
  input  logic        cs_start,
  input  logic        cs_end,
  input  logic [47:0] cs_word0,
  input  logic [47:0] cs_word1,

  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [19:0] cfg_data,

  output logic        res_valid,
  output logic [47:0] res_data,

  output logic        sts_ready,
  output logic        sts_accept,
  output logic        sts_frame_error,
  output logic [1:0]  sts_seed_drop,
  output logic [1:0]  sts_cell_drop,
  output logic [1:0]  sts_queue_drop
);

  // ----------------------------------------------------------------------
  // Scan and reset
  // ----------------------------------------------------------------------
  // Chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  // The reset pin is registered once so that the fan-out tree gets a full
  // cycle. Every register therefore resets one cycle after the pin.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------
  logic [THRESHOLD_BITS-1:0]   live_t_start;
  logic [THRESHOLD_BITS-1:0]   live_t_cand;
  logic [3:0][COORD_BITS-1:0]  live_wu;
  logic [3:0][COORD_BITS-1:0]  live_wv;
  logic                        committed;

  sdf_cfg_regs u_cfg_regs (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .live_t_start (live_t_start),
    .live_t_cand  (live_t_cand),
    .live_wu      (live_wu),
    .live_wv      (live_wv),
    .committed    (committed)
  );

  // ----------------------------------------------------------------------
  // Stream input
  // ----------------------------------------------------------------------
  logic [1:0]                  take;
  logic [1:0][WORD_BITS-1:0]   word;
  logic                        window_start;
  logic                        window_last;
  logic                        take_buffer;
  logic [3:0][COORD_BITS-1:0]  window_wu;
  logic [3:0][COORD_BITS-1:0]  window_wv;
  logic                        win_done;
  logic                        win_buffer;
  logic [THRESHOLD_BITS-1:0]   win_t_start;
  logic [THRESHOLD_BITS-1:0]   win_t_cand;
  logic                        queue_drop;
  logic                        queue_drop_buffer;
  logic [1:0]                  truncated;
  logic                        clear_done;

  sdf_stream_in u_stream_in (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .cs_valid          (cs_valid),
    .cs_start          (cs_start),
    .cs_end            (cs_end),
    .cs_word0          (cs_word0),
    .cs_word1          (cs_word1),
    .live_t_start      (live_t_start),
    .live_t_cand       (live_t_cand),
    .live_wu           (live_wu),
    .live_wv           (live_wv),
    .committed         (committed),
    .clear_done        (clear_done),
    .take              (take),
    .word              (word),
    .window_start      (window_start),
    .window_last       (window_last),
    .take_buffer       (take_buffer),
    .window_wu         (window_wu),
    .window_wv         (window_wv),
    .win_done          (win_done),
    .win_buffer        (win_buffer),
    .win_t_start       (win_t_start),
    .win_t_cand        (win_t_cand),
    .queue_drop        (queue_drop),
    .queue_drop_buffer (queue_drop_buffer),
    .truncated         (truncated),
    .sts_ready         (sts_ready),
    .sts_accept        (sts_accept),
    .sts_frame_error   (sts_frame_error)
  );

  // ----------------------------------------------------------------------
  // Seed loader
  // ----------------------------------------------------------------------
  logic [SEED_SLOTS-1:0]                 slot_valid;
  logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_u;
  logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_v;

  sdf_seed_loader u_seed_loader (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .take          (take),
    .word          (word),
    .window_start  (window_start),
    .window_last   (window_last),
    .slot_valid    (slot_valid),
    .slot_u        (slot_u),
    .slot_v        (slot_v),
    .sts_seed_drop (sts_seed_drop)
  );

  // ----------------------------------------------------------------------
  // Association
  // ----------------------------------------------------------------------
  logic [1:0]                            update_valid;
  logic [1:0]                            update_buffer;
  logic [1:0][3:0]                       update_cluster;
  logic [1:0][4:0]                       update_layer;
  logic [1:0][ENERGY_MSB-ENERGY_LSB:0]   update_energy;
  logic [1:0][TERM_BITS-1:0]             update_term;

  sdf_assoc u_assoc (
    .clk            (clk),
    .rst_n          (reset_n),
    .take           (take),
    .word           (word),
    .buffer         (take_buffer),
    .window_wu      (window_wu),
    .window_wv      (window_wv),
    .slot_valid     (slot_valid),
    .slot_u         (slot_u),
    .slot_v         (slot_v),
    .update_valid   (update_valid),
    .update_buffer  (update_buffer),
    .update_cluster (update_cluster),
    .update_layer   (update_layer),
    .update_energy  (update_energy),
    .update_term    (update_term),
    .sts_cell_drop  (sts_cell_drop)
  );

  // ----------------------------------------------------------------------
  // Lane merge and crossbar
  // ----------------------------------------------------------------------
  logic [1:0][7:0]                       merged_address;
  logic [1:0][7:0]                       merged_address_next;
  logic [1:0][SLICES-1:0]                merged_slice;
  logic                                  merged_pair;
  logic [1:0][ENERGY_MSB-ENERGY_LSB+1:0] merged_esum;
  logic [1:0][TERM_BITS:0]               merged_et;

  sdf_lane_merge u_lane_merge (
    .clk                 (clk),
    .rst_n               (reset_n),
    .update_valid        (update_valid),
    .update_buffer       (update_buffer),
    .update_cluster      (update_cluster),
    .update_layer        (update_layer),
    .update_energy       (update_energy),
    .update_term         (update_term),
    .merged_address      (merged_address),
    .merged_address_next (merged_address_next),
    .merged_slice        (merged_slice),
    .merged_pair         (merged_pair),
    .merged_esum         (merged_esum),
    .merged_et           (merged_et)
  );

  logic [SLICES-1:0][1:0]                push_valid;
  logic [1:0][7:0]                       push_address;
  logic [1:0][7:0]                       push_address_next;
  logic [1:0][UPDATE_BITS-1:0]           push_update;

  sdf_crossbar u_crossbar (
    .merged_address      (merged_address),
    .merged_address_next (merged_address_next),
    .merged_slice        (merged_slice),
    .merged_pair         (merged_pair),
    .merged_esum         (merged_esum),
    .merged_et           (merged_et),
    .push_valid          (push_valid),
    .push_address        (push_address),
    .push_address_next   (push_address_next),
    .push_update         (push_update)
  );

  // ----------------------------------------------------------------------
  // Bank slices
  // ----------------------------------------------------------------------
  logic [SLICES-1:0]                     slice_drop;
  logic [3:0]                            rd_valid;
  logic [3:0]                            rd_buffer;
  logic [3:0][6:0]                       rd_addr;
  logic [3:0][PROFILE_BITS-1:0]          rd_data;
  logic                                  clear_valid;
  logic [6:0]                            clear_addr;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    sdf_bank_slice u_slice (
      .clk               (clk),
      .rst_n             (reset_n),
      .push_valid        (push_valid[slice]),
      .push_address      (push_address),
      .push_address_next (push_address_next),
      .push_update       (push_update),
      .queue_drop        (slice_drop[slice]),
      .rd_valid          (rd_valid[slice]),
      .rd_buffer         (rd_buffer[slice]),
      .rd_addr           (rd_addr[slice]),
      .rd_data           (rd_data[slice]),
      .clear_valid       (clear_valid),
      .clear_addr        (clear_addr)
    );
  end

  // Only lane 1 can find its slice full, so at most one drop per cycle.
  // Both lanes of a cycle belong to one window and one buffer.
  assign queue_drop        = |slice_drop;
  assign queue_drop_buffer = merged_address[1][7];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_queue_drop <= '0;
    end
    else begin
      sts_queue_drop <= {1'b0, queue_drop};
    end
  end

  // ----------------------------------------------------------------------
  // Scanners, divider and result emitter
  // ----------------------------------------------------------------------
  sdf_profile_scan u_profile_scan (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .win_done    (win_done),
    .win_buffer  (win_buffer),
    .win_t_start (win_t_start),
    .win_t_cand  (win_t_cand),
    .win_seeded  (16'(slot_valid)),
    .truncated   (truncated),
    .rd_valid    (rd_valid),
    .rd_buffer   (rd_buffer),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .clear_valid (clear_valid),
    .clear_addr  (clear_addr),
    .clear_done  (clear_done),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

endmodule
