// ======================================================================
// sdf_divider.sv  Pipelined radix-4 restoring divider with saturation
// ======================================================================

module sdf_divider #(
  parameter int DIVIDEND_BITS = 35,
  parameter int DIVISOR_BITS  = 23,
  parameter int QUOTIENT_BITS = 12,
  parameter int TAG_BITS      = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [DIVIDEND_BITS-1:0] in_dividend,
  input  logic [DIVISOR_BITS-1:0]  in_divisor,
  input  logic [TAG_BITS-1:0]      in_tag,
  output logic                     out_valid,
  output logic [QUOTIENT_BITS-1:0] out_quotient,
  output logic [TAG_BITS-1:0]      out_tag
);

  localparam int STAGES      = QUOTIENT_BITS / 2;
  localparam int HIGH_BITS   = DIVIDEND_BITS - QUOTIENT_BITS;
  localparam int TRIPLE_BITS = DIVISOR_BITS + 2;
  localparam int TRIAL_BITS  = DIVISOR_BITS + 3;

  // ----------------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------------
  // The quotient fits in QUOTIENT_BITS exactly when the upper dividend
  // bits are below the divisor. Otherwise the stages run on a meaningless
  // remainder and the last stage forces all ones, which also covers a
  // zero divisor. Three times the divisor is formed here once, so each
  // stage needs only three subtracts side by side.
  logic                     first_valid;
  logic                     first_saturated;
  logic [DIVISOR_BITS-1:0]  first_remainder;
  logic [QUOTIENT_BITS-1:0] first_low;
  logic [DIVISOR_BITS-1:0]  first_divisor;
  logic [TRIPLE_BITS-1:0]   first_triple;
  logic [TAG_BITS-1:0]      first_tag;

  // Each stage's data registers are clocked only when a request passes,
  // a quarter of the time. Reset opens the gates so that the synchronous
  // reset still reaches them.
  logic first_clk;

  sdf_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (in_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      first_saturated <= 1'b0;
      first_remainder <= '0;
      first_low       <= '0;
      first_divisor   <= '0;
      first_triple    <= '0;
      first_tag       <= '0;
    end else begin
      first_saturated <= in_dividend[DIVIDEND_BITS-1:QUOTIENT_BITS] >= HIGH_BITS'(in_divisor);
      first_remainder <= DIVISOR_BITS'(in_dividend[DIVIDEND_BITS-1:QUOTIENT_BITS]);
      first_low       <= in_dividend[QUOTIENT_BITS-1:0];
      first_divisor   <= in_divisor;
      first_triple    <= TRIPLE_BITS'(in_divisor) + {in_divisor, 1'b0};
      first_tag       <= in_tag;
    end
  end

  // ----------------------------------------------------------------------
  // Quotient stages, two bits each
  // ----------------------------------------------------------------------
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                     source_valid;
    logic                     source_saturated;
    logic [DIVISOR_BITS-1:0]  source_remainder;
    logic [QUOTIENT_BITS-1:0] source_low;
    logic [QUOTIENT_BITS-1:0] source_quotient;
    logic [DIVISOR_BITS-1:0]  source_divisor;
    logic [TRIPLE_BITS-1:0]   source_triple;
    logic [TAG_BITS-1:0]      source_tag;

    logic [TRIAL_BITS-1:0]    partial;
    logic [TRIAL_BITS-1:0]    minus_one;
    logic [TRIAL_BITS-1:0]    minus_two;
    logic [TRIAL_BITS-1:0]    minus_three;
    logic [1:0]               digit;
    logic [DIVISOR_BITS-1:0]  remainder;
    logic [QUOTIENT_BITS-1:0] quotient;

    logic                     held_valid;
    logic                     held_saturated;
    logic [DIVISOR_BITS-1:0]  held_remainder;
    logic [QUOTIENT_BITS-1:0] held_low;
    logic [QUOTIENT_BITS-1:0] held_quotient;
    logic [DIVISOR_BITS-1:0]  held_divisor;
    logic [TRIPLE_BITS-1:0]   held_triple;
    logic [TAG_BITS-1:0]      held_tag;

    if (stage == 0) begin : g_first
      assign source_valid     = first_valid;
      assign source_saturated = first_saturated;
      assign source_remainder = first_remainder;
      assign source_low       = first_low;
      assign source_quotient  = '0;
      assign source_divisor   = first_divisor;
      assign source_triple    = first_triple;
      assign source_tag       = first_tag;
    end else begin : g_next
      assign source_valid     = g_stage[stage-1].held_valid;
      assign source_saturated = g_stage[stage-1].held_saturated;
      assign source_remainder = g_stage[stage-1].held_remainder;
      assign source_low       = g_stage[stage-1].held_low;
      assign source_quotient  = g_stage[stage-1].held_quotient;
      assign source_divisor   = g_stage[stage-1].held_divisor;
      assign source_triple    = g_stage[stage-1].held_triple;
      assign source_tag       = g_stage[stage-1].held_tag;
    end

    // Trial subtracts of one, two and three divisors
    assign partial     = TRIAL_BITS'({source_remainder, source_low[QUOTIENT_BITS-1 -: 2]});
    assign minus_one   = partial - TRIAL_BITS'(source_divisor);
    assign minus_two   = partial - TRIAL_BITS'({source_divisor, 1'b0});
    assign minus_three = partial - TRIAL_BITS'(source_triple);

    always_comb begin
      if (!minus_three[TRIAL_BITS-1]) begin
        digit     = 2'd3;
        remainder = minus_three[DIVISOR_BITS-1:0];
      end else if (!minus_two[TRIAL_BITS-1]) begin
        digit     = 2'd2;
        remainder = minus_two[DIVISOR_BITS-1:0];
      end else if (!minus_one[TRIAL_BITS-1]) begin
        digit     = 2'd1;
        remainder = minus_one[DIVISOR_BITS-1:0];
      end else begin
        digit     = 2'd0;
        remainder = partial[DIVISOR_BITS-1:0];
      end
    end

    if (stage == STAGES - 1) begin : g_last
      assign quotient = source_saturated ? '1 : {source_quotient[QUOTIENT_BITS-3:0], digit};
    end else begin : g_inner
      assign quotient = {source_quotient[QUOTIENT_BITS-3:0], digit};
    end

    logic stage_clk;

    sdf_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (source_valid | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= source_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        held_saturated <= 1'b0;
        held_remainder <= '0;
        held_low       <= '0;
        held_quotient  <= '0;
        held_divisor   <= '0;
        held_triple    <= '0;
        held_tag       <= '0;
      end else begin
        held_saturated <= source_saturated;
        held_remainder <= remainder;
        held_low       <= source_low << 2;
        held_quotient  <= quotient;
        held_divisor   <= source_divisor;
        held_triple    <= source_triple;
        held_tag       <= source_tag;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output
  // ----------------------------------------------------------------------
  assign out_valid    = g_stage[STAGES-1].held_valid;
  assign out_quotient = g_stage[STAGES-1].held_quotient;
  assign out_tag      = g_stage[STAGES-1].held_tag;

endmodule
