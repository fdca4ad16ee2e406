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

  output logic [SEED_SLOTS-1:0]               slot_valid,
  output logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_u,
  output logic [SEED_SLOTS-1:0][COORD_BITS-1:0] slot_v,

  output logic [1:0]                          sts_seed_drop
);

  // Holds SEED_SLOTS, which is at most 16
  localparam int COUNT_WIDTH = 5;

  // ----------------------------------------------------------------------
  // Seed order
  // ----------------------------------------------------------------------
  // Any word that is not a seed closes the seed phase of its window,
  // a lane-0 cell beside a lane-1 seed included.
  logic [COUNT_WIDTH-1:0] seed_count;
  logic                   cell_seen;

  logic [COUNT_WIDTH-1:0] base_count;
  logic                   base_cell_seen;
  logic [1:0]             is_seed;
  logic [1:0]             is_cell;
  logic [1:0]             load;
  logic [1:0]             drop;
  logic [COUNT_WIDTH-1:0] second_count;

  assign base_count     = window_start ? '0 : seed_count;
  assign base_cell_seen = window_start ? 1'b0 : cell_seen;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      is_seed[lane] = take[lane] && (word[lane][LAYER_MSB:LAYER_LSB] == SEED_LAYER);
      is_cell[lane] = take[lane] && (word[lane][LAYER_MSB:LAYER_LSB] != SEED_LAYER);
    end
  end

  assign second_count = base_count + COUNT_WIDTH'(load[0]);

  assign load[0] = is_seed[0] && !base_cell_seen && (base_count < COUNT_WIDTH'(SEED_SLOTS));
  assign load[1] = is_seed[1] && !base_cell_seen && !is_cell[0] && (second_count < COUNT_WIDTH'(SEED_SLOTS));
  assign drop    = is_seed & ~load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_count    <= '0;
      cell_seen     <= 1'b0;
      sts_seed_drop <= '0;
    end
    else begin
      seed_count    <= second_count + COUNT_WIDTH'(load[1]);
      cell_seen     <= base_cell_seen || (|is_cell);
      sts_seed_drop <= {drop[0] && drop[1], drop[0] ^ drop[1]};
    end
  end

  // ----------------------------------------------------------------------
  // Slots
  // ----------------------------------------------------------------------
  logic [SEED_SLOTS-1:0] write_lane0;
  logic [SEED_SLOTS-1:0] write_lane1;

  always_comb begin
    for (int k = 0; k < SEED_SLOTS; k++) begin
      write_lane0[k] = load[0] && (base_count == COUNT_WIDTH'(k));
      write_lane1[k] = load[1] && (second_count == COUNT_WIDTH'(k));
    end
  end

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
