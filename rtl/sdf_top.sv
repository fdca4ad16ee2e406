// ======================================================================
// sdf_top.sv  Sundowner-SDF top level
// ======================================================================

module sdf_top
  import sdf_pkg::*;
(
  input  logic [1:0]            cs0_valid,
  input  logic                  cs0_start,
  input  logic                  cs0_end,
  input  logic [WORD_BITS-1:0]  cs0_word0,
  input  logic [WORD_BITS-1:0]  cs0_word1,

  input  logic [1:0]            cs1_valid,
  input  logic                  cs1_start,
  input  logic                  cs1_end,
  input  logic [WORD_BITS-1:0]  cs1_word0,
  input  logic [WORD_BITS-1:0]  cs1_word1,

  input  logic [1:0]            cs2_valid,
  input  logic                  cs2_start,
  input  logic                  cs2_end,
  input  logic [WORD_BITS-1:0]  cs2_word0,
  input  logic [WORD_BITS-1:0]  cs2_word1,

  input  logic [1:0]            cs3_valid,
  input  logic                  cs3_start,
  input  logic                  cs3_end,
  input  logic [WORD_BITS-1:0]  cs3_word0,
  input  logic [WORD_BITS-1:0]  cs3_word1,

  input  logic [1:0]            cs4_valid,
  input  logic                  cs4_start,
  input  logic                  cs4_end,
  input  logic [WORD_BITS-1:0]  cs4_word0,
  input  logic [WORD_BITS-1:0]  cs4_word1,

  input  logic [1:0]            cs5_valid,
  input  logic                  cs5_start,
  input  logic                  cs5_end,
  input  logic [WORD_BITS-1:0]  cs5_word0,
  input  logic [WORD_BITS-1:0]  cs5_word1,

  input  logic [TOWER_BITS-1:0] tower_in,
  output logic [TOWER_BITS-1:0] tower_out,

  output logic                  cand_valid,
  output logic                  cand_last,
  output logic [CAND_BITS-1:0]  cand_data,

  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,

  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  logic               clk_rst_n;
  logic               merger_rst_n;
  logic [STREAMS-1:0] part_rst_n;
  logic               hclk_rst_n;
  logic               trigger_reset_h;
  logic               host_reset_c;

  sdf_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .clk_rst_n       (clk_rst_n),
    .merger_rst_n    (merger_rst_n),
    .part_rst_n      (part_rst_n),
    .hclk_rst_n      (hclk_rst_n),
    .trigger_reset_h (trigger_reset_h),
    .host_reset_c    (host_reset_c)
  );

  // ----------------------------------------------------------------------
  // Stream port registers and stations
  // ----------------------------------------------------------------------
  logic [STREAMS-1:0][1:0]           port_valid;
  logic [STREAMS-1:0]                port_start;
  logic [STREAMS-1:0]                port_end;
  logic [STREAMS-1:0][WORD_BITS-1:0] port_word0;
  logic [STREAMS-1:0][WORD_BITS-1:0] port_word1;

  logic [STREAMS-1:0][1:0]           pin_valid;
  logic [STREAMS-1:0]                pin_start;
  logic [STREAMS-1:0]                pin_end;
  logic [STREAMS-1:0][WORD_BITS-1:0] pin_word0;
  logic [STREAMS-1:0][WORD_BITS-1:0] pin_word1;

  logic [STREAMS-1:0][1:0]           part_valid;
  logic [STREAMS-1:0]                part_start;
  logic [STREAMS-1:0]                part_end;
  logic [STREAMS-1:0][WORD_BITS-1:0] part_word0;
  logic [STREAMS-1:0][WORD_BITS-1:0] part_word1;

  assign port_valid = {cs5_valid, cs4_valid, cs3_valid, cs2_valid, cs1_valid, cs0_valid};
  assign port_start = {cs5_start, cs4_start, cs3_start, cs2_start, cs1_start, cs0_start};
  assign port_end   = {cs5_end, cs4_end, cs3_end, cs2_end, cs1_end, cs0_end};
  assign port_word0 = {cs5_word0, cs4_word0, cs3_word0, cs2_word0, cs1_word0, cs0_word0};
  assign port_word1 = {cs5_word1, cs4_word1, cs3_word1, cs2_word1, cs1_word1, cs0_word1};

  // Port registers in the north strip
  sdf_stream_station u_cs_port [STREAMS-1:0] (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  (port_valid),
    .start_in  (port_start),
    .end_in    (port_end),
    .word0_in  (port_word0),
    .word1_in  (port_word1),
    .valid_out (pin_valid),
    .start_out (pin_start),
    .end_out   (pin_end),
    .word0_out (pin_word0),
    .word1_out (pin_word1)
  );

  // Stations in the north strip for the north row, south strip for the south row
  sdf_stream_station u_cs_station [STREAMS-1:0] (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .valid_in  (pin_valid),
    .start_in  (pin_start),
    .end_in    (pin_end),
    .word0_in  (pin_word0),
    .word1_in  (pin_word1),
    .valid_out (part_valid),
    .start_out (part_start),
    .end_out   (part_end),
    .word0_out (part_word0),
    .word1_out (part_word1)
  );

  // ----------------------------------------------------------------------
  // Tower bus
  // ----------------------------------------------------------------------
  logic [TOWER_BITS-1:0] tower_mid;

  sdf_tower_stage u_tower_west (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .tower_in  (tower_in),
    .tower_out (tower_mid)
  );

  sdf_tower_stage u_tower_east (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .tower_in  (tower_mid),
    .tower_out (tower_out)
  );

  // ----------------------------------------------------------------------
  // Partitions
  // ----------------------------------------------------------------------
  logic                                cfg_valid;
  logic [2:0]                          cfg_addr;
  logic [19:0]                         cfg_data;

  logic [STREAMS-1:0][3:0]             part_scan_in;
  logic [STREAMS-1:0][3:0]             part_scan_out;

  logic [STREAMS-1:0]                  res_valid;
  logic [STREAMS-1:0][RECORD_BITS-1:0] res_data;
  logic [STREAMS-1:0]                  sts_ready;
  logic [STREAMS-1:0]                  sts_accept;
  logic [STREAMS-1:0]                  sts_frame_error;
  logic [STREAMS-1:0][1:0]             sts_seed_drop;
  logic [STREAMS-1:0][1:0]             sts_cell_drop;
  logic [STREAMS-1:0][1:0]             sts_queue_drop;

  // Chain c enters partition c at scan_in[c] and runs through its four
  // chains. The last partition chain and chains 6 and 7 are stitched by
  // scan insertion, so scan_out is constant in RTL.
  for (genvar c = 0; c < STREAMS; c++) begin : g_scan
    assign part_scan_in[c] = {part_scan_out[c][2:0], scan_in[c]};
  end

  assign scan_out = '0;

  sdf_part u_part [STREAMS-1:0] (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (part_scan_in),
    .scan_out        (part_scan_out),
    .cs_valid        (part_valid),
    .cs_start        (part_start),
    .cs_end          (part_end),
    .cs_word0        (part_word0),
    .cs_word1        (part_word1),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .sts_ready       (sts_ready),
    .sts_accept      (sts_accept),
    .sts_frame_error (sts_frame_error),
    .sts_seed_drop   (sts_seed_drop),
    .sts_cell_drop   (sts_cell_drop),
    .sts_queue_drop  (sts_queue_drop)
  );

  // ----------------------------------------------------------------------
  // Result stations
  // ----------------------------------------------------------------------
  logic [STREAMS-1:0]                  rec_valid;
  logic [STREAMS-1:0][RECORD_BITS-1:0] rec_data;
  logic [STREAMS-1:0]                  ready;
  logic [STREAMS-1:0]                  accept;
  logic [STREAMS-1:0]                  frame_error;
  logic [STREAMS-1:0][1:0]             seed_drop;
  logic [STREAMS-1:0][1:0]             cell_drop;
  logic [STREAMS-1:0][1:0]             queue_drop;

  sdf_result_station u_result_station [STREAMS-1:0] (
    .clk             (clk),
    .rst_n           (merger_rst_n),
    .res_valid_in    (res_valid),
    .res_data_in     (res_data),
    .ready_in        (sts_ready),
    .accept_in       (sts_accept),
    .frame_error_in  (sts_frame_error),
    .seed_drop_in    (sts_seed_drop),
    .cell_drop_in    (sts_cell_drop),
    .queue_drop_in   (sts_queue_drop),
    .res_valid_out   (rec_valid),
    .res_data_out    (rec_data),
    .ready_out       (ready),
    .accept_out      (accept),
    .frame_error_out (frame_error),
    .seed_drop_out   (seed_drop),
    .cell_drop_out   (cell_drop),
    .queue_drop_out  (queue_drop)
  );

  // ----------------------------------------------------------------------
  // Candidate merger
  // ----------------------------------------------------------------------
  logic        [STREAMS-1:0] list_valid;
  logic        [STREAMS-1:0] list_consume;
  cand_entry_t [STREAMS-1:0] list_entry_in;
  cand_entry_t [STREAMS-1:0] list_entry_out;
  logic        [STREAMS-1:0] list_truncated_in;
  logic        [STREAMS-1:0] list_truncated_out;
  logic                      queue_empty;
  logic        [2:0]         queue_head;
  logic                      queue_pop;

  sdf_sorter u_sorter [STREAMS-1:0] (
    .clk                (clk),
    .rst_n              (merger_rst_n),
    .scan_en            (scan_en),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .consume            (list_consume),
    .list_valid         (list_valid),
    .list_entry_in      (list_entry_in),
    .list_truncated_in  (list_truncated_in),
    .list_entry_out     (list_entry_out),
    .list_truncated_out (list_truncated_out)
  );

  // List bus chain, west to east in the order of the sorters' spine
  // regions (the south region of a column lies west of the north one)
  assign list_entry_in[3]     = '0;
  assign list_entry_in[0]     = list_entry_out[3];
  assign list_entry_in[4]     = list_entry_out[0];
  assign list_entry_in[1]     = list_entry_out[4];
  assign list_entry_in[5]     = list_entry_out[1];
  assign list_entry_in[2]     = list_entry_out[5];

  assign list_truncated_in[3] = 1'b0;
  assign list_truncated_in[0] = list_truncated_out[3];
  assign list_truncated_in[4] = list_truncated_out[0];
  assign list_truncated_in[1] = list_truncated_out[4];
  assign list_truncated_in[5] = list_truncated_out[1];
  assign list_truncated_in[2] = list_truncated_out[5];

  sdf_order_queue u_order_queue (
    .clk   (clk),
    .rst_n (merger_rst_n),
    .push  (accept),
    .pop   (queue_pop),
    .empty (queue_empty),
    .head  (queue_head)
  );

  sdf_cand_merger u_merger (
    .clk            (clk),
    .rst_n          (merger_rst_n),
    .queue_empty    (queue_empty),
    .queue_head     (queue_head),
    .queue_pop      (queue_pop),
    .list_valid     (list_valid),
    .list_consume   (list_consume),
    .list_entry     (list_entry_out[2]),
    .list_truncated (list_truncated_out[2]),
    .cand_valid     (cand_valid),
    .cand_last      (cand_last),
    .cand_data      (cand_data)
  );

  // ----------------------------------------------------------------------
  // Status counters and ready
  // ----------------------------------------------------------------------
  logic [4:0][15:0] counters;
  logic             counter_clear;
  logic             ready_all;
  logic             ready_h;

  sdf_status_counters u_counters (
    .clk         (clk),
    .rst_n       (merger_rst_n),
    .clear       (counter_clear),
    .accept      (accept),
    .frame_error (frame_error),
    .seed_drop   (seed_drop),
    .cell_drop   (cell_drop),
    .queue_drop  (queue_drop),
    .count       (counters)
  );

  always_ff @(posedge clk) begin
    if (!merger_rst_n) begin
      ready_all <= 1'b0;
    end else begin
      ready_all <= &ready;
    end
  end

  sdf_sync u_ready_sync (
    .clk (hclk),
    .d   (ready_all),
    .q   (ready_h)
  );

  // ----------------------------------------------------------------------
  // AHB-Lite port and configuration handshake
  // ----------------------------------------------------------------------
  logic [5:0][19:0] cfg_word;
  logic [5:0]       word_write;
  logic             commit_write;
  logic             clear_write;
  logic             cfg_pending;
  logic             rd_request;
  logic [2:0]       rd_request_index;
  logic             rd_done;

  logic             host_hs;
  logic             clk_hs;
  logic             cfg_req;
  logic [2:0]       cfg_req_addr;
  logic [19:0]      cfg_req_data;
  logic             cfg_ack;
  logic             rd_req;
  logic [2:0]       rd_index;
  logic             rd_ack;
  logic [15:0]      rd_data;

  sdf_ahb_port u_ahb_port (
    .hclk             (hclk),
    .rst_n            (hclk_rst_n),
    .trigger_reset    (trigger_reset_h),
    .ready            (ready_h),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .cfg_word         (cfg_word),
    .word_write       (word_write),
    .commit_write     (commit_write),
    .clear_write      (clear_write),
    .pending          (cfg_pending),
    .rd_request       (rd_request),
    .rd_request_index (rd_request_index),
    .rd_done          (rd_done),
    .rd_data          (rd_data)
  );

  sdf_cfg_sender u_cfg_sender (
    .hclk             (hclk),
    .rst_n            (hclk_rst_n),
    .trigger_reset    (trigger_reset_h),
    .cfg_word         (cfg_word),
    .word_write       (word_write),
    .commit_write     (commit_write),
    .clear_write      (clear_write),
    .pending          (cfg_pending),
    .rd_request       (rd_request),
    .rd_request_index (rd_request_index),
    .rd_done          (rd_done),
    .clk_hs           (clk_hs),
    .cfg_ack          (cfg_ack),
    .rd_ack           (rd_ack),
    .host_hs          (host_hs),
    .cfg_req          (cfg_req),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_data     (cfg_req_data),
    .rd_req           (rd_req),
    .rd_index         (rd_index)
  );

  sdf_cfg_receiver u_cfg_receiver (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .host_reset    (host_reset_c),
    .host_hs       (host_hs),
    .cfg_req       (cfg_req),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .rd_req        (rd_req),
    .rd_index      (rd_index),
    .clk_hs        (clk_hs),
    .cfg_ack       (cfg_ack),
    .rd_ack        (rd_ack),
    .rd_data       (rd_data),
    .counters      (counters),
    .counter_clear (counter_clear),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data)
  );

endmodule
