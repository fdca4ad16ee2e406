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
  input  logic [1:0][7:0]             push_address_next,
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
  // The compares are made one cycle ahead, against the address that the
  // lane merge register will hold next and the valid entries as they will
  // stand after this cycle, so the merge select starts from a flop.
  // The leaving head is never merged into: an update to its address takes
  // a new entry and is forwarded in the read-modify-write pipeline.
  logic [1:0][DEPTH-1:0]            early_match;
  logic [1:0]                       early_hit;
  logic [1:0][DEPTH-1:0]            match;
  logic [1:0]                       hit;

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

  assign shifted_valid = {1'b0, entry_valid[DEPTH-1:1]};
  assign first_free    = ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};
  assign allocate[0]   = push_valid[0] && !hit[0];
  assign allocate[1]   = push_valid[1] && !hit[1];
  assign second_free   = allocate[0] ? {first_free[DEPTH-2:0], 1'b0} : first_free;
  assign slot0         = first_free & {DEPTH{allocate[0]}};
  assign slot1         = second_free & {DEPTH{allocate[1]}};
  assign load0         = slot0 | {1'b0, match[0][DEPTH-1:1]};
  assign load1         = slot1 | {1'b0, match[1][DEPTH-1:1]};
  assign drop          = allocate[1] && allocate[0] && first_free[DEPTH-1];

  // ----------------------------------------------------------------------
  // Entry sums
  // ----------------------------------------------------------------------
  // The matched operand is zero on a miss, so one adder per port serves
  // both a merge and a new entry. Entry 0 never matches.
  logic [1:0][ENTRY_COUNT_BITS:0]   sum_count;
  logic [1:0][ENTRY_ESUM_BITS:0]    sum_esum;
  logic [1:0][ENTRY_ET_BITS:0]      sum_et;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [UPDATE_COUNT_BITS-1:0] update_count;
    logic [UPDATE_ESUM_BITS-1:0]  update_esum;
    logic [UPDATE_ET_BITS-1:0]    update_et;
    logic [ENTRY_COUNT_BITS-1:0]  count;
    logic [ENTRY_ESUM_BITS-1:0]   esum;
    logic [ENTRY_ET_BITS-1:0]     et;
    logic                         equal_push0;
    logic                         equal_push1;
    logic [DEPTH-1:0]             early;
    logic [DEPTH-1:0]             next_early;

    // Match and hit
    assign early       = early_match[port];
    assign match[port] = early & {DEPTH{push_valid[port]}};
    assign hit[port]   = push_valid[port] && early_hit[port];

    // Matched entry and sum
    always_comb begin
      count = '0;
      esum  = '0;
      et    = '0;
      for (int i = 1; i < DEPTH; i++) begin
        count = count | (entry_count[i] & {ENTRY_COUNT_BITS{early[i]}});
        esum  = esum | (entry_esum[i] & {ENTRY_ESUM_BITS{early[i]}});
        et    = et | (entry_et[i] & {ENTRY_ET_BITS{early[i]}});
      end
    end

    assign update_count        = push_update[port][UPDATE_COUNT_BITS-1:0];
    assign update_esum         = push_update[port][UPDATE_COUNT_BITS +: UPDATE_ESUM_BITS];
    assign update_et           = push_update[port][UPDATE_COUNT_BITS+UPDATE_ESUM_BITS +: UPDATE_ET_BITS];
    assign sum_count[port]     = {1'b0, count} + (ENTRY_COUNT_BITS + 1)'(update_count);
    assign sum_esum[port]      = {1'b0, esum} + (ENTRY_ESUM_BITS + 1)'(update_esum);
    assign sum_et[port]        = {1'b0, et} + (ENTRY_ET_BITS + 1)'(update_et);

    // Early compares for the next cycle
    assign equal_push0 = (push_address[0] == push_address_next[port]);
    assign equal_push1 = (push_address[1] == push_address_next[port]);

    for (genvar i = 0; i < DEPTH; i++) begin : g_next
      if (i == 0 || i == DEPTH - 1) begin : g_edge
        assign next_early[i] = (i != 0) && ((slot0[i] && equal_push0) || (slot1[i] && equal_push1));
      end
      else begin : g_inner
        assign next_early[i] = slot0[i] ? equal_push0
                             : slot1[i] ? equal_push1
                             : shifted_valid[i] && (entry_address[i+1] == push_address_next[port]);
      end
    end


    always_ff @(posedge clk) begin
      if (!rst_n) begin
        early_match[port] <= '0;
        early_hit[port]   <= 1'b0;
      end
      else begin
        early_match[port] <= next_early;
        early_hit[port]   <= |next_early;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Entry update
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end
    else begin
      entry_valid <= shifted_valid | slot0 | slot1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [7:0]                  address;
    logic [ENTRY_COUNT_BITS-1:0] count;
    logic [ENTRY_ESUM_BITS-1:0]  esum;
    logic [ENTRY_ET_BITS-1:0]    et;
    logic [7:0]                  shift_address;
    logic [ENTRY_COUNT_BITS-1:0] shift_count;
    logic [ENTRY_ESUM_BITS-1:0]  shift_esum;
    logic [ENTRY_ET_BITS-1:0]    shift_et;

    // The last entry holds when nothing is written to it
    if (i < DEPTH - 1) begin : g_shift
      assign shift_address = entry_address[i+1];
      assign shift_count   = entry_count[i+1];
      assign shift_esum    = entry_esum[i+1];
      assign shift_et      = entry_et[i+1];
    end
    else begin : g_hold
      assign shift_address = address;
      assign shift_count   = count;
      assign shift_esum    = esum;
      assign shift_et      = et;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        address <= '0;
        count   <= '0;
        esum    <= '0;
        et      <= '0;
      end
      else begin
        if (slot0[i]) begin
          address <= push_address[0];
        end
        else if (slot1[i]) begin
          address <= push_address[1];
        end
        else begin
          address <= shift_address;
        end

        if (load0[i]) begin
          count <= sum_count[0][ENTRY_COUNT_BITS-1:0];
          esum  <= sum_esum[0][ENTRY_ESUM_BITS-1:0];
          et    <= sum_et[0][ENTRY_ET_BITS-1:0];
        end
        else if (load1[i]) begin
          count <= sum_count[1][ENTRY_COUNT_BITS-1:0];
          esum  <= sum_esum[1][ENTRY_ESUM_BITS-1:0];
          et    <= sum_et[1][ENTRY_ET_BITS-1:0];
        end
        else begin
          count <= shift_count;
          esum  <= shift_esum;
          et    <= shift_et;
        end
      end
    end

    assign entry_address[i] = address;
    assign entry_count[i]   = count;
    assign entry_esum[i]    = esum;
    assign entry_et[i]      = et;
  end

  // ----------------------------------------------------------------------
  // Schedule checks
  // ----------------------------------------------------------------------
  // The checks wait for the queue's first reset, because the state before
  // it is arbitrary. The flag is left out of synthesis with them: although
  // no gate remains of it, it changed the partition's mapped netlist.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Early compares agree with the addresses they stand for
  for (genvar port = 0; port < 2; port++) begin : g_early
    for (genvar i = 1; i < DEPTH; i++) begin : g_entry
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(push_valid[port] && (early_match[port][i] != (entry_valid[i] && (entry_address[i] == push_address[port])))));
    end
  end

  // Entry widths hold every sum the queue can form
  for (genvar port = 0; port < 2; port++) begin : g_width
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(push_valid[port] && (sum_count[port][ENTRY_COUNT_BITS] || sum_esum[port][ENTRY_ESUM_BITS] || sum_et[port][ENTRY_ET_BITS])));
  end
`endif

endmodule
