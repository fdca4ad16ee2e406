// ======================================================================
// sdf_cfg_receiver.sv  Configuration and counter handshake, clk side
// ======================================================================

module sdf_cfg_receiver
  import sdf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      host_reset,

  // hclk side, synchronized here
  input  logic                      host_hs,
  input  logic                      cfg_req,
  input  logic [2:0]                cfg_req_addr,
  input  logic [19:0]               cfg_req_data,
  input  logic                      rd_req,
  input  logic [2:0]                rd_index,

  output logic                      clk_hs,
  output logic                      cfg_ack,
  output logic                      rd_ack,
  output logic [15:0]               rd_data,

  input  logic [4:0][15:0]          counters,
  output logic                      counter_clear,

  output logic                      cfg_valid,
  output logic [2:0]                cfg_addr,
  output logic [19:0]               cfg_data
);

  // ----------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------
  logic host_hs_seen;
  logic cfg_req_seen;
  logic rd_req_seen;

  sdf_sync u_host_hs_sync (
    .clk (clk),
    .d   (host_hs),
    .q   (host_hs_seen)
  );

  sdf_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_seen)
  );

  sdf_sync u_rd_req_sync (
    .clk (clk),
    .d   (rd_req),
    .q   (rd_req_seen)
  );

  // ----------------------------------------------------------------------
  // Handshake reset state
  // ----------------------------------------------------------------------
  // The clk side stays in handshake reset until it has seen the hclk side's
  // own handshake reset rise and fall. By then the hclk side has cleared its
  // request toggles and held data, so no change made by a reset is ever
  // taken for a request.
  logic raw_reset;
  logic host_seen;

  assign raw_reset = !rst_n || host_reset;

  always_ff @(posedge clk) begin
    if (raw_reset) begin
      clk_hs    <= 1'b1;
      host_seen <= (clk_hs && host_seen) || host_hs_seen;
    end else if (clk_hs) begin
      if (host_hs_seen) begin
        host_seen <= 1'b1;
      end else if (host_seen) begin
        clk_hs    <= 1'b0;
        host_seen <= 1'b0;
      end
    end else if (host_hs_seen) begin
      clk_hs    <= 1'b1;
      host_seen <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------
  logic serve_allowed;
  logic cfg_serve;
  logic rd_serve;

  assign serve_allowed = !raw_reset && !clk_hs;
  assign cfg_serve     = serve_allowed && (cfg_req_seen != cfg_ack);
  assign rd_serve      = serve_allowed && (rd_req_seen != rd_ack);

  // Acknowledge toggles and read data are cleared only once the hclk side
  // is in handshake reset, so a read there never samples a changing value.
  always_ff @(posedge clk) begin
    if (host_hs_seen) begin
      cfg_ack <= 1'b0;
    end else if (cfg_serve) begin
      cfg_ack <= !cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (host_hs_seen) begin
      rd_ack  <= 1'b0;
      rd_data <= '0;
    end else if (rd_serve) begin
      rd_ack  <= !rd_ack;
      rd_data <= (rd_index < 3'd5) ? counters[rd_index] : '0;
    end
  end

  // ----------------------------------------------------------------------
  // Configuration bus register
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (raw_reset || clk_hs) begin
      cfg_valid <= 1'b0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end else begin
      cfg_valid <= cfg_serve;
      if (cfg_serve) begin
        cfg_addr <= cfg_req_addr;
        cfg_data <= cfg_req_data;
      end
    end
  end

  assign counter_clear = cfg_valid && (cfg_addr == CFG_CLEAR);

endmodule
