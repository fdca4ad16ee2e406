// ======================================================================
// sdf_seed_loader.sv  Seed slots of the current window
// ======================================================================

module sdf_seed_loader
  import sdf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [1:0]                          take,
  input  logic [1:0][WORD_BITS-1:0]           word,
  input  logic                                window_start,
  input  logic                                window_last,

  output logic [SEED_SLOTS-1:0]               slot_valid,
  output logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_u,
  output logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_v,

  output logic [1:0]                          sts_seed_drop
);

  // ----------------------------------------------------------------------
  // Seed order
  // ----------------------------------------------------------------------
  // The next free slot is kept one-hot, with bit SEED_SLOTS set once every
  // slot is taken. Any word that is not a seed closes the seed phase of
  // its window, a lane-0 cell beside a lane-1 seed included. Both are
  // reset in the end cycle, so that the next start finds them ready.
  logic [SEED_SLOTS:0]   free_slot;
  logic                  cell_seen;

  logic [SEED_SLOTS:0]   second_slot;
  logic [1:0]            is_seed;
  logic [1:0]            is_cell;
  logic [1:0]            load;
  logic [1:0]            drop;
  logic [SEED_SLOTS-1:0] write_lane0;
  logic [SEED_SLOTS-1:0] write_lane1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign is_seed[lane] = take[lane] && (word[lane][LAYER_MSB:LAYER_LSB] == SEED_LAYER);
    assign is_cell[lane] = take[lane] && (word[lane][LAYER_MSB:LAYER_LSB] != SEED_LAYER);
  end

  assign load[0]     = is_seed[0] && !cell_seen && !free_slot[SEED_SLOTS];
  assign second_slot = load[0] ? {free_slot[SEED_SLOTS-1:0], 1'b0} : free_slot;
  assign load[1]     = is_seed[1] && !cell_seen && !is_cell[0] && !second_slot[SEED_SLOTS];
  assign drop        = is_seed & ~load;
  assign write_lane0 = free_slot[SEED_SLOTS-1:0] & {SEED_SLOTS{load[0]}};
  assign write_lane1 = second_slot[SEED_SLOTS-1:0] & {SEED_SLOTS{load[1]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot     <= (SEED_SLOTS + 1)'(1);
      cell_seen     <= 1'b0;
      sts_seed_drop <= '0;
    end
    else begin
      sts_seed_drop <= {drop[0] && drop[1], drop[0] ^ drop[1]};
      if (window_last) begin
        free_slot <= (SEED_SLOTS + 1)'(1);
        cell_seen <= 1'b0;
      end
      else begin
        free_slot <= load[1] ? {second_slot[SEED_SLOTS-1:0], 1'b0} : second_slot;
        cell_seen <= cell_seen || (|is_cell);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Slots
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end
    else begin
      slot_valid <= (slot_valid & {SEED_SLOTS{!window_start}}) | write_lane0 | write_lane1;
    end
  end

  for (genvar k = 0; k < SEED_SLOTS; k++) begin : g_slot
    logic                  gated_clk;
    logic [COORD_BITS-1:0] u;
    logic [COORD_BITS-1:0] v;

    sdf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_lane0[k] || write_lane1[k] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        u <= '0;
        v <= '0;
      end
      else if (write_lane0[k]) begin
        u <= word[0][U_MSB:U_LSB];
        v <= word[0][V_MSB:V_LSB];
      end
      else begin
        u <= word[1][U_MSB:U_LSB];
        v <= word[1][V_MSB:V_LSB];
      end
    end

    assign slot_u[k] = u;
    assign slot_v[k] = v;
  end

endmodule
