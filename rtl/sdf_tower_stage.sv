// ======================================================================
// sdf_tower_stage.sv  One flop stage of the tower bus
// ======================================================================

module sdf_tower_stage
  import sdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TOWER_BITS-1:0] tower_in,
  output logic [TOWER_BITS-1:0] tower_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tower_out <= '0;
    end else begin
      tower_out <= tower_in;
    end
  end

endmodule
