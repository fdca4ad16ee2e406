// ======================================================================
// sdf_bank_queue.sv  Bank slice update queue with merging
// ======================================================================

module sdf_bank_queue
  import sdf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [1:0]                  push_valid,
  input  logic [1:0][7:0]             push_address,
  input  logic [1:0][UPDATE_BITS-1:0] push_update,

  output logic                        head_valid,
  output logic [7:0]                  head_address,
  output logic [ENTRY_BITS-1:0]       head_update,

  output logic                        drop
);

  localparam int DEPTH = QUEUE_DEPTH;

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------
  // Entry 0 is the head and leaves for the read stage in every cycle in
  // which it is valid, so the entries shift down by one each cycle and
  // the valid bits stay a thermometer code.
  logic [DEPTH-1:0]                        entry_valid;
  logic [DEPTH-1:0][7:0]                   entry_address;
  logic [DEPTH-1:0][ENTRY_COUNT_BITS-1:0]  entry_count;
  logic [DEPTH-1:0][ENTRY_ESUM_BITS-1:0]   entry_esum;
  logic [DEPTH-1:0][ENTRY_ET_BITS-1:0]     entry_et;

  assign head_valid   = entry_valid[0];
  assign head_address = entry_address[0];
  assign head_update  = {entry_et[0], entry_esum[0], entry_count[0]};

  // ----------------------------------------------------------------------
  // Address match
  // ----------------------------------------------------------------------
  // The leaving head is never merged into: an update to its address takes
  // a new entry and is forwarded in the read-modify-write pipeline.
  logic [1:0][DEPTH-1:0] match;
  logic [1:0]            hit;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      match[port][0] = 1'b0;
      for (int i = 1; i < DEPTH; i++) begin
        match[port][i] = push_valid[port] && entry_valid[i] && (entry_address[i] == push_address[port]);
      end
      hit[port] = |match[port];
    end
  end

  // ----------------------------------------------------------------------
  // Entry sums
  // ----------------------------------------------------------------------
  // The matched operand is zero on a miss, so one adder per port serves
  // both a merge and a new entry.
  logic [1:0][ENTRY_COUNT_BITS-1:0] matched_count;
  logic [1:0][ENTRY_ESUM_BITS-1:0]  matched_esum;
  logic [1:0][ENTRY_ET_BITS-1:0]    matched_et;
  logic [1:0][ENTRY_COUNT_BITS:0]   sum_count;
  logic [1:0][ENTRY_ESUM_BITS:0]    sum_esum;
  logic [1:0][ENTRY_ET_BITS:0]      sum_et;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      matched_count[port] = '0;
      matched_esum[port]  = '0;
      matched_et[port]    = '0;
      for (int i = 1; i < DEPTH; i++) begin
        matched_count[port] = matched_count[port] | (entry_count[i] & {ENTRY_COUNT_BITS{match[port][i]}});
        matched_esum[port]  = matched_esum[port] | (entry_esum[i] & {ENTRY_ESUM_BITS{match[port][i]}});
        matched_et[port]    = matched_et[port] | (entry_et[i] & {ENTRY_ET_BITS{match[port][i]}});
      end
      sum_count[port] = {1'b0, matched_count[port]} + (ENTRY_COUNT_BITS + 1)'(push_update[port][UPDATE_COUNT_BITS-1:0]);
      sum_esum[port]  = {1'b0, matched_esum[port]} + (ENTRY_ESUM_BITS + 1)'(push_update[port][UPDATE_COUNT_BITS +: UPDATE_ESUM_BITS]);
      sum_et[port]    = {1'b0, matched_et[port]} + (ENTRY_ET_BITS + 1)'(push_update[port][UPDATE_COUNT_BITS+UPDATE_ESUM_BITS +: UPDATE_ET_BITS]);
    end
  end

  // ----------------------------------------------------------------------
  // Allocation
  // ----------------------------------------------------------------------
  // Lane 0 always finds a free entry because the head leaves whenever the
  // queue is not empty. Lane 1 takes the entry after it, if there is one.
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;
  logic [1:0]       allocate;
  logic [DEPTH-1:0] slot0;
  logic [DEPTH-1:0] slot1;
  logic [DEPTH-1:0] load0;
  logic [DEPTH-1:0] load1;

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_valid[i] = entry_valid[i+1];
    end
    shifted_valid[DEPTH-1] = 1'b0;

    first_free[0] = !shifted_valid[0];
    for (int i = 1; i < DEPTH; i++) begin
      first_free[i] = !shifted_valid[i] && shifted_valid[i-1];
    end

    allocate[0] = push_valid[0] && !hit[0];
    allocate[1] = push_valid[1] && !hit[1];

    second_free[0] = !allocate[0] && first_free[0];
    for (int i = 1; i < DEPTH; i++) begin
      second_free[i] = allocate[0] ? first_free[i-1] : first_free[i];
    end

    slot0 = first_free & {DEPTH{allocate[0]}};
    slot1 = second_free & {DEPTH{allocate[1]}};

    for (int i = 0; i < DEPTH - 1; i++) begin
      load0[i] = slot0[i] || match[0][i+1];
      load1[i] = slot1[i] || match[1][i+1];
    end
    load0[DEPTH-1] = slot0[DEPTH-1];
    load1[DEPTH-1] = slot1[DEPTH-1];
  end

  assign drop = allocate[1] && allocate[0] && first_free[DEPTH-1];

  // ----------------------------------------------------------------------
  // Entry update
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_address <= '0;
      entry_count   <= '0;
      entry_esum    <= '0;
      entry_et      <= '0;
    end
    else begin
      entry_valid <= shifted_valid | slot0 | slot1;
      for (int i = 0; i < DEPTH; i++) begin
        if (slot0[i]) begin
          entry_address[i] <= push_address[0];
        end
        else if (slot1[i]) begin
          entry_address[i] <= push_address[1];
        end
        else if (i < DEPTH - 1) begin
          entry_address[i] <= entry_address[(i+1)%DEPTH];
        end

        if (load0[i]) begin
          entry_count[i] <= sum_count[0][ENTRY_COUNT_BITS-1:0];
          entry_esum[i]  <= sum_esum[0][ENTRY_ESUM_BITS-1:0];
          entry_et[i]    <= sum_et[0][ENTRY_ET_BITS-1:0];
        end
        else if (load1[i]) begin
          entry_count[i] <= sum_count[1][ENTRY_COUNT_BITS-1:0];
          entry_esum[i]  <= sum_esum[1][ENTRY_ESUM_BITS-1:0];
          entry_et[i]    <= sum_et[1][ENTRY_ET_BITS-1:0];
        end
        else if (i < DEPTH - 1) begin
          entry_count[i] <= entry_count[(i+1)%DEPTH];
          entry_esum[i]  <= entry_esum[(i+1)%DEPTH];
          entry_et[i]    <= entry_et[(i+1)%DEPTH];
        end
      end
    end
  end

  // Entry widths hold every sum the queue can form
  for (genvar port = 0; port < 2; port++) begin : g_width
    assert property (@(posedge clk) disable iff (!rst_n)
      !(push_valid[port] && (sum_count[port][ENTRY_COUNT_BITS] || sum_esum[port][ENTRY_ESUM_BITS] || sum_et[port][ENTRY_ET_BITS])));
  end

endmodule
