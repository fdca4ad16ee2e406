// ======================================================================
// sdf_lane_merge.sv  Merge of both lanes on one cluster and layer
// ======================================================================

module sdf_lane_merge
  import sdf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [1:0]                          update_valid,
  input  logic [1:0]                          update_buffer,
  input  logic [1:0][3:0]                     update_cluster,
  input  logic [1:0][4:0]                     update_layer,
  input  logic [1:0][ENERGY_MSB-ENERGY_LSB:0] update_energy,
  input  logic [1:0][TERM_BITS-1:0]           update_term,

  output logic [1:0][7:0]                     merged_address,
  output logic [1:0][7:0]                     merged_address_next,
  output logic [1:0][SLICES-1:0]              merged_slice,
  output logic                                merged_pair,
  output logic [1:0][ENERGY_MSB-ENERGY_LSB+1:0] merged_esum,
  output logic [1:0][TERM_BITS:0]             merged_et
);

  localparam int ENERGY_WIDTH = ENERGY_MSB - ENERGY_LSB + 1;

  // ----------------------------------------------------------------------
  // Same cluster and layer
  // ----------------------------------------------------------------------
  // The merged update travels on lane 0, and lane 1 is emptied.
  logic same;

  assign same = update_valid[0] && update_valid[1]
                && (update_cluster[0] == update_cluster[1])
                && (update_layer[0] == update_layer[1]);

  // ----------------------------------------------------------------------
  // Sums and slice selects
  // ----------------------------------------------------------------------
  // Both lanes are added before the compare is known, and the slice is
  // registered one-hot with its valid bit so that each queue's push
  // enables come straight from a flop. The bank queues compare the next
  // address one cycle early.
  logic [ENERGY_WIDTH:0]     energy_sum;
  logic [TERM_BITS:0]        term_sum;
  logic [1:0][SLICES-1:0]    slice_select;
  logic [1:0][1:0]           slice;

  assign energy_sum = {1'b0, update_energy[0]} + {1'b0, update_energy[1]};
  assign term_sum   = {1'b0, update_term[0]} + {1'b0, update_term[1]};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign slice[lane] = update_layer[lane][1:0] + update_cluster[lane][1:0];

    for (genvar b = 0; b < SLICES; b++) begin : g_slice
      assign slice_select[lane][b] = update_valid[lane] && (slice[lane] == 2'(b));
    end

    assign merged_address_next[lane] = {update_buffer[lane], update_cluster[lane], update_layer[lane][4:2]};
  end

  // ----------------------------------------------------------------------
  // Merged updates
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_address <= '0;
      merged_slice   <= '0;
      merged_pair    <= 1'b0;
      merged_esum    <= '0;
      merged_et      <= '0;
    end
    else begin
      merged_address  <= merged_address_next;
      merged_slice[0] <= slice_select[0];
      merged_slice[1] <= slice_select[1] & {SLICES{!same}};
      merged_pair     <= same;
      merged_esum[0]  <= same ? energy_sum : {1'b0, update_energy[0]};
      merged_esum[1]  <= {1'b0, update_energy[1]};
      merged_et[0]    <= same ? term_sum : {1'b0, update_term[0]};
      merged_et[1]    <= {1'b0, update_term[1]};
    end
  end

endmodule
