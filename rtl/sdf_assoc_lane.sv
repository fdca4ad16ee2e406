// ======================================================================
// sdf_assoc_lane.sv  Seed association pipeline for one lane
// ======================================================================

module sdf_assoc_lane
  import sdf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Input register stage
  input  logic                                  take,
  input  logic [WORD_BITS-1:0]                  word,
  input  logic                                  buffer,
  input  logic [3:0][COORD_BITS-1:0]            window_wu,
  input  logic [3:0][COORD_BITS-1:0]            window_wv,

  // Seeds, loaded one stage ahead of the compare
  input  logic [SEED_SLOTS-1:0]                 slot_valid,
  input  logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_u,
  input  logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_v,

  // Associated cell
  output logic                                  update_valid,
  output logic                                  update_buffer,
  output logic [3:0]                            update_cluster,
  output logic [4:0]                            update_layer,
  output logic [ENERGY_MSB-ENERGY_LSB:0]        update_energy,
  output logic [TERM_BITS-1:0]                  update_term,
  output logic                                  cell_drop
);

  localparam int ENERGY_WIDTH  = ENERGY_MSB - ENERGY_LSB + 1;
  localparam int TIME_WIDTH    = TIME_MSB - TIME_LSB + 1;
  localparam int PRODUCT_WIDTH = ENERGY_WIDTH + TIME_WIDTH;

  // ----------------------------------------------------------------------
  // Stage 1: window bounds
  // ----------------------------------------------------------------------
  // The bounds u - WU and u + WU are formed once per cell, so each seed
  // needs only two magnitude compares per coordinate.
  logic [5:0]            layer;
  logic [COORD_BITS-1:0] u;
  logic [COORD_BITS-1:0] v;
  logic [1:0]            group;
  logic [COORD_BITS-1:0] wu;
  logic [COORD_BITS-1:0] wv;
  logic [COORD_BITS:0]   u_low;
  logic [COORD_BITS:0]   v_low;

  assign layer = word[LAYER_MSB:LAYER_LSB];
  assign u     = word[U_MSB:U_LSB];
  assign v     = word[V_MSB:V_LSB];
  assign group = layer[4:3];
  assign wu    = window_wu[group];
  assign wv    = window_wv[group];
  assign u_low = {1'b0, u} - {1'b0, wu};
  assign v_low = {1'b0, v} - {1'b0, wv};

  logic                    cell_valid;
  logic                    cell_bad;
  logic                    cell_buffer;
  logic [4:0]              cell_layer;
  logic [COORD_BITS-1:0]   cell_u_low;
  logic [COORD_BITS:0]     cell_u_high;
  logic [COORD_BITS-1:0]   cell_v_low;
  logic [COORD_BITS:0]     cell_v_high;
  logic [ENERGY_WIDTH-1:0] cell_energy;
  logic [TIME_WIDTH-1:0]   cell_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid  <= 1'b0;
      cell_bad    <= 1'b0;
      cell_buffer <= 1'b0;
      cell_layer  <= '0;
      cell_u_low  <= '0;
      cell_u_high <= '0;
      cell_v_low  <= '0;
      cell_v_high <= '0;
      cell_energy <= '0;
      cell_time   <= '0;
    end
    else begin
      cell_valid  <= take && !layer[5];
      cell_bad    <= take && layer[5] && (layer != SEED_LAYER);
      cell_buffer <= buffer;
      cell_layer  <= layer[4:0];
      cell_u_low  <= u_low[COORD_BITS] ? '0 : u_low[COORD_BITS-1:0];
      cell_u_high <= {1'b0, u} + {1'b0, wu};
      cell_v_low  <= v_low[COORD_BITS] ? '0 : v_low[COORD_BITS-1:0];
      cell_v_high <= {1'b0, v} + {1'b0, wv};
      cell_energy <= word[ENERGY_MSB:ENERGY_LSB];
      cell_time   <= word[TIME_MSB:TIME_LSB];
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: seed compares and energy-time product
  // ----------------------------------------------------------------------
  logic [SEED_SLOTS-1:0] in_window;

  always_comb begin
    for (int k = 0; k < SEED_SLOTS; k++) begin
      in_window[k] = slot_valid[k]
                  && (slot_u[k] >= cell_u_low)
                  && ({1'b0, slot_u[k]} <= cell_u_high)
                  && (slot_v[k] >= cell_v_low)
                  && ({1'b0, slot_v[k]} <= cell_v_high);
    end
  end

  logic                     match_valid;
  logic                     match_bad;
  logic                     match_buffer;
  logic [4:0]               match_layer;
  logic [SEED_SLOTS-1:0]    match;
  logic [ENERGY_WIDTH-1:0]  match_energy;
  logic [PRODUCT_WIDTH-1:0] match_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid   <= 1'b0;
      match_bad     <= 1'b0;
      match_buffer  <= 1'b0;
      match_layer   <= '0;
      match         <= '0;
      match_energy  <= '0;
      match_product <= '0;
    end
    else begin
      match_valid   <= cell_valid;
      match_bad     <= cell_bad;
      match_buffer  <= cell_buffer;
      match_layer   <= cell_layer;
      match         <= in_window;
      match_energy  <= cell_energy;
      match_product <= cell_energy * cell_time;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: lowest matching seed and rounded term
  // ----------------------------------------------------------------------
  logic [3:0]           first_seed;
  logic                 found;
  logic [TERM_BITS-1:0] term;

  always_comb begin
    first_seed = '0;
    for (int k = SEED_SLOTS - 1; k >= 0; k--) begin
      if (match[k]) begin
        first_seed = 4'(k);
      end
    end
  end

  assign found = |match;
  assign term  = match_product[PRODUCT_WIDTH-1:5] + TERM_BITS'(match_product[4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      update_buffer  <= 1'b0;
      update_cluster <= '0;
      update_layer   <= '0;
      update_energy  <= '0;
      update_term    <= '0;
      cell_drop      <= 1'b0;
    end
    else begin
      update_valid   <= match_valid && found;
      update_buffer  <= match_buffer;
      update_cluster <= first_seed;
      update_layer   <= match_layer;
      update_energy  <= match_energy;
      update_term    <= term;
      cell_drop      <= (match_valid && !found) || match_bad;
    end
  end

endmodule
