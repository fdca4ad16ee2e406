// ======================================================================
// sdf_order_queue.sv  Event order queue of partition numbers
// ======================================================================

module sdf_order_queue
  import sdf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [STREAMS-1:0] push,
  input  logic               pop,

  output logic               empty,
  output logic [2:0]         head
);

  localparam int PTR_BITS = 5;

  logic [STREAMS-1:0]                push_q;
  logic [ORDER_QUEUE_DEPTH-1:0][2:0] entry;
  logic [PTR_BITS-1:0]               write_ptr;
  logic [PTR_BITS-1:0]               read_ptr;
  logic [PTR_BITS:0]                 count;

  // ----------------------------------------------------------------------
  // Push offsets
  // ----------------------------------------------------------------------
  // Pushes of one cycle take consecutive entries in ascending partition
  // order. The queue is not checked for space: a partition accepts at most
  // one window per 150 cycles and each event leaves about 325 cycles after
  // its start, so at most 18 events are ever waiting.
  logic [STREAMS-1:0][2:0] offset;
  logic [2:0]              push_count;

  always_comb begin
    push_count = '0;
    for (int c = 0; c < STREAMS; c++) begin
      offset[c]  = push_count;
      push_count = push_count + 3'(push_q[c]);
    end
  end

  // ----------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= '0;
    end else begin
      push_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      for (int c = 0; c < STREAMS; c++) begin
        if (push_q[c]) begin
          entry[write_ptr + PTR_BITS'(offset[c])] <= 3'(c);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(push_count);
      read_ptr  <= read_ptr + PTR_BITS'(pop);
      count     <= count + (PTR_BITS+1)'(push_count) - (PTR_BITS+1)'(pop);
    end
  end

  assign empty = count == '0;
  assign head  = entry[read_ptr];

endmodule
