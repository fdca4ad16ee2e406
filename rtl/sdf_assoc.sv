// ======================================================================
// sdf_assoc.sv  Cell to seed association for both lanes
// ======================================================================

module sdf_assoc
  import sdf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [1:0]                            take,
  input  logic [1:0][WORD_BITS-1:0]             word,
  input  logic                                  buffer,
  input  logic [3:0][COORD_BITS-1:0]            window_wu,
  input  logic [3:0][COORD_BITS-1:0]            window_wv,

  input  logic [SEED_SLOTS-1:0]                 slot_valid,
  input  logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_u,
  input  logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_v,

  output logic [1:0]                            update_valid,
  output logic [1:0]                            update_buffer,
  output logic [1:0][3:0]                       update_cluster,
  output logic [1:0][4:0]                       update_layer,
  output logic [1:0][ENERGY_MSB-ENERGY_LSB:0]   update_energy,
  output logic [1:0][TERM_BITS-1:0]             update_term,

  output logic [1:0]                            sts_cell_drop
);

  logic [1:0] cell_drop;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sdf_assoc_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .take           (take[lane]),
      .word           (word[lane]),
      .buffer         (buffer),
      .window_wu      (window_wu),
      .window_wv      (window_wv),
      .slot_valid     (slot_valid),
      .slot_u         (slot_u),
      .slot_v         (slot_v),
      .update_valid   (update_valid[lane]),
      .update_buffer  (update_buffer[lane]),
      .update_cluster (update_cluster[lane]),
      .update_layer   (update_layer[lane]),
      .update_energy  (update_energy[lane]),
      .update_term    (update_term[lane]),
      .cell_drop      (cell_drop[lane])
    );
  end

  // Dropped cells of both lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_cell_drop <= '0;
    end
    else begin
      sts_cell_drop <= {cell_drop[0] && cell_drop[1], cell_drop[0] ^ cell_drop[1]};
    end
  end

endmodule
