// ======================================================================
// sdf_scanner.sv  Profile scanner for one cluster at a time
// ======================================================================

module sdf_scanner
  import sdf_pkg::*;
#(
  parameter int SCANNER = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Profile words, one layer a cycle
  input  logic                      in_valid,
  input  logic [4:0]                in_layer,
  input  logic [1:0]                in_round,
  input  logic [COUNT_BITS-1:0]     in_count,
  input  logic [ESUM_BITS-1:0]      in_esum,
  input  logic [ET_BITS-1:0]        in_et,

  // Window settings
  input  logic [THRESHOLD_BITS-1:0] t_start,
  input  logic [THRESHOLD_BITS-1:0] t_cand,
  input  logic [CLUSTERS-1:0]       seeded,
  input  logic                      truncated,

  // Cluster result, held for one round
  output logic                      result_valid,
  output logic [THRESHOLD_BITS-1:0] fraction_numerator,
  output logic [ESUM_BITS-1:0]      fraction_divisor,
  output logic [ET_BITS-1:0]        time_numerator,
  output logic [ESUM_BITS-1:0]      time_divisor,
  output logic [CARRY_BITS-1:0]     carry
);

  localparam logic [4:0] LAST_LAYER = 5'(LAYERS - 1);

  // ----------------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------------
  logic                  take_valid;
  logic                  take_first;
  logic                  take_last;
  logic [4:0]            take_layer;
  logic [1:0]            take_round;
  logic [COUNT_BITS-1:0] take_count;
  logic [ESUM_BITS-1:0]  take_esum;
  logic [ET_BITS-1:0]    take_et;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_first <= 1'b0;
      take_last  <= 1'b0;
      take_layer <= '0;
      take_round <= '0;
      take_count <= '0;
      take_esum  <= '0;
      take_et    <= '0;
    end else begin
      take_valid <= in_valid;
      take_first <= in_layer == '0;
      take_last  <= in_layer == LAST_LAYER;
      take_layer <= in_layer;
      take_round <= in_round;
      take_count <= in_count;
      take_esum  <= in_esum;
      take_et    <= in_et;
    end
  end

  // ----------------------------------------------------------------------
  // Cumulative energy
  // ----------------------------------------------------------------------
  // The remaining threshold T_START - C(L) runs beside the cumulative sum,
  // so its sign is the threshold compare and no compare follows the add.
  // Its value one layer back is the numerator of the start fraction. It
  // is reloaded with T_START after layer 31 and while idle, so that no
  // select sits in front of the subtract.
  // A window holds at most 300 cells of 14-bit energy, so C(L) and the
  // window sums below stay within the profile word's 9, 23 and 26 bits.
  logic                      sum_valid;
  logic                      sum_first;
  logic [4:0]                sum_layer;
  logic [1:0]                sum_round;
  logic [COUNT_BITS-1:0]     sum_count;
  logic [ESUM_BITS-1:0]      sum_esum;
  logic [ET_BITS-1:0]        sum_et;
  logic [THRESHOLD_BITS-1:0] sum_margin;
  logic                      sum_over;
  logic [ESUM_BITS-1:0]      cumulative;
  logic [ESUM_BITS:0]        remaining;
  logic [ESUM_BITS-1:0]      next_total;
  logic [ESUM_BITS:0]        next_remaining;

  assign next_total     = cumulative + take_esum;
  assign next_remaining = remaining - {1'b0, take_esum};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      sum_first  <= 1'b0;
      sum_layer  <= '0;
      sum_round  <= '0;
      sum_count  <= '0;
      sum_esum   <= '0;
      sum_et     <= '0;
      sum_margin <= '0;
      sum_over   <= 1'b0;
      cumulative <= '0;
      remaining  <= '0;
    end else begin
      sum_valid <= take_valid;
      sum_first <= take_first;
      sum_layer <= take_layer;
      sum_round <= take_round;
      sum_count <= take_count;
      sum_esum  <= take_esum;
      sum_et    <= take_et;
      if (take_valid) begin
        sum_margin <= remaining[THRESHOLD_BITS-1:0];
        sum_over   <= next_remaining[ESUM_BITS];
        cumulative <= take_first ? take_esum : next_total;
      end
      if (take_valid & ~take_last) begin
        remaining <= next_remaining;
      end else begin
        remaining <= (ESUM_BITS+1)'(t_start);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Start layer and four-layer window
  // ----------------------------------------------------------------------
  logic                      found;
  logic [4:0]                start_layer;
  logic [THRESHOLD_BITS-1:0] start_margin;
  logic [ESUM_BITS-1:0]      start_esum;
  logic [COUNT_BITS-1:0]     window_count;
  logic [ESUM_BITS-1:0]      window_esum;
  logic [ET_BITS-1:0]        window_et;
  logic [1:0]                window_left;
  logic                      found_before;
  logic [1:0]                left_before;
  logic                      hit;

  assign found_before = sum_first ? 1'b0 : found;
  assign left_before  = sum_first ? 2'd0 : window_left;
  assign hit          = sum_over & ~found_before;

  // The window stops at layer 31 by itself, because the first layer of
  // the next cluster clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found        <= 1'b0;
      start_layer  <= '0;
      start_margin <= '0;
      start_esum   <= '0;
      window_count <= '0;
      window_esum  <= '0;
      window_et    <= '0;
      window_left  <= '0;
    end else if (sum_valid) begin
      if (hit) begin
        found        <= 1'b1;
        start_layer  <= sum_layer;
        start_margin <= sum_margin;
        start_esum   <= sum_esum;
        window_count <= sum_count;
        window_esum  <= sum_esum;
        window_et    <= sum_et;
        window_left  <= 2'd3;
      end else if (left_before != 2'd0) begin
        window_count <= window_count + sum_count;
        window_esum  <= window_esum + sum_esum;
        window_et    <= window_et + sum_et;
        window_left  <= left_before - 2'd1;
      end else if (sum_first) begin
        found        <= 1'b0;
        start_layer  <= '0;
        start_margin <= '0;
        start_esum   <= '0;
        window_count <= '0;
        window_esum  <= '0;
        window_et    <= '0;
        window_left  <= '0;
      end
    end
  end

  // Cluster end
  logic                 end_valid;
  logic [1:0]           end_round;
  logic [ESUM_BITS-1:0] end_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_round <= '0;
      end_total <= '0;
    end else begin
      end_valid <= sum_valid & (sum_layer == LAST_LAYER);
      end_round <= sum_round;
      end_total <= cumulative;
    end
  end

  // ----------------------------------------------------------------------
  // Cluster result
  // ----------------------------------------------------------------------
  logic [3:0]                  slot;
  logic                        slot_seeded;
  logic                        keep;
  logic                        qualifying;
  logic [CAND_ENERGY_BITS-1:0] energy;
  logic [HITS_BITS-1:0]        hits;

  assign slot        = {end_round, 2'(SCANNER)};
  assign slot_seeded = seeded[slot];
  assign keep        = found & slot_seeded;
  assign qualifying  = keep & (end_total >= ESUM_BITS'(t_cand));

  always_comb begin
    if (!slot_seeded) begin
      energy = '0;
    end else if (end_total[ESUM_BITS-1:CAND_ENERGY_BITS] != '0) begin
      energy = '1;
    end else begin
      energy = end_total[CAND_ENERGY_BITS-1:0];
    end
  end

  always_comb begin
    if (!keep) begin
      hits = '0;
    end else if (window_count[COUNT_BITS-1:HITS_BITS] != '0) begin
      hits = '1;
    end else begin
      hits = window_count[HITS_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= end_valid;
    end
  end

  // These registers load once a round, so their clock is gated. Reset
  // opens the gate so that the synchronous reset still reaches them.
  logic result_clk;

  sdf_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (end_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      fraction_numerator <= '0;
      fraction_divisor   <= '0;
      time_numerator     <= '0;
      time_divisor       <= '0;
      carry              <= '0;
    end else begin
      fraction_numerator <= start_margin;
      fraction_divisor   <= start_esum;
      time_numerator     <= window_et;
      time_divisor       <= window_esum;
      carry              <= {hits, qualifying, truncated, keep ? start_layer : 5'd0, energy};
    end
  end

endmodule
