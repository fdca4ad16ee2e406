// ======================================================================
// sdf_profile_scan.sv  Profile scanners, shared divider and emitter
// ======================================================================

module sdf_profile_scan
  import sdf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Window hand-off
  input  logic                               win_done,
  input  logic                               win_buffer,
  input  logic [THRESHOLD_BITS-1:0]          win_t_start,
  input  logic [THRESHOLD_BITS-1:0]          win_t_cand,
  input  logic [CLUSTERS-1:0]                win_seeded,
  input  logic [1:0]                         truncated,

  // Bank slice read and clear
  output logic [SLICES-1:0]                  rd_valid,
  output logic [SLICES-1:0]                  rd_buffer,
  output logic [SLICES-1:0][6:0]             rd_addr,
  input  logic [SLICES-1:0][PROFILE_BITS-1:0] rd_data,
  output logic                               clear_valid,
  output logic [6:0]                         clear_addr,
  output logic                               clear_done,

  // Records
  output logic                               res_valid,
  output logic [RECORD_BITS-1:0]             res_data
);

  // Time dividend is 512 * ET4
  localparam int DIVIDEND_BITS = ET_BITS + 9;
  localparam int SCAN_CYCLES   = CLUSTERS * LAYERS / SLICES;

  // Count from the cycle after win_done, then one cycle each for the
  // sequencer and the read port registers
  localparam logic [4:0] START_COUNT = 5'(SCAN_START_DELAY - 3);

  // ----------------------------------------------------------------------
  // Window settings
  // ----------------------------------------------------------------------
  // The next window's hand-off arrives while this window's last rounds are
  // still being scanned and divided, so its settings wait in the pending
  // set until its own scan starts.
  logic                      pending_buffer;
  logic [THRESHOLD_BITS-1:0] pending_t_start;
  logic [THRESHOLD_BITS-1:0] pending_t_cand;
  logic [CLUSTERS-1:0]       pending_seeded;
  logic                      active_buffer;
  logic [THRESHOLD_BITS-1:0] active_t_start;
  logic [THRESHOLD_BITS-1:0] active_t_cand;
  logic [CLUSTERS-1:0]       active_seeded;
  logic                      active_truncated;

  logic                      start_wait;
  logic [4:0]                start_count;
  logic                      scan_active;
  logic [6:0]                scan_index;
  logic                      scan_begin;

  assign scan_begin = start_wait & (start_count == '0);

  // Both sets load once a window, so their clocks are gated. Reset opens
  // the gates so that the synchronous reset still reaches them.
  logic pending_clk;
  logic active_clk;

  sdf_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (win_done | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  sdf_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (scan_begin | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_buffer  <= 1'b0;
      pending_t_start <= '0;
      pending_t_cand  <= '0;
      pending_seeded  <= '0;
    end else begin
      pending_buffer  <= win_buffer;
      pending_t_start <= win_t_start;
      pending_t_cand  <= win_t_cand;
      pending_seeded  <= win_seeded;
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_buffer  <= 1'b0;
      active_t_start <= '0;
      active_t_cand  <= '0;
      active_seeded  <= '0;
    end else begin
      active_buffer  <= pending_buffer;
      active_t_start <= pending_t_start;
      active_t_cand  <= pending_t_cand;
      active_seeded  <= pending_seeded;
    end
  end

  // ----------------------------------------------------------------------
  // Scan sequencer
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait  <= 1'b0;
      start_count <= '0;
    end else if (win_done) begin
      start_wait  <= 1'b1;
      start_count <= START_COUNT;
    end else if (scan_begin) begin
      start_wait  <= 1'b0;
    end else if (start_wait) begin
      start_count <= start_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_index  <= '0;
    end else if (scan_begin) begin
      scan_active <= 1'b1;
      scan_index  <= '0;
    end else if (scan_active) begin
      scan_active <= scan_index != 7'(SCAN_CYCLES - 1);
      scan_index  <= scan_index + 7'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------------
  // Scanner s reads layer L of cluster 4r+s from slice (L+s) mod 4, so
  // slice q serves scanner (q-L) mod 4 in that cycle.
  logic       read_valid;
  logic [6:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      rd_valid   <= '0;
      rd_buffer  <= '0;
      rd_addr    <= '0;
    end else begin
      read_valid <= scan_active;
      read_index <= scan_index;
      rd_valid   <= {SLICES{scan_active}};
      rd_buffer  <= {SLICES{active_buffer}};
      for (int q = 0; q < SLICES; q++) begin
        rd_addr[q] <= {scan_index[6:5], 2'(q) - scan_index[1:0], scan_index[4:2]};
      end
    end
  end

  // The drop flag of a buffer is final once its scan begins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_truncated <= 1'b0;
    end else if (read_valid & (read_index == '0)) begin
      active_truncated <= truncated[active_buffer];
    end
  end

  // Align the scan index with the returning data
  logic [SCAN_READ_LATENCY-1:0]      data_valid_delay;
  logic [SCAN_READ_LATENCY-1:0][6:0] data_index_delay;
  logic                              data_valid;
  logic [6:0]                        data_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_delay <= '0;
      data_index_delay <= '0;
    end else begin
      data_valid_delay <= {data_valid_delay[SCAN_READ_LATENCY-2:0], read_valid};
      data_index_delay <= {data_index_delay[SCAN_READ_LATENCY-2:0], read_index};
    end
  end

  assign data_valid = data_valid_delay[SCAN_READ_LATENCY-1];
  assign data_index = data_index_delay[SCAN_READ_LATENCY-1];

  // ----------------------------------------------------------------------
  // Scanners
  // ----------------------------------------------------------------------
  logic                                  result_valid;
  logic [SLICES-1:0]                     scanner_valid;
  logic [SLICES-1:0][THRESHOLD_BITS-1:0] fraction_numerator;
  logic [SLICES-1:0][ESUM_BITS-1:0]      fraction_divisor;
  logic [SLICES-1:0][ET_BITS-1:0]        time_numerator;
  logic [SLICES-1:0][ESUM_BITS-1:0]      time_divisor;
  logic [SLICES-1:0][CARRY_BITS-1:0]     carry;

  for (genvar s = 0; s < SLICES; s++) begin : g_scanner
    logic [1:0]              slice;
    logic [PROFILE_BITS-1:0] word;

    assign slice = data_index[1:0] + 2'(s);
    assign word  = rd_data[slice];

    sdf_scanner #(
      .SCANNER (s)
    ) u_scanner (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .in_valid           (data_valid),
      .in_layer           (data_index[4:0]),
      .in_round           (data_index[6:5]),
      .in_count           (word[COUNT_BITS-1:0]),
      .in_esum            (word[COUNT_BITS +: ESUM_BITS]),
      .in_et              (word[COUNT_BITS+ESUM_BITS +: ET_BITS]),
      .t_start            (active_t_start),
      .t_cand             (active_t_cand),
      .seeded             (active_seeded),
      .truncated          (active_truncated),
      .result_valid       (scanner_valid[s]),
      .fraction_numerator (fraction_numerator[s]),
      .fraction_divisor   (fraction_divisor[s]),
      .time_numerator     (time_numerator[s]),
      .time_divisor       (time_divisor[s]),
      .carry              (carry[s])
    );
  end

  // The scanners run in lockstep
  assign result_valid = scanner_valid[0];

  // ----------------------------------------------------------------------
  // Division
  // ----------------------------------------------------------------------
  logic                     div_valid;
  logic [DIVIDEND_BITS-1:0] div_dividend;
  logic [ESUM_BITS-1:0]     div_divisor;
  logic [CARRY_BITS:0]      div_tag;
  logic                     quotient_valid;
  logic [TIME_Q_BITS-1:0]   quotient;
  logic [CARRY_BITS:0]      quotient_tag;

  sdf_div_queue #(
    .DIVIDEND_BITS (DIVIDEND_BITS)
  ) u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .load               (result_valid),
    .fraction_numerator (fraction_numerator),
    .fraction_divisor   (fraction_divisor),
    .time_numerator     (time_numerator),
    .time_divisor       (time_divisor),
    .carry              (carry),
    .div_valid          (div_valid),
    .div_dividend       (div_dividend),
    .div_divisor        (div_divisor),
    .div_tag            (div_tag)
  );

  sdf_divider #(
    .DIVIDEND_BITS (DIVIDEND_BITS),
    .DIVISOR_BITS  (ESUM_BITS),
    .QUOTIENT_BITS (TIME_Q_BITS),
    .TAG_BITS      (CARRY_BITS + 1)
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (div_valid),
    .in_dividend  (div_dividend),
    .in_divisor   (div_divisor),
    .in_tag       (div_tag),
    .out_valid    (quotient_valid),
    .out_quotient (quotient),
    .out_tag      (quotient_tag)
  );

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------
  sdf_emitter u_emitter (
    .clk            (clk),
    .rst_n          (rst_n),
    .quotient_valid (quotient_valid),
    .quotient       (quotient),
    .tag            (quotient_tag),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  // ----------------------------------------------------------------------
  // Clear after reset
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_addr  <= '0;
      clear_done  <= 1'b0;
    end else if (clear_valid) begin
      clear_valid <= clear_addr != 7'd127;
      clear_addr  <= clear_addr + 7'd1;
      clear_done  <= clear_addr == 7'd127;
    end else if (!clear_done) begin
      clear_valid <= 1'b1;
    end
  end

endmodule
