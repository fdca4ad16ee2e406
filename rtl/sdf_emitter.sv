// ======================================================================
// sdf_emitter.sv  Result record assembly and output register
// ======================================================================

module sdf_emitter
  import sdf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Divider results
  input  logic                   quotient_valid,
  input  logic [TIME_Q_BITS-1:0] quotient,
  input  logic [CARRY_BITS:0]    tag,

  // Records
  output logic                   res_valid,
  output logic [RECORD_BITS-1:0] res_data
);

  // ----------------------------------------------------------------------
  // Fraction delay
  // ----------------------------------------------------------------------
  // A slot's fraction leaves the divider four cycles ahead of its time.
  logic [3:0][3:0] fraction_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction_delay <= '0;
    end else begin
      fraction_delay <= {fraction_delay[2:0], quotient[3:0]};
    end
  end

  // ----------------------------------------------------------------------
  // Record fields
  // ----------------------------------------------------------------------
  logic                        is_record;
  logic [HITS_BITS-1:0]        hits;
  logic                        found;
  logic                        qualifying;
  logic                        truncated;
  logic [4:0]                  start_layer;
  logic [CAND_ENERGY_BITS-1:0] energy;
  logic [DEPTH_BITS-1:0]       depth;
  logic [TIME_Q_BITS-1:0]      shower_time;

  assign {is_record, hits, qualifying, truncated, start_layer, energy} = tag;

  // No found flag is carried. A found cluster has a cell in its start
  // layer, so its hit count is nonzero, and the scanner sends zero hits
  // for every other slot.
  assign found       = hits != '0;
  assign depth       = found ? {start_layer, fraction_delay[3]} : '0;
  assign shower_time = found ? quotient : '0;

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else if (quotient_valid & is_record) begin
      res_valid <= 1'b1;
      res_data  <= {hits, truncated, depth, shower_time, qualifying, energy};
    end else begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end
  end

endmodule
