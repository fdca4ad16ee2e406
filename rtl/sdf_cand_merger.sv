// ======================================================================
// sdf_cand_merger.sv  Event-ordered candidate output
// ======================================================================

module sdf_cand_merger
  import sdf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      queue_empty,
  input  logic [2:0]                                queue_head,
  output logic                                      queue_pop,

  input  logic        [STREAMS-1:0]                 list_valid,
  input  logic        [STREAMS-1:0]                 list_truncated,
  input  cand_entry_t [STREAMS-1:0][CAND_KEEP-1:0]  list_entry,
  output logic        [STREAMS-1:0]                 list_consume,

  output logic                                      cand_valid,
  output logic                                      cand_last,
  output logic        [CAND_BITS-1:0]               cand_data
);

  // ----------------------------------------------------------------------
  // Event sequencing
  // ----------------------------------------------------------------------
  logic       active;
  logic [2:0] partition;
  logic [1:0] index;
  logic [7:0] tag;
  logic       start;
  logic       load;
  logic       last_word;
  logic [2:0] select_partition;
  logic [1:0] select_index;

  assign start            = !active && !queue_empty && list_valid[queue_head];
  assign load             = start || active;
  assign select_partition = active ? partition : queue_head;
  assign select_index     = active ? index : 2'd0;
  assign last_word        = active && (index == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      partition <= '0;
      index     <= '0;
    end else if (start) begin
      active    <= 1'b1;
      partition <= queue_head;
      index     <= 2'd1;
    end else if (active) begin
      active    <= !last_word;
      index     <= index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (last_word) begin
      tag <= tag + 8'd1;
    end
  end

  assign queue_pop = start;

  always_comb begin
    list_consume = '0;
    list_consume[queue_head] = start;
  end

  // ----------------------------------------------------------------------
  // Word packing
  // ----------------------------------------------------------------------
  cand_entry_t          entry;
  logic                 truncated;
  logic [CAND_BITS-1:0] word;

  localparam int LIST_ENTRY_BITS = 1 + 4 + DEPTH_BITS + TIME_Q_BITS + CAND_ENERGY_BITS + HITS_BITS;

  logic [STREAMS*CAND_KEEP*LIST_ENTRY_BITS-1:0] list_flat;
  logic [4:0]                              entry_index;

  assign list_flat   = list_entry;
  assign entry_index = {select_partition, select_index};
  assign entry       = list_flat[entry_index*LIST_ENTRY_BITS +: LIST_ENTRY_BITS];

  assign truncated = entry.valid && list_truncated[select_partition];
  assign word      = {entry.valid, select_partition, tag, entry.slot, truncated,
                      entry.depth, entry.time_q, entry.energy, 1'b0, entry.hits};

  // ----------------------------------------------------------------------
  // Word register and output register
  // ----------------------------------------------------------------------
  logic                 word_valid;
  logic                 word_last;
  logic [CAND_BITS-1:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= load;
      word_last  <= last_word;
      word_data  <= load ? word : '0;
    end
  end

  // Placed near the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_last  <= 1'b0;
      cand_data  <= '0;
    end else begin
      cand_valid <= word_valid;
      cand_last  <= word_last;
      cand_data  <= word_data;
    end
  end

endmodule
