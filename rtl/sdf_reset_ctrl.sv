// ======================================================================
// sdf_reset_ctrl.sv  Reset synchronizers, stretch and fan-out
// ======================================================================

module sdf_reset_ctrl
  import sdf_pkg::*;
(
  input  logic               clk,
  input  logic               hclk,
  input  logic               rst_n,
  input  logic               hresetn,
  input  logic               test_mode,

  output logic               clk_rst_n,
  output logic               merger_rst_n,
  output logic [STREAMS-1:0] part_rst_n,
  output logic               hclk_rst_n,
  output logic               trigger_reset_h,
  output logic               host_reset_c
);

  // Acceptance pulses launched by a partition before its own reset takes
  // effect come back through the fan-out register, the partition's pin and
  // output registers and the result station. The merger therefore leaves
  // reset this many cycles after the rest of the clk domain.
  localparam int MERGER_STRETCH = 3;

  // ----------------------------------------------------------------------
  // Own-domain resets
  // ----------------------------------------------------------------------
  logic trigger_sync_n;
  logic host_sync_n;

  sdf_reset_sync #(.STAGES(2)) u_trigger_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (trigger_sync_n)
  );

  sdf_reset_sync #(.STAGES(2)) u_host_sync_hclk (
    .clk        (hclk),
    .rst_n      (hresetn),
    .rst_sync_n (host_sync_n)
  );

  assign clk_rst_n  = test_mode ? rst_n : trigger_sync_n;
  assign hclk_rst_n = test_mode ? hresetn : host_sync_n;

  // ----------------------------------------------------------------------
  // Cross-domain reset indications
  // ----------------------------------------------------------------------
  // The asynchronously cleared stage catches short pulses. Two plain flops
  // follow it because these indications feed registers of a domain that
  // keeps running, which must all see the assertion in the same cycle.
  logic trigger_catch_n;
  logic trigger_seen_n;
  logic host_catch_n;
  logic host_seen_n;

  sdf_reset_sync #(.STAGES(1)) u_trigger_catch_hclk (
    .clk        (hclk),
    .rst_n      (rst_n),
    .rst_sync_n (trigger_catch_n)
  );

  sdf_sync u_trigger_sync_hclk (
    .clk (hclk),
    .d   (trigger_catch_n),
    .q   (trigger_seen_n)
  );

  sdf_reset_sync #(.STAGES(1)) u_host_catch_clk (
    .clk        (clk),
    .rst_n      (hresetn),
    .rst_sync_n (host_catch_n)
  );

  sdf_sync u_host_sync_clk (
    .clk (clk),
    .d   (host_catch_n),
    .q   (host_seen_n)
  );

  assign trigger_reset_h = test_mode ? !rst_n : !trigger_seen_n;
  assign host_reset_c    = test_mode ? !hresetn : !host_seen_n;

  // ----------------------------------------------------------------------
  // Merger reset stretch
  // ----------------------------------------------------------------------
  logic [MERGER_STRETCH-1:0] stretch;

  // Kept apart from the fan-out registers, which have the same function
  (* keep *) always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      stretch <= '0;
    end else begin
      stretch <= (stretch << 1) | MERGER_STRETCH'(1);
    end
  end

  // Only the release is stretched. The assertion reaches the merger with
  // the rest of the clk domain, whatever the stretch register holds at
  // power-up.
  assign merger_rst_n = clk_rst_n && stretch[MERGER_STRETCH-1];

  // ----------------------------------------------------------------------
  // Partition reset fan-out
  // ----------------------------------------------------------------------
  // One register per partition, placed beside its reset pin. The keep
  // attribute stops synthesis from merging the six equal copies into one.
  (* keep *) always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      part_rst_n <= '0;
    end else begin
      part_rst_n <= '1;
    end
  end

endmodule
