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
  output logic        [STREAMS-1:0]                 list_consume,
  input  cand_entry_t                               list_entry,
  input  logic                                      list_truncated,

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

  assign start            = !active && !queue_empty && list_valid[queue_head];
  assign load             = start || active;
  assign select_partition = active ? partition : queue_head;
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
  // Word fields and output register
  // ----------------------------------------------------------------------
  // The consumed sorter puts each entry on the list bus one cycle after the
  // merger's cycle for that word, which is when these fields hold it.
  logic       word_valid;
  logic       word_last;
  logic [2:0] word_stream;
  logic [7:0] word_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_last   <= 1'b0;
      word_stream <= '0;
      word_tag    <= '0;
    end else begin
      word_valid  <= load;
      word_last   <= last_word;
      word_stream <= load ? select_partition : '0;
      word_tag    <= load ? tag : '0;
    end
  end

  // Placed at the east edge. The list bus arrives from the sorters' send
  // registers through their OR gates alone, up to about 500 um in one
  // cycle, so no gate is added to it here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_last  <= 1'b0;
      cand_data  <= '0;
    end else begin
      cand_valid <= word_valid;
      cand_last  <= word_last;
      cand_data  <= {list_entry.valid, word_stream, word_tag, list_entry.slot, list_truncated,
                     list_entry.depth, list_entry.time_q, list_entry.energy, 1'b0, list_entry.hits};
    end
  end

endmodule
