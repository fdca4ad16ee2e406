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

  output logic [1:0]                          merged_valid,
  output logic [1:0][7:0]                     merged_address,
  output logic [1:0][1:0]                     merged_slice,
  output logic [1:0][1:0]                     merged_count,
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
  // Merged updates
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid   <= '0;
      merged_address <= '0;
      merged_slice   <= '0;
      merged_count   <= '0;
      merged_esum    <= '0;
      merged_et      <= '0;
    end
    else begin
      merged_valid[0] <= update_valid[0];
      merged_valid[1] <= update_valid[1] && !same;
      for (int lane = 0; lane < 2; lane++) begin
        merged_address[lane] <= {update_buffer[lane], update_cluster[lane], update_layer[lane][4:2]};
        merged_slice[lane]   <= update_layer[lane][1:0] + update_cluster[lane][1:0];
      end
      merged_count[0] <= same ? 2'd2 : 2'd1;
      merged_count[1] <= 2'd1;
      merged_esum[0]  <= {1'b0, update_energy[0]} + ({1'b0, update_energy[1]} & {(ENERGY_WIDTH + 1){same}});
      merged_esum[1]  <= {1'b0, update_energy[1]};
      merged_et[0]    <= {1'b0, update_term[0]} + ({1'b0, update_term[1]} & {(TERM_BITS + 1){same}});
      merged_et[1]    <= {1'b0, update_term[1]};
    end
  end

endmodule
