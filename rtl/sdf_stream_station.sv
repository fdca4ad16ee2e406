// ======================================================================
// sdf_stream_station.sv  One register stage of a cell stream
// ======================================================================

module sdf_stream_station
  import sdf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           valid_in,
  input  logic                 start_in,
  input  logic                 end_in,
  input  logic [WORD_BITS-1:0] word0_in,
  input  logic [WORD_BITS-1:0] word1_in,

  output logic [1:0]           valid_out,
  output logic                 start_out,
  output logic                 end_out,
  output logic [WORD_BITS-1:0] word0_out,
  output logic [WORD_BITS-1:0] word1_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
      start_out <= 1'b0;
      end_out   <= 1'b0;
      word0_out <= '0;
      word1_out <= '0;
    end else begin
      valid_out <= valid_in;
      start_out <= start_in;
      end_out   <= end_in;
      word0_out <= word0_in;
      word1_out <= word1_in;
    end
  end

endmodule
