// ======================================================================
// sdf_cfg_sender.sv  Configuration and counter handshake, hclk side
// ======================================================================

module sdf_cfg_sender
  import sdf_pkg::*;
(
  input  logic                 hclk,
  input  logic                 rst_n,
  input  logic                 trigger_reset,

  // Register block
  input  logic [5:0][19:0]     cfg_word,
  input  logic [5:0]           word_write,
  input  logic                 commit_write,
  input  logic                 clear_write,
  output logic                 pending,

  input  logic                 rd_request,
  input  logic [2:0]           rd_request_index,
  output logic                 rd_done,

  // clk side, synchronized here
  input  logic                 clk_hs,
  input  logic                 cfg_ack,
  input  logic                 rd_ack,

  output logic                 host_hs,
  output logic                 cfg_req,
  output logic [2:0]           cfg_req_addr,
  output logic [19:0]          cfg_req_data,
  output logic                 rd_req,
  output logic [2:0]           rd_index
);

  // ----------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------
  logic clk_hs_seen;
  logic cfg_ack_seen;
  logic rd_ack_seen;

  sdf_sync u_clk_hs_sync (
    .clk (hclk),
    .d   (clk_hs),
    .q   (clk_hs_seen)
  );

  sdf_sync u_cfg_ack_sync (
    .clk (hclk),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  sdf_sync u_rd_ack_sync (
    .clk (hclk),
    .d   (rd_ack),
    .q   (rd_ack_seen)
  );

  // ----------------------------------------------------------------------
  // Handshake reset state
  // ----------------------------------------------------------------------
  // Request toggles and held data are cleared only while the clk side is
  // seen in handshake reset. The hclk side leaves its own handshake reset
  // two cycles after that, so the cleared values reach the clk side first.
  logic       raw_reset;
  logic [1:0] confirm;
  logic       channel_down;

  assign raw_reset    = !rst_n || trigger_reset;
  assign channel_down = host_hs || clk_hs_seen;

  always_ff @(posedge hclk) begin
    if (raw_reset) begin
      host_hs <= 1'b1;
      confirm <= '0;
    end else if (host_hs) begin
      if (confirm == 2'd2) begin
        host_hs <= 1'b0;
      end
      if (clk_hs_seen && (confirm != 2'd2)) begin
        confirm <= confirm + 2'd1;
      end
    end else begin
      confirm <= '0;
    end
  end

  // ----------------------------------------------------------------------
  // Pending words and commands
  // ----------------------------------------------------------------------
  // A command is sent after the words pending when it was written. Each
  // command keeps that set as its barrier.
  logic [5:0] word_pending;
  logic [5:0] commit_barrier;
  logic [5:0] clear_barrier;
  logic       commit_pending;
  logic       clear_pending;
  logic [5:0] word_mask;
  logic [5:0] word_pick;
  logic [2:0] word_addr;
  logic       cfg_idle;
  logic       load;
  logic [5:0] sent_word;
  logic       sent_commit;
  logic       sent_clear;
  logic [5:0] rewritten;
  logic [5:0] word_done;
  logic [5:0] word_left;

  assign word_mask = commit_pending ? commit_barrier : (clear_pending ? clear_barrier : word_pending);
  assign word_pick = word_mask & (~word_mask + 6'd1);

  always_comb begin
    word_addr = '0;
    for (int w = 0; w < 6; w++) begin
      if (word_pick[w]) begin
        word_addr = 3'(w);
      end
    end
  end

  assign cfg_idle    = !channel_down && (cfg_req == cfg_ack_seen);
  assign load        = cfg_idle && ((word_mask != '0) || commit_pending || clear_pending);
  assign sent_word   = load ? word_pick : '0;
  assign sent_commit = load && (word_mask == '0) && commit_pending;
  assign sent_clear  = load && (word_mask == '0) && !commit_pending;

  // A word that a pending commit sends from its held copy, but that was
  // written again since, stays pending for the next commit.
  assign word_done = sent_word & ~(rewritten & {6{commit_pending}});
  assign word_left = (word_pending & ~word_done) | word_write;

  // After any handshake reset every word and a commit are sent once
  always_ff @(posedge hclk) begin
    if (host_hs) begin
      word_pending   <= '1;
      commit_barrier <= '1;
      commit_pending <= 1'b1;
    end else begin
      word_pending   <= word_left;
      commit_barrier <= (commit_barrier & ~sent_word) | (commit_write ? word_left : '0);
      commit_pending <= (commit_pending && !sent_commit) || commit_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      clear_barrier <= '0;
      clear_pending <= 1'b0;
    end else begin
      clear_barrier <= (clear_barrier & ~word_done) | (clear_write ? word_left : '0);
      clear_pending <= (clear_pending && !sent_clear) || clear_write;
    end
  end

  // ----------------------------------------------------------------------
  // Words held for a commit
  // ----------------------------------------------------------------------
  // A commit carries the words as they stood when it was written, or at
  // the end of a reset, so a word written after that cannot go live with
  // it. While a commit is pending its words are sent from these copies.
  logic             hold_take;
  logic [5:0][19:0] held_word;

  assign hold_take = raw_reset || commit_write;

  always_ff @(posedge hclk) begin
    if (hold_take) begin
      held_word <= cfg_word;
    end
  end

  always_ff @(posedge hclk) begin
    if (hold_take) begin
      rewritten <= word_write;
    end else begin
      rewritten <= (rewritten & ~sent_word) | word_write;
    end
  end

  assign pending = (word_pending != '0) || commit_pending || clear_pending
                || (cfg_req != cfg_ack_seen) || host_hs;

  // ----------------------------------------------------------------------
  // Configuration request
  // ----------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (clk_hs_seen) begin
      cfg_req      <= 1'b0;
      cfg_req_addr <= '0;
      cfg_req_data <= '0;
    end else if (load) begin
      cfg_req <= !cfg_req;
      if (word_mask != '0) begin
        cfg_req_addr <= word_addr;
        cfg_req_data <= commit_pending ? held_word[word_addr] : cfg_word[word_addr];
      end else begin
        cfg_req_addr <= commit_pending ? CFG_COMMIT : CFG_CLEAR;
        cfg_req_data <= '0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Counter read request
  // ----------------------------------------------------------------------
  logic rd_busy;
  logic rd_issue;

  assign rd_issue = !channel_down && !rd_busy && rd_request && (rd_req == rd_ack_seen);
  assign rd_done  = !channel_down && rd_busy && (rd_req == rd_ack_seen);

  always_ff @(posedge hclk) begin
    if (channel_down) begin
      rd_busy <= 1'b0;
    end else if (rd_issue) begin
      rd_busy <= 1'b1;
    end else if (rd_done) begin
      rd_busy <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (clk_hs_seen) begin
      rd_req   <= 1'b0;
      rd_index <= '0;
    end else if (rd_issue) begin
      rd_req   <= !rd_req;
      rd_index <= rd_request_index;
    end
  end

endmodule
