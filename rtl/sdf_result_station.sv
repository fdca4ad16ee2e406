// ======================================================================
// sdf_result_station.sv  Register stage on a partition's outputs
// ======================================================================

module sdf_result_station
  import sdf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   res_valid_in,
  input  logic [RECORD_BITS-1:0] res_data_in,
  input  logic                   ready_in,
  input  logic                   accept_in,
  input  logic                   frame_error_in,
  input  logic [1:0]             seed_drop_in,
  input  logic [1:0]             cell_drop_in,
  input  logic [1:0]             queue_drop_in,

  output logic                   res_valid_out,
  output logic [RECORD_BITS-1:0] res_data_out,
  output logic                   ready_out,
  output logic                   accept_out,
  output logic                   frame_error_out,
  output logic [1:0]             seed_drop_out,
  output logic [1:0]             cell_drop_out,
  output logic [1:0]             queue_drop_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_out   <= 1'b0;
      res_data_out    <= '0;
      ready_out       <= 1'b0;
      accept_out      <= 1'b0;
      frame_error_out <= 1'b0;
      seed_drop_out   <= '0;
      cell_drop_out   <= '0;
      queue_drop_out  <= '0;
    end else begin
      res_valid_out   <= res_valid_in;
      res_data_out    <= res_data_in;
      ready_out       <= ready_in;
      accept_out      <= accept_in;
      frame_error_out <= frame_error_in;
      seed_drop_out   <= seed_drop_in;
      cell_drop_out   <= cell_drop_in;
      queue_drop_out  <= queue_drop_in;
    end
  end

endmodule
