// ======================================================================
// sdf_stream_in.sv  Stream input register, framing and window control
// ======================================================================

module sdf_stream_in
  import sdf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Stream pins
  input  logic [1:0]                    cs_valid,
  input  logic                          cs_start,
  input  logic                          cs_end,
  input  logic [WORD_BITS-1:0]          cs_word0,
  input  logic [WORD_BITS-1:0]          cs_word1,

  // Live configuration and readiness
  input  logic [THRESHOLD_BITS-1:0]     live_t_start,
  input  logic [THRESHOLD_BITS-1:0]     live_t_cand,
  input  logic [3:0][COORD_BITS-1:0]    live_wu,
  input  logic [3:0][COORD_BITS-1:0]    live_wv,
  input  logic                          committed,
  input  logic                          clear_done,

  // Words of the accepted window
  output logic [1:0]                    take,
  output logic [1:0][WORD_BITS-1:0]     word,
  output logic                          window_start,
  output logic                          window_last,
  output logic                          take_buffer,
  output logic [3:0][COORD_BITS-1:0]    window_wu,
  output logic [3:0][COORD_BITS-1:0]    window_wv,

  // Window hand-off to the scanner
  output logic                          win_done,
  output logic                          win_buffer,
  output logic [THRESHOLD_BITS-1:0]     win_t_start,
  output logic [THRESHOLD_BITS-1:0]     win_t_cand,

  // Truncation flags
  input  logic                          queue_drop,
  input  logic                          queue_drop_buffer,
  output logic [1:0]                    truncated,

  // Status
  output logic                          sts_ready,
  output logic                          sts_accept,
  output logic                          sts_frame_error
);

  localparam int LAST_POSITION = WINDOW_CYCLES - 1;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------
  logic [1:0]           in_valid;
  logic                 in_start;
  logic                 in_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_start <= 1'b0;
      in_end   <= 1'b0;
      word     <= '0;
    end
    else begin
      in_valid <= cs_valid;
      in_start <= cs_start;
      in_end   <= cs_end;
      word[0]  <= cs_word0;
      word[1]  <= cs_word1;
    end
  end

  // ----------------------------------------------------------------------
  // Window state
  // ----------------------------------------------------------------------
  // The window state is kept for every start on the stream, accepted or
  // not, so that framing errors are the same in both cases.
  logic       window_open;
  logic [7:0] position;
  logic       window_accepted;
  logic       window_ended;
  logic       window_taking;
  logic       next_buffer;
  logic       window_buffer;

  logic       new_start;
  logic       active;
  logic [7:0] position_now;
  logic       end_cycle;
  logic       early_end;
  logic       frame_error;
  logic       accept;
  logic       accepted_now;
  logic       ended_now;

  assign new_start    = in_start && !window_open;
  assign active       = window_open || in_start;
  assign position_now = new_start ? 8'd0 : position;
  assign end_cycle    = window_open && (position == 8'(LAST_POSITION));
  assign early_end    = in_end && active && !end_cycle;
  assign frame_error  = (in_start && window_open) || (in_end && !end_cycle);
  assign accept       = new_start && sts_ready;
  assign accepted_now = new_start ? sts_ready : window_accepted;
  assign ended_now    = window_open && window_ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open     <= 1'b0;
      position        <= '0;
      window_accepted <= 1'b0;
      window_ended    <= 1'b0;
      window_taking   <= 1'b0;
      next_buffer     <= 1'b0;
      window_buffer   <= 1'b0;
    end
    else begin
      window_open     <= active && !end_cycle;
      position        <= position_now + 8'd1;
      window_accepted <= accepted_now;
      window_ended    <= (ended_now || early_end) && !end_cycle;
      window_taking   <= active && accepted_now && !ended_now && !early_end && !end_cycle;
      if (accept) begin
        next_buffer   <= !next_buffer;
        window_buffer <= next_buffer;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Words taken into the accepted window
  // ----------------------------------------------------------------------
  // Words of the early end cycle itself are kept. The taking flag is
  // registered so that the word enables are two gates from a flop.
  assign window_start = accept;
  assign window_last  = end_cycle;
  assign take         = in_valid & {2{window_taking || accept}};
  assign take_buffer  = accept ? next_buffer : window_buffer;

  // ----------------------------------------------------------------------
  // Window copy of the configuration
  // ----------------------------------------------------------------------
  // The copy is loaded at the edge after the accepted start, so the
  // association reads the live set directly in the start cycle.
  logic                         copy_clk;
  logic [THRESHOLD_BITS-1:0]    copy_t_start;
  logic [THRESHOLD_BITS-1:0]    copy_t_cand;
  logic [3:0][COORD_BITS-1:0]   copy_wu;
  logic [3:0][COORD_BITS-1:0]   copy_wv;

  sdf_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (accept || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      copy_t_start <= '0;
      copy_t_cand  <= '0;
      copy_wu      <= '0;
      copy_wv      <= '0;
    end
    else begin
      copy_t_start <= live_t_start;
      copy_t_cand  <= live_t_cand;
      copy_wu      <= live_wu;
      copy_wv      <= live_wv;
    end
  end

  assign window_wu   = accept ? live_wu : copy_wu;
  assign window_wv   = accept ? live_wv : copy_wv;

  // The copy and the window's buffer hold until the next accepted start,
  // which is at least one cycle after the hand-off pulse.
  assign win_buffer  = window_buffer;
  assign win_t_start = copy_t_start;
  assign win_t_cand  = copy_t_cand;

  // ----------------------------------------------------------------------
  // Hand-off, truncation and status
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_done        <= 1'b0;
      truncated       <= '0;
      sts_ready       <= 1'b0;
      sts_accept      <= 1'b0;
      sts_frame_error <= 1'b0;
    end
    else begin
      win_done        <= end_cycle && window_accepted;
      sts_ready       <= clear_done && committed;
      sts_accept      <= accept;
      sts_frame_error <= frame_error;
      for (int b = 0; b < 2; b++) begin
        if (accept && (next_buffer == b[0])) begin
          truncated[b] <= 1'b0;
        end
        else if (queue_drop && (queue_drop_buffer == b[0])) begin
          truncated[b] <= 1'b1;
        end
      end
    end
  end

endmodule
