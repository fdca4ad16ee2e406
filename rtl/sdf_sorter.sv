// ======================================================================
// sdf_sorter.sv  Top-four insertion sorter for one partition
// ======================================================================

module sdf_sorter
  import sdf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         rec_valid,
  input  logic [RECORD_BITS-1:0]       rec_data,

  input  logic                         consume,
  output logic                         list_valid,

  input  cand_entry_t                  list_entry_in,
  input  logic                         list_truncated_in,
  output cand_entry_t                  list_entry_out,
  output logic                         list_truncated_out
);

  // ----------------------------------------------------------------------
  // Record fields
  // ----------------------------------------------------------------------
  // Records carry no slot. Every accepted window gives 16 records in slot
  // order, so the count of records since reset, modulo 16, is the slot.
  result_record_t record;
  cand_entry_t    incoming;
  logic [3:0]     record_slot;
  logic           first_slot;
  logic           last_slot;

  assign record            = rec_data;
  assign incoming.valid    = 1'b1;
  assign incoming.slot     = record_slot;
  assign incoming.depth    = record.depth;
  assign incoming.time_q   = record.time_q;
  assign incoming.energy   = record.energy;
  assign incoming.hits     = record.hits;
  assign first_slot        = record_slot == 4'd0;
  assign last_slot         = record_slot == 4'd15;

  // ----------------------------------------------------------------------
  // Insertion
  // ----------------------------------------------------------------------
  // Records arrive in slot order, so an entry of equal depth already holds
  // the lower slot and stays ahead of the new record.
  cand_entry_t [CAND_KEEP-1:0] working;
  cand_entry_t [CAND_KEEP-1:0] base;
  cand_entry_t [CAND_KEEP-1:0] shifted;
  cand_entry_t [CAND_KEEP-1:0] inserted;
  logic        [CAND_KEEP-1:0] ahead;
  logic        [CAND_KEEP-1:0] ahead_before;

  assign base         = first_slot ? '0 : working;
  assign shifted      = {base[CAND_KEEP-2:0], incoming};
  assign ahead_before = {ahead[CAND_KEEP-2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < CAND_KEEP; i++) begin
      ahead[i] = base[i].valid && (base[i].depth >= record.depth);
    end
  end

  always_comb begin
    for (int i = 0; i < CAND_KEEP; i++) begin
      if (!record.qualifying || ahead[i]) begin
        inserted[i] = base[i];
      end else if (ahead_before[i]) begin
        inserted[i] = incoming;
      end else begin
        inserted[i] = shifted[i];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Working list and holding register
  // ----------------------------------------------------------------------
  // Both lists and the slot count change only on records, so their clocks
  // are gated, as is the send register below. The gates open during reset so that the synchronous reset
  // takes effect.
  logic working_clk;
  logic holding_clk;
  logic hand_off;

  assign hand_off = rec_valid && last_slot;

  sdf_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (rec_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  sdf_clock_gate u_holding_gate (
    .clk       (clk),
    .enable    (hand_off || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge working_clk) begin
    if (!rst_n) begin
      working     <= '0;
      record_slot <= '0;
    end else begin
      working     <= inserted;
      record_slot <= record_slot + 4'd1;
    end
  end

  cand_entry_t [CAND_KEEP-1:0] held_entry;
  logic                        held_truncated;

  always_ff @(posedge holding_clk) begin
    if (!rst_n) begin
      held_entry     <= '0;
      held_truncated <= 1'b0;
    end else begin
      held_entry     <= inserted;
      held_truncated <= record.truncated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
    end else if (hand_off) begin
      list_valid <= 1'b1;
    end else if (consume) begin
      list_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Send register and list bus
  // ----------------------------------------------------------------------
  // The send register holds the four held entries in the four cycles after
  // consume and is zero at every other time, reset included, so the six
  // sorters share one bus by OR. The bus runs from the westmost sorter to
  // the merger's output register at the east edge, about 500 um, in one
  // cycle, so it may pass nothing but these OR gates.
  logic        send_clk;
  logic [2:0]  send_step;
  cand_entry_t send_next;
  cand_entry_t send_entry;
  logic        send_truncated;

  assign send_next = send_step[2] ? '0 : held_entry[send_step[1:0]];

  sdf_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (consume || send_step != 3'd0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (!rst_n) begin
      send_step      <= '0;
      send_entry     <= '0;
      send_truncated <= 1'b0;
    end else begin
      send_step      <= send_step[2] ? 3'd0 : send_step + 3'd1;
      send_entry     <= send_next;
      send_truncated <= send_next.valid && held_truncated;
    end
  end

  assign list_entry_out     = list_entry_in | send_entry;
  assign list_truncated_out = list_truncated_in | send_truncated;

endmodule
