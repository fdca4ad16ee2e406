// ======================================================================
// sdf_reset_sync.sv  Asynchronous-assert reset synchronizer
// ======================================================================

module sdf_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= (stage << 1) | STAGES'(1);
    end
  end

  assign rst_sync_n = stage[STAGES-1];

endmodule
