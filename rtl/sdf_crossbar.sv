// ======================================================================
// sdf_crossbar.sv  Routing of merged updates to the bank slices
// ======================================================================

module sdf_crossbar
  import sdf_pkg::*;
(
  input  logic [1:0]                             merged_valid,
  input  logic [1:0][7:0]                        merged_address,
  input  logic [1:0][1:0]                        merged_slice,
  input  logic [1:0][1:0]                        merged_count,
  input  logic [1:0][ENERGY_MSB-ENERGY_LSB+1:0]  merged_esum,
  input  logic [1:0][TERM_BITS:0]                merged_et,

  output logic [SLICES-1:0][1:0]                 push_valid,
  output logic [1:0][7:0]                        push_address,
  output logic [1:0][UPDATE_BITS-1:0]            push_update
);

  // Slice select
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        push_valid[slice][lane] = merged_valid[lane] && (merged_slice[lane] == 2'(slice));
      end
    end
  end

  // Updates broadcast to every slice
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      push_address[lane] = merged_address[lane];
      push_update[lane]  = {merged_et[lane], merged_esum[lane], merged_count[lane]};
    end
  end

endmodule
