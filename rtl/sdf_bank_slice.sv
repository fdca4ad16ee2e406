// ======================================================================
// sdf_bank_slice.sv  Profile bank slice with read-modify-write pipeline
// ======================================================================

module sdf_bank_slice
  import sdf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Updates from the crossbar
  input  logic [1:0]                   push_valid,
  input  logic [1:0][7:0]              push_address,
  input  logic [1:0][7:0]              push_address_next,
  input  logic [1:0][UPDATE_BITS-1:0]  push_update,
  output logic                         queue_drop,

  // Scanner read and clear port
  input  logic                         rd_valid,
  input  logic                         rd_buffer,
  input  logic [6:0]                   rd_addr,
  output logic [PROFILE_BITS-1:0]      rd_data,

  // Clear after reset
  input  logic                         clear_valid,
  input  logic [6:0]                   clear_addr
);

  // ----------------------------------------------------------------------
  // Update queue
  // ----------------------------------------------------------------------
  logic                    head_valid;
  logic [7:0]              head_address;
  logic [ENTRY_BITS-1:0]   head_update;

  sdf_bank_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .push_valid        (push_valid),
    .push_address      (push_address),
    .push_address_next (push_address_next),
    .push_update       (push_update),
    .head_valid        (head_valid),
    .head_address      (head_address),
    .head_update       (head_update),
    .drop              (queue_drop)
  );

  // ----------------------------------------------------------------------
  // Pipeline registers
  // ----------------------------------------------------------------------
  // Address bit 7 is the event buffer, bits 6:0 the macro address.
  logic                    add_valid;
  logic [7:0]              add_address;
  logic [ENTRY_BITS-1:0]   add_update;
  logic                    select_memory0;
  logic                    select_memory1;
  logic                    select_write;
  logic                    select_last;

  logic                    write_valid;
  logic [7:0]              write_address;
  logic [PROFILE_BITS-1:0] write_data;
  logic [PROFILE_BITS-1:0] last_data;

  logic                    scan_valid;
  logic                    scan_buffer;
  logic [6:0]              scan_address;
  logic [1:0]              scan_clear;
  logic [1:0]              update_write;
  logic                    clear_pending;
  logic [6:0]              clear_address;

  // ----------------------------------------------------------------------
  // R stage: hazard compares
  // ----------------------------------------------------------------------
  // One behind reads the W register, two behind the last written word:
  // the macro read in the cycle of a write to the same address returns
  // the old word and is not used.
  logic near_hazard;
  logic far_hazard;

  assign near_hazard = add_valid && (add_address == head_address);
  assign far_hazard  = write_valid && (write_address == head_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid      <= 1'b0;
      add_address    <= '0;
      add_update     <= '0;
      select_memory0 <= 1'b0;
      select_memory1 <= 1'b0;
      select_write   <= 1'b0;
      select_last    <= 1'b0;
    end
    else begin
      add_valid      <= head_valid;
      add_address    <= head_address;
      add_update     <= head_update;
      select_memory0 <= head_valid && !near_hazard && !far_hazard && !head_address[7];
      select_memory1 <= head_valid && !near_hazard && !far_hazard && head_address[7];
      select_write   <= head_valid && near_hazard;
      select_last    <= head_valid && !near_hazard && far_hazard;
    end
  end

  // ----------------------------------------------------------------------
  // A stage: operand select and accumulate
  // ----------------------------------------------------------------------
  logic [1:0][63:0]        memory_read_data;
  logic [PROFILE_BITS-1:0] operand;
  logic [COUNT_BITS-1:0]   sum_count;
  logic [ESUM_BITS-1:0]    sum_esum;
  logic [ET_BITS-1:0]      sum_et;

  assign operand = (memory_read_data[0][PROFILE_BITS-1:0] & {PROFILE_BITS{select_memory0}})
                 | (memory_read_data[1][PROFILE_BITS-1:0] & {PROFILE_BITS{select_memory1}})
                 | (write_data & {PROFILE_BITS{select_write}})
                 | (last_data & {PROFILE_BITS{select_last}});

  assign sum_count = operand[COUNT_BITS-1:0] + COUNT_BITS'(add_update[ENTRY_COUNT_BITS-1:0]);
  assign sum_esum  = operand[COUNT_BITS +: ESUM_BITS] + ESUM_BITS'(add_update[ENTRY_COUNT_BITS +: ENTRY_ESUM_BITS]);
  assign sum_et    = operand[COUNT_BITS+ESUM_BITS +: ET_BITS] + ET_BITS'(add_update[ENTRY_COUNT_BITS+ENTRY_ESUM_BITS +: ENTRY_ET_BITS]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      last_data     <= '0;
    end
    else begin
      write_valid   <= add_valid;
      write_address <= add_address;
      write_data    <= {sum_et, sum_esum, sum_count};
      last_data     <= write_data;
    end
  end

  // ----------------------------------------------------------------------
  // Scanner port
  // ----------------------------------------------------------------------
  // The word read for the scanner is written back as zero one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid   <= 1'b0;
      scan_buffer  <= 1'b0;
      scan_address <= '0;
      rd_data      <= '0;
    end
    else begin
      scan_valid   <= rd_valid;
      scan_buffer  <= rd_buffer;
      scan_address <= rd_addr;
      if (scan_valid) begin
        rd_data <= scan_buffer ? memory_read_data[1][PROFILE_BITS-1:0] : memory_read_data[0][PROFILE_BITS-1:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write port selects
  // ----------------------------------------------------------------------
  // The selects of both write ports are registered beside the W stage, so
  // that only a small mux sits between a flop and each macro pin. The
  // clear after reset is taken one cycle late for the same reason.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_address <= '0;
      scan_clear    <= '0;
      update_write  <= '0;
    end
    else begin
      clear_pending <= clear_valid;
      clear_address <= clear_addr;
      for (int buffer = 0; buffer < 2; buffer++) begin
        scan_clear[buffer]   <= rd_valid && (rd_buffer == buffer[0]);
        update_write[buffer] <= add_valid && (add_address[7] == buffer[0]) && !clear_valid && !(rd_valid && (rd_buffer == buffer[0]));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Macros, one per event buffer
  // ----------------------------------------------------------------------
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic        scan_read;
    logic        update_read;
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_word_address;
    logic [63:0] write_word;

    // Read port
    assign scan_read    = rd_valid && (rd_buffer == buffer[0]);
    assign update_read  = head_valid && (head_address[7] == buffer[0]);
    assign read_enable  = scan_read || update_read;
    assign read_address = scan_read ? rd_addr : head_address[6:0];

    // Write port: clear after reset, then scanner clear, then update
    assign write_enable = clear_pending || scan_clear[buffer] || update_write[buffer];

    assign write_word_address = clear_pending      ? clear_address
                              : scan_clear[buffer] ? scan_address
                              : write_address[6:0];

    assign write_word = {{(64 - PROFILE_BITS){1'b0}}, write_data & {PROFILE_BITS{update_write[buffer]}}};

    sdf_sram u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (memory_read_data[buffer]),
      .write_enable  (write_enable),
      .write_address (write_word_address),
      .write_data    (write_word)
    );
  end

  // ----------------------------------------------------------------------
  // Schedule checks
  // ----------------------------------------------------------------------
  // The checks wait for the slice's first reset, because the state before
  // it is arbitrary. The flag is left out of synthesis with them: although
  // no gate remains of it, it changed the partition's mapped netlist.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Scanner and update pipeline on different buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_schedule
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(g_buffer[buffer].scan_read && g_buffer[buffer].update_read));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(scan_clear[buffer] && write_valid && (write_address[7] == buffer[0])));
  end

  // Clear after reset ahead of all traffic
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((clear_valid || clear_pending) && (head_valid || add_valid || write_valid || rd_valid)));
`endif

endmodule
