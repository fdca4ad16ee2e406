// ======================================================================
// sdf_div_queue.sv  Division request queue of one scan round
// ======================================================================

module sdf_div_queue
  import sdf_pkg::*;
#(
  parameter int DIVIDEND_BITS = 35
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Scanner results, held for one round
  input  logic                                   load,
  input  logic [SLICES-1:0][THRESHOLD_BITS-1:0]  fraction_numerator,
  input  logic [SLICES-1:0][ESUM_BITS-1:0]       fraction_divisor,
  input  logic [SLICES-1:0][ET_BITS-1:0]         time_numerator,
  input  logic [SLICES-1:0][ESUM_BITS-1:0]       time_divisor,
  input  logic [SLICES-1:0][CARRY_BITS-1:0]      carry,

  // Divider requests
  output logic                                   div_valid,
  output logic [DIVIDEND_BITS-1:0]               div_dividend,
  output logic [ESUM_BITS-1:0]                   div_divisor,
  output logic [CARRY_BITS:0]                    div_tag
);

  // Depth fraction is 4 bits, time is 8.4 bits of ET / 32
  localparam int FRACTION_SHIFT = 4;
  localparam int TIME_SHIFT     = 9;

  // ----------------------------------------------------------------------
  // Issue order
  // ----------------------------------------------------------------------
  // The four fractions go first and the four times follow, so each
  // fraction leaves the divider exactly four cycles before the time of
  // the same slot and the emitter needs only a short delay line.
  logic       busy;
  logic [2:0] issue_count;
  logic       issuing;
  logic [1:0] scanner;

  assign issuing = load | busy;
  assign scanner = issue_count[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      issue_count <= '0;
    end else begin
      busy <= issuing & (issue_count != 3'd7);
      if (issuing) begin
        issue_count <= issue_count + 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Request select
  // ----------------------------------------------------------------------
  logic [DIVIDEND_BITS-1:0] dividend;
  logic [ESUM_BITS-1:0]     divisor;
  logic [CARRY_BITS:0]      tag;

  always_comb begin
    if (issue_count[2]) begin
      dividend = DIVIDEND_BITS'({time_numerator[scanner], TIME_SHIFT'(0)});
      divisor  = time_divisor[scanner];
      tag      = {1'b1, carry[scanner]};
    end else begin
      dividend = DIVIDEND_BITS'({fraction_numerator[scanner], FRACTION_SHIFT'(0)});
      divisor  = fraction_divisor[scanner];
      tag      = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_valid    <= 1'b0;
      div_dividend <= '0;
      div_divisor  <= '0;
      div_tag      <= '0;
    end else begin
      div_valid    <= issuing;
      div_dividend <= dividend;
      div_divisor  <= divisor;
      div_tag      <= tag;
    end
  end

endmodule
