// ======================================================================
// sdf_crossbar.sv  Routing of merged updates to the bank slices
// ======================================================================

module sdf_crossbar
  import sdf_pkg::*;
(
  input  logic [1:0][7:0]                        merged_address,
  input  logic [1:0][7:0]                        merged_address_next,
  input  logic [1:0][SLICES-1:0]                 merged_slice,
  input  logic                                   merged_pair,
  input  logic [1:0][ENERGY_MSB-ENERGY_LSB+1:0]  merged_esum,
  input  logic [1:0][TERM_BITS:0]                merged_et,

  output logic [SLICES-1:0][1:0]                 push_valid,
  output logic [1:0][7:0]                        push_address,
  output logic [1:0][7:0]                        push_address_next,
  output logic [1:0][UPDATE_BITS-1:0]            push_update
);

  // Slice select, one-hot with the valid bit
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign push_valid[slice] = {merged_slice[1][slice], merged_slice[0][slice]};
  end

  // Updates broadcast to every slice. Only lane 0 carries a merged pair.
  logic [1:0][UPDATE_COUNT_BITS-1:0] merged_count;

  assign merged_count[0] = merged_pair ? 2'd2 : 2'd1;
  assign merged_count[1] = 2'd1;

  assign push_address      = merged_address;
  assign push_address_next = merged_address_next;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign push_update[lane] = {merged_et[lane], merged_esum[lane], merged_count[lane]};
  end

endmodule
